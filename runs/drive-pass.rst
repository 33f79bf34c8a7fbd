==========
drive-pass
==========

Run drive-pass is the flow of commit 0388ec8 from the ECO stage to the whole
sign-off, restarted from the routed database of run relay-pass (commit
99a4ab8), as runs eco-pass and early-pass were, at eleven threads. Every
stage up to the detailed route has the same inputs as in run relay-pass:
make found their stamps unchanged and kept its databases (each stamp was
compared with run relay-pass's before the start). The clone had an empty
HOME.

The ECO stage's decision is that of the decision session of trial
room-trial (commit c1fe150, below): the ECO stage's file
``flow/ctx_cache/eco.tcl`` of commit 0388ec8 is that of commit c1fe150, and
no other input of the decision session differs between them. Its edits were
copied into the run's build folder, ``make build/ctx_cache/eco.stamp`` brought
the stage's stamp up to date, the apply session ran with make's own command
at eleven threads::

   FLOW_THREADS=11 openroad -no_init -no_splash -exit flow/stages/eco_apply.tcl

and then ``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11
SIGNOFF_FLAGS=--record`` went on from the final stage. A ``make signoff`` from
a clean checkout of commit 0388ec8 runs the same decision session itself.

The change
==========

Run early-pass left setup at -14.4 ps at SS (10 endpoints) and 117 slew pins
at SS, all on the ECO stage's own ``BUFx4`` slew buffers. The ECO stage keeps
its order (record early-pass) and changes in six places:

1. Slew buffers by load (commit edb1a77). The far loads of a slow data net
   are parted into groups of at most 24 loads within 60 um of half perimeter
   (halves by count along the longer side), each behind a buffer of its own,
   and each buffer takes the weakest of ``BUFx4``, ``BUFx6f``, ``BUFx8``,
   ``BUFx12f`` and ``BUFx16f`` that brings its loads within 140 ps at SS (the
   split share of the 280 ps bar); the step repeats, three rounds at most,
   until no data pin reads over 280 ps. In run early-pass one ``BUFx4`` took
   the 116 far loads of ``net18635`` (370.0 ps after the route) and another,
   before 59 loads, stood on the worst setup path with 84.2 ps.
2. Wire estimates (commit edb1a77). A net that a new cell splits or drives
   takes the wire capacitance of a rectilinear spanning tree over its pins
   (Prim's, in Manhattan distance) at 0.18 fF/um, in place of the half
   perimeter, which is the tree's length for two or three pins but a fraction
   of it for many: on 116 points spread at random over 150 x 40 um, a check
   of the procedure gave 691.5 um of tree against about 190 um of half
   perimeter.
3. Early clock (commit 0c75732): three rounds in place of two, and a register
   moved in one round may pass one more buffer of its branch (never its
   gate) in a later round. A register left for want of room is named with
   its rooms.
4. Sizing (commit 0c75732): stages of 20 ps and more (30 ps before), three
   rounds.
5. Hold room for useful skew (commit c1fe150). Where a register under the
   setup margin has no room for a clock cell because of the hold slack of its
   data pin, while the paths that it launches leave room, each short path to
   that pin within 20 ps of the worst takes an ``HB2xp67`` at its input pin
   nearest the data pin whose setup slack covers the cell and the margin;
   the next round of useful skew (five rounds at most) then finds the room.
   In the first two decisions below the last endpoint under the margin was
   ``pipe.p3_line_drop_reg/D``, whose clock had one cell of 24.7 ps and
   whose data pin's hold slack had bound its room since run eco-pass.
6. Sizing after hold (commit 7af5cc3, taken out again in commit 0388ec8):
   after the func hold cells, the sizing step ran again on the paths that
   they took under the margin. In the room-trial decision a ``BUFx2`` hold
   cell of 27.2 ps (15 ps allowed for it) took ``pipe.p1_data[144]_reg/D``
   from over the margin to -2.1 ps, on a path through ``BUFx2`` buffers of
   104.8 and 151.6 ps that sizing had not tried. In the third start below
   the step took 32 to 116 s a path (six paths in 7.6 minutes, of up to 40
   in each of three rounds), which would have doubled the decision session,
   so it was taken out and the run went on with the room-trial decision.

The apply session takes the rows of buffers out before the incremental
global route watches (commit 369c82a; below), and checks that each net that
now reaches a row's end has a guide within one routing cell of every pin
(commit b44b568 keeps that check in a file of its own).

Starts and decision trials
==========================

- First start, commit edb1a77 (row drive-first). The decision split 23 nets
  for slew into 62 groups, all ``BUFx4``: ``net18635``'s 116 far loads went
  behind eight buffers of 14 or 15 loads (47.8 ps at SS after), the 59 of
  ``net12014`` behind four (53.9 ps); no data pin read over 280 ps after one
  round, worst 279.8 ps. The decision read setup -12.7 ps at SS (2
  endpoints, TNS -14.7 ps) and hold +0.4 ps at FF. Its worst path ran from
  ``pipe.p2_read[11]_reg``, on a gated branch whose clock came 53 ps after
  the capture register's, to ``pipe.p3_line_drop_reg`` (one clock cell of
  24.7 ps). The apply session then stopped::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  in ``remove_buffers`` under ``global_route -start_incremental``, the first
  run of the rows step's apply. A probe on run relay-pass's routed database
  stopped the same way with the wires of the row's nets destroyed first;
  with the buffers taken out before ``-start_incremental`` and the joined
  net's loads taken off and on again after it, the incremental route ended
  and the joined net (``net30524``, two pins) kept guides that reach both
  pins. A probe of the whole apply session up to the end of the incremental
  global route on this start's edits then passed the guide check.
- Trial levels-trial, commit 0c75732, decision alone at eight threads on run
  relay-pass's routed database. The early clock moved 10 registers in three
  rounds (one pick, ``pipe.p3_control[28]_reg``, kept: 42.1 ps to gain,
  21.6 ps of hold room on its paths), no register passed a second buffer,
  and sizing took 3 cells in 101 trials: setup -8.9 ps at SS (2 endpoints,
  TNS -11.0 ps), worst endpoint ``pipe.p3_line_drop_reg/D``; hold +0.4 ps at
  FF.
- Trial room-trial, commit c1fe150, the same at eleven threads. Nine
  registers took 12 ``HB2xp67`` on short paths to their data pins (hold
  12.9 to 31.4 ps there), and the clock cells then went on to five rounds:
  setup -62.9, -28.2, -16.1, -6.2 and -6.2 ps after them (-28.2 ps after
  three rounds in the trial before). One row of six buffers came out
  (-4.9 ps), the early clock moved 10 registers (+0.8 ps) and the second
  swap gave +10.7 ps at SS before the hold cells. The func hold cells then
  took one endpoint, ``pipe.p1_data[144]_reg/D``, to -2.1 ps (above); hold
  +0.4 ps at FF.
- Second start, commit 7af5cc3: make ran the route stage again, since commit
  369c82a had put the guide check into a file that the route stage also
  reads; it was stopped four minutes in, before it wrote anything, and
  commit b44b568 moved the check out of that file.
- Third start, commit b44b568: the decision session ran as room-trial's up
  to the func hold cells (the same figures: +10.7 ps at SS before them,
  -2.1 ps after, 798 cells, 11 picks left for their setup slack), then sized
  six paths after hold in 7.6 minutes (above) and was stopped there.

Every decision here left the func hold goal (+10 ps) unmet at one data pin,
``pipe.p1_data[147]_reg/D``, +0.4 ps at FF: its setup slack was short of the
cell's cost, and the hold step inserted only at the endpoint. Its hold path
is three cells long from ``lines.entries[1].line[147]_reg``, and its setup
missed by 3.6 ps at SS in run early-pass.

A decision probe with hold cells away from the data pin
-------------------------------------------------------

Commit 9d1ba3c, after this run's commit, lets a func hold pick whose data
pin has too little setup slack take its cell where the short paths leave the
long one: on each short path under the goal, the input pin nearest the data
pin whose setup slack covers the cell and its room, four pins at most (the
walk is the one of the hold room for useful skew). Probe side-hold-probe ran
the decision session with that step on commit b44b568 at four threads, alone
on run relay-pass's routed database beside this run's apply session, and
was stopped after the func hold cells, where the sizing after hold of
commit b44b568 began: every figure up to there equals room-trial's (+10.7 ps
at SS before the hold cells), and the func hold cells then met the goal,
+10.0 ps, with 802 cells, 4 of them away from the data pin, no pick left,
and setup unchanged at -2.1 ps. No apply session or route has run with the
step.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - ECO extraction
     - 1 min
     - the routed wires of run relay-pass's layout, written as SPEF
   * - ECO decision (room-trial's session, eleven threads)
     - 32 min
     - 1,516 cells to SLVT; 23 nets split for slew into 62 groups of
       ``BUFx4`` (no data pin over 280 ps after, worst 279.8 ps) and 2 clock
       nets; 341 port registers with a delay cell at their clock pin (3
       without room); 137 cells for useful skew on 69 registers, 12 of them
       ``HB2xp67`` on short paths for hold room (4 picks without room);
       one row of 6 buffers taken out; 10 registers clocked ahead of a
       buffer of their branch (1 pick without room); no cell sized; 798 hold
       cells in func (11 picks left for their setup slack) and 18 in shift
       (12 left); 1,358 cells inserted in all
   * - ECO apply
     - 2 h 56 min
     - the new cells legalised (largest move 2.6 um), 6 buffers taken out
       before the incremental global route, 10 clock pins moved, the joined
       net's guides checked, every wire taken off and the block routed again
       in detail: 0 violations after the last pass (detailed route 2 h 52
       min, peak 41.6 GB), 962,914 um of wire
   * - final
     - 2 min
     - database, DEF, netlists, SPEF and GDS
   * - sign-off run
     - 52 min, then the own checks
     - SIGNOFF FAIL (below)

The ECO stage's own figures on the extracted wires of run relay-pass's
layout, func, before its edits and after them (before its second detailed
route; new nets carry the estimated wire capacitance):

.. list-table::
   :header-rows: 1

   * - corner
     - before the edits
     - after them
   * - SS setup
     - -129.5 ps, 519 endpoints
     - -2.1 ps, 1 endpoint
   * - SS hold
     - +9.3 ps
     - +20.5 ps
   * - TT hold
     - -2.1 ps, 1 endpoint
     - +15.1 ps
   * - FF hold
     - -6.8 ps, 20 endpoints
     - +0.4 ps

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF::

   SIGNOFF FAIL ctx_cache (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run early-pass
     - run drive-pass
   * - setup, func, SS
     - -14.4 ps, 10 endpoints, TNS -40.5 ps
     - -7.5 ps, 6 endpoints, TNS -18.1 ps
   * - setup, func, TT and FF
     - +136.9 ps, +190.6 ps
     - +134.2 ps, +188.0 ps
   * - hold, func and shift
     - SS +7.1 ps, TT +5.3 ps, FF +2.9 ps; passes
     - SS +14.5 ps, TT +5.5 ps, FF -3.2 ps (2 endpoints in each mode)
   * - slew, both modes
     - 117 pins at SS, worst 370.0 ps; TT and FF pass
     - passes at every corner
   * - clock pin slew at TT
     - pass (51.0 ps)
     - 1 of 15,552 pins over 60 ps: 60.8 ps at ``pipe.p3_valid_reg/CLK``
   * - port skew of clk
     - pass (50.3 ps)
     - pass (50.7 ps)
   * - IR drop
     - 2.55%
     - 2.51%, within 3%
   * - wire
     - 958,955 um
     - 959,280 um (sign-off's count)

``electrical`` failed only on its pending row, whose items now pass
(``nothing fails under the pending row ctx_cache:electrical:slew/*: remove
the row``); the row is removed in the commit that records this run.

Setup. The worst path, ``misses.pointer[0]_reg`` to
``pipe.p1_data[152]_reg`` (-7.5 ps), runs through the register's fanout tree
of LVT buffers left by placement: ``place18535`` (``BUFx2``, 4 loads, 27.1
fF, 62.3 ps), ``place18534`` (``BUFx2``, 103.5 ps), ``place18533``
(``BUFx3``, 22 loads), ``place18532`` (``BUFx5``, 50 loads) and
``place18531`` (``BUFx2``, 38 loads, 156.9 ps), and it ends on a hold cell of
the stage at the data pin (``HB1xp67``, 33.7 ps). The same tree fed
``pipe.p1_data[144]_reg/D`` at -2.1 ps in the decision. Sizing never tried
those buffers: before the hold cells the path was over the margin, and the
sizing after hold was too slow (above). The other endpoints that miss are
the gating check of ``misses.data_slots[15].words[5].gate.gate_1`` (-3.9
ps), ``pipe.p1_data[144]_reg`` (-2.9 ps), ``data.ways[0].low.macro``
(-2.7 ps) and ``pipe.p1_data[167]_reg`` (-0.8 ps), among 6.

Hold. ``pipe.p3_data_log_reg/SI`` (-3.2 ps at FF) from
``pipe.p2_control[9]_reg``: the register's clock passes three useful-skew
cells (``HB3xp67`` and two ``BUFx2``, 56.5 ps at FF) after its data pin got
hold room, and its scan input's two hold cells of the stage (``HB2xp67``,
37.2 ps at FF) met the goal on the estimated wires before the second route.
``pipe.p3_status[0]_reg/D`` (-2.6 ps) from ``pipe.p2_control[10]_reg``, a
path of three gates with no cell of the stage on either side; its capture
clock comes from ``clkbuf_leaf_32_clk_regs``, whose register
``pipe.p3_valid_reg`` the early clock took off. The decision read +0.4 ps at
FF at worst, so the new route took 3 to 4 ps from these paths.

Clock pin slew. ``pipe.p3_valid_reg``, moved by the early clock from
``clkbuf_leaf_32_clk_regs`` to the net ahead of it (the output of
``clkbuf_4_3__f_clk_regs``, 14 loads), reads 60.8 ps at TT; the early clock
step reads no clock pin slew.

After the sign-off run, ``make signoff`` ran the project's own checks on the
final layout: the scan shift simulation through all 16 chains, the four-state
simulation and the layout check (outline, starting utilization, SLVT 4.23% of
100,701 cells, 57.21% final utilization) pass, and each fails on its planted
fault. ``make signoff`` exited with an error, since the sign-off run failed.

Next steps
==========

- Setup: size the fanout tree of ``misses.pointer[0]_reg`` (and any tree
  that a hold cell takes under the margin) with a sizing step after hold
  that takes only the endpoints under zero, in one round; the cost that the
  hold step allows for a ``BUFx2`` (15 ps) is below what it gave on the new
  estimates (27.2 ps).
- Hold: an apply and route with commit 9d1ba3c (hold cells away from the
  data pin); a higher hold goal at the scan inputs of registers whose clock
  the stage delays, as behind the clock slew buffers.
- Clock pin slew: the early clock keeps a register off a net where its
  clock pin would read over the bar (the slew of the target net's loads at
  SS, against the 60 ps at TT).
- The ECO stage's second detailed route took 2 h 52 min at eleven threads
  (peak 41.6 GB), so a clean ``make signoff`` still takes longer than a
  session.
