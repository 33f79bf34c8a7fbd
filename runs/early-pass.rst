==========
early-pass
==========

Run early-pass is the flow of commit 1a96864 from the ECO stage to the whole
sign-off, restarted from the routed database of run relay-pass (commit
99a4ab8), as run eco-pass was, at eleven threads::

   make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

Every stage up to the detailed route has the same inputs as in run
relay-pass: make found their stamps unchanged and kept its databases. The
ECO stage, the final stage and the whole sign-off ran on commit 1a96864. The
clone had an empty HOME.

The change
==========

Run eco-pass left setup at -14.6 ps at SS, hold at -3.1 ps at FF on one
scan path, and slew on the loads of one 70-load net. The ECO stage keeps its
order (record eco-pass) and changes in five places:

1. Wire estimates. A net that a new cell splits, and the net that the cell
   drives, have no extracted wire in the decision session. Each is now given
   the wire capacitance of its pins' half perimeter at 0.18 fF/um, the mean of
   run eco-pass's extraction (172.6 pF on 959,046 um). Without it, the leaf
   net that a clock slew buffer split lost its whole wire, the registers on
   it read an early clock, and the scan input of
   ``pipe.tag_history_double[0]_reg``, behind such a buffer, came to -3.1 ps
   at FF after the route. Registers behind a clock slew buffer are also held
   to a hold goal 10 ps higher (20 ps).
2. Slew: the bar takes a margin of 40 ps (280 ps) in place of 20 ps, since
   ``net18474`` read under 300 ps before the second route of run eco-pass and
   338.7 ps after it.
3. Early clock (new): a register that still launches a path under the 10 ps
   margin after the useful skew is clocked from the net ahead of its leaf
   buffer, which takes the leaf's delay off its clock, where the setup slack
   of its data pin covers the gain at SS and the hold slack of the paths that
   it launches (scan inputs aside, which the hold step serves) covers 0.65 of
   it, the ratio of the tree's delay at FF to that at SS (225.7 ps against
   372.0 ps of mean latency in run eco-pass). Only a leaf buffer is passed,
   never a clock gate or a cell of the stage, so every register keeps its
   gate, and port registers keep their clock. Two rounds.
4. Sizing (new): on the 40 worst paths under the margin, each cell with a
   stage delay of 30 ps or more tries the stronger cells of its function and
   threshold and keeps the one that gives the path's endpoint the most slack,
   where the worst slack does not drop. Two rounds. The apply session places
   a cell of another width anew.
5. Hold: a pick whose setup slack is short of the 30 ps that a delay cell
   needs, but has 20 ps, takes a ``BUFx2`` (about 15 ps at SS) in place of
   being left.

The apply session moves the early registers' clock pins once the incremental
global route watches, with the cells of another width, before it puts in the
new cells.

Why the early clock
-------------------

Run eco-pass's record put the limit of the worst path on the paths that
``pipe.p3_line_drop_reg`` launches. A timing session on run eco-pass's final
layout and its flow SPEF (func, SS) read otherwise: 681.1 ps of setup slack
on those paths, 42.6 ps of hold slack at the register's data pin (from
``pipe.p2_control[16]_reg``), and 422.5 ps of setup slack at the data pin of
the launching register ``misses.replay_epoch_reg``. The capture side had no
room left; the launch side had plenty. The same session, with the early
clock step alone on that layout (the flow's SPEF at each of the three
corners), moved 9
registers in two rounds and read setup -14.6, -7.5 and -2.0 ps, and hold
-4.6 ps at the scan inputs that it serves (row early-clock-probe in the runs
table).

Decision trials
===============

The run's decision session was started six times; only the last, at commit
1a96864, ran into the apply session:

- commit 388e59e: the resizer's own sizing (``repair_timing -sequence
  sizeup``) had stopped with signal 11 in the global router's callback on
  run relay-pass's routed database in a probe, so the stage sizes by its own
  trials. Its first form read a slack while it walked the paths, which
  retimes the design, and the session stopped with signal 11 in the walk.
- commit 502374e (row sizing-trial): the decision ran to its shift hold
  step. Sizing took setup from -17.9 to -13.4 ps with 3 cells in 238 trials;
  the worst path stayed on ``pipe.p3_line_drop_reg``. Func hold took 801
  cells and stopped at +0.4 ps at FF, with 25 picks left for their setup
  slack. It was stopped there to take in the early clock and the ``BUFx2``
  hold pick.
- commits 089723f and 021052b: stopped within five minutes, for wording and
  for the room's split into setup and hold.
- commit 3ea5137: the early clock found no register, since it took the
  timer's start point for a clock pin, and the timer gives the register's
  output; stopped 16 minutes in.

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
   * - ECO decision
     - 29 min
     - 1,552 cells to SLVT, 23 nets and 2 clock nets split for slew, 342
       port registers with a delay cell at their clock pin (2 without
       room), 132 clock cells for useful skew on 70 registers (11 picks
       without room), 7 registers clocked ahead of their leaf buffer (1
       pick without room), 1 cell sized, 833 hold cells in func and 25 in
       shift; 1,357 cells in all
   * - ECO apply
     - 2 h 38 min
     - 1 cell of another width and 7 clock pins moved, the new cells
       legalised (largest move 3.0 um), every wire taken off and the block
       routed again in detail: 0 violations after the last pass (detailed
       route 2 h 34 min, peak 41.1 GB)
   * - final
     - 2 min
     - database, DEF, netlists, SPEF and GDS
   * - sign-off run
     - 41 min, then 15 min of own checks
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
     - -8.9 ps, TNS -9.9 ps, 2 endpoints
   * - SS hold
     - +9.3 ps
     - +17.5 ps
   * - TT hold
     - -2.1 ps, 1 endpoint
     - +15.2 ps
   * - FF hold
     - -6.8 ps, 20 endpoints
     - +9.2 ps

Setup through the decision steps, SS: -102.9 ps after the first swap; -66.1,
-25.0 and -17.9 ps after the three rounds of clock cells; -12.8 and -11.4 ps
after the two rounds of early clock (5 and 2 registers); -8.9 ps after the
second swap; -8.9 ps after sizing (1 cell in 13 trials). Func hold: -29.0,
-0.2 and +9.2 ps after three rounds (833 cells, 3 picks left); shift hold
-30.7 ps with the clock gates' test enables held at 0, and +9.2 ps after 25
cells (4 picks left).

The stage's worst path after its edits runs from ``pipe.p2_read[255]_reg``,
on a gated branch whose clock arrives 447.3 ps after the edge, to
``pipe.p3_tag_word[27]_reg`` (-8.9 ps). Eight of its cells are LVT (five
``XNOR2x2`` of a parity tree, an ``AND3x1``, an ``AO21x1`` and an
``OA21x2``), which the swaps left at their threshold, and seven ``BUFx6f``
with one load each stand in a row (``rebuffer30519`` to ``rebuffer30526``,
15 to 36 ps each, 129 ps together).

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF::

   SIGNOFF FAIL ctx_cache (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run eco-pass
     - run early-pass
   * - setup, func, SS
     - -14.6 ps, 4 endpoints, TNS -20.5 ps
     - -14.4 ps, 10 endpoints, TNS -40.5 ps
   * - setup, func, TT and FF
     - +141.4 ps, +198.4 ps
     - +136.9 ps, +190.6 ps
   * - hold, func and shift
     - SS +7.5 ps, TT +3.0 ps, FF -3.1 ps (1 endpoint)
     - SS +7.1 ps, TT +5.3 ps, FF +2.9 ps; passes
   * - slew, both modes
     - 20 pins at SS, 17 at TT, 29 at FF, all on ``net18474``, worst
       338.7 ps at FF
     - 117 pins at SS, all on the loads of ``eco_slew_103098130981``, worst
       370.0 ps; TT and FF pass
   * - clock pin slew at TT, port skew of clk
     - pass (52.6 ps, 51.4 ps)
     - pass (51.0 ps, 50.3 ps)
   * - IR drop
     - 2.50%
     - 2.55%, within 3%
   * - cells in the final layout
     - 100,655
     - 100,706, 57.2% utilization, 958,955 um of wire

After the sign-off run, ``make signoff`` ran the project's own checks on the
final layout: the scan shift simulation through all 16 chains, the four-state
simulation and the layout check (outline, starting utilization, SLVT 4.27% of
100,706 cells) pass, and each fails on its planted fault.

``slack`` failed only because the pending list still held the hold row,
whose items now pass (``nothing fails under the pending row
ctx_cache:slack:hold/*: remove the row``); the row is removed in the commit
that records this run, and setup stays open under its own row.

Hold passes at every corner in both modes.
The scan input of ``pipe.tag_history_double[0]_reg`` that missed by 3.1 ps
in run eco-pass took a delay cell under the higher goal behind the clock slew
buffer.

Both remaining misses come from the slew step's buffers, which are all
``BUFx4`` whatever their load. With the 280 ps bar the step split 23 nets in
place of 4:

- ``eco_slew_103098130981`` took the 116 far loads of ``net18635``, and a
  ``BUFx4`` drives them at 370.0 ps at SS, over the limit that it was put
  in for. ``net18474`` of run eco-pass passes.
- The worst setup path, ``misses.replay_id[11]_reg`` to
  ``pipe.p1_data[14]_reg`` (-14.4 ps), passes ``eco_slew_63097730977``, a
  ``BUFx4`` (LVT) in front of 59 loads, 84.2 ps at SS, which the stage read
  with its estimated wire; the stage had -8.9 ps on another path. The other
  endpoints that miss are ``pipe.p1_data[151]_reg`` (-8.0 ps),
  ``pipe.p3_tag_word[27]_reg`` (-6.7 ps), ``pipe.p1_data[147]_reg`` (-3.6 ps)
  and ``pipe.p3_line_drop_reg`` (-2.7 ps), among 10.

A decision trial with rows of buffers
======================================

The stage's worst path before its route (above) passed seven ``BUFx6f`` in a
row. Commit 33a7322 takes such rows out: on the paths under the margin after
the useful skew, a row of buffers that each drive only the next keeps its
first buffer and loses the rest, before the early clock. Its decision session
ran alone on run relay-pass's routed database, beside this run's sign-off,
at four threads (row rows-trial; 32 min): 6 buffers out of 4 rows, 5
registers clocked early (all among the 7 of this run), and setup
-2.8 ps after the early clock, -0.7 ps after the second swap, +1.3 ps after
sizing and -1.1 ps (1 endpoint) after the hold cells; hold +9.2 ps at FF.
The stage's slew buffers were those of this run, so the route would meet the
two misses above again; its apply session has not run.

Next steps
==========

- Slew buffers: a drive chosen by the load that each takes (a ``BUFx4`` gave
  370.0 ps on 116 loads), the slew read again after each split, and the
  buffer kept off paths with little setup slack or made SLVT there.
- Setup: the rows of buffers of commit 33a7322 with the slew buffers sized,
  judged by a decision session first.
- The ECO stage's second detailed route takes as long as the route stage
  (2 h 34 min at eleven threads, peak 41.1 GB), so a clean ``make signoff``
  takes longer than a session.
