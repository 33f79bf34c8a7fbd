===========
second-pass
===========

Run second-pass is the ECO stage's second pass of commit d5dacf3 on the
routed database of run drive-pass, and the flow from there to the whole
sign-off, at eleven threads. Its first pass is run drive-pass's (commit
0388ec8, whose ECO stage file is commit c1fe150's): the run's build folder
is a copy of run drive-pass's, whose stamps up to the detailed route equal
commit d5dacf3's (each was compared before the start). Commit d5dacf3
changes the ECO stage's files, so ``make build/ctx_cache/eco.stamp`` brought
the first pass's stamp to them and its database was kept newer than the
stamp: the first pass was not run again. The clone had an empty HOME.

The second pass's decision is that of the decision session pass2-decision
(below), which ran on the files of commit d5dacf3 (each ECO stage file was
compared with the commit). Its extraction and edits were copied into the
run's build folder, ``make build/ctx_cache/eco2.stamp`` brought the second
pass's stamp up to date, the apply session ran with make's own command at
eleven threads::

   ECO_PASS=2 FLOW_THREADS=11 openroad -no_init -no_splash -exit flow/stages/eco_apply.tcl

and then ``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11
SIGNOFF_FLAGS=--record`` went on from the final stage. A ``make signoff``
from a clean checkout of commit d5dacf3 runs both passes itself, the first
with that commit's ECO stage file rather than commit c1fe150's.

The change
==========

Run drive-pass left setup at -7.5 ps at SS (6 endpoints), hold at -3.2 ps at
FF (2 endpoints in each mode) and one clock pin at 60.8 ps at TT. Its
decision, on the routed wires of run relay-pass with the estimated wires of
1,358 new cells, had read -2.1 ps and +0.4 ps: the new route moved these
endpoints by 3 to 13 ps. Commit d5dacf3 makes two kinds of change.

1. Two passes (``flow/lib/eco_pass.tcl``). The ECO stage runs a second time
   on the first pass's routed database: its extraction, decision and apply
   sessions are the first pass's, on ``5_3_eco.odb`` in place of
   ``5_route.odb``, writing ``5_4_eco.odb``, which the final stage takes.
   The second pass names its reports ``eco_*_2`` and its cells
   ``eco_*_p2_*``. Since only its own new nets stand on estimates, its slew
   margin is 10 ps (40 ps in the first pass) and its hold goal 5 ps (10 ps).
   ``ECO_PASS`` selects the pass; the flow's fault cases take an unknown
   pass (case ``pass``).
2. In each pass:

   - A hold cell goes to a data pin only where the pin's setup slack keeps
     10 ps after the cell's cost, and the costs are those that the routed
     layouts gave: ``HB1xp67`` 34 ps (33.7 ps at
     ``pipe.p1_data[152]_reg/D`` in run drive-pass), ``BUFx2`` 27 ps (27.2
     ps at ``pipe.p1_data[144]_reg/D``), ``HB2xp67`` 48 ps (1.46 times an
     ``HB1xp67``, as at a clock pin); they were 25, 15 and 36 ps, and a
     cell went in wherever the setup slack was 30 ps (20 ps for a
     ``BUFx2``). A pick short of that takes its cells where the
     short paths leave the long one (commit 9d1ba3c), at input pins whose
     setup slack covers an ``HB1xp67`` and the 10 ps.
   - The registers whose clock the stage changes take a hold goal 10 ps
     higher: those behind its clock slew buffers (as before), behind its
     delay cells at clock pins, those that the early clock moves, and the
     registers on the leaves below each net that the early clock loads
     (three levels of buffers and gates). In run drive-pass both hold
     misses were of this kind.
   - The clock slew step puts only registers' clock pins behind its buffer
     (before, every load over the split share, clock buffers too), against a
     bar of 66 ps at SS (70 ps before): sign-off read 70.3 ps at SS where it
     read 60.8 ps at TT on ``pipe.p3_valid_reg/CLK``.
   - The early clock keeps a register on its leaf where its clock pin would
     read over 60 ps at SS.
   - After the hold cells, the paths under the setup margin try stronger
     cells at their stages of 40 ps and more, two rounds of the 20 worst
     paths within 15 minutes, and hold is repaired again behind any
     stronger cell.

Decision sessions
=================

- Trial cost-trial: the first pass with the changes of item 2 (without the
  clock slew step's restriction to registers' clock pins, and before the
  pass files) on run relay-pass's routed database, seven threads, 41 min.
  Every step up to the hold cells read as in run drive-pass's decision
  (setup +10.7 ps at SS before the hold cells; the early clock read 53.2
  to 54.8 ps at SS at the clock pins that it moved, so the new bar kept
  none). The func hold cells now kept setup at +10.7 ps (-2.1 ps in run
  drive-pass's decision) and met the goal at FF, +10.0 ps, with 846 cells
  (22 away from the data pin, no pick left); shift took 20 cells, and the
  sizing after hold found no path under the margin. 1,408 cells inserted;
  SS setup +10.7 ps, FF hold +10.0 ps, TT hold +15.2 ps.
- Trial cost6-trial: the same with a setup floor of 6 ps: the same figures
  with 843 func hold cells (17 away from the data pin) and 1,405 inserted.
- Trial pass2-first: the second pass on run drive-pass's routed database
  with the first pass's margins and clock slew step. Its timing before the
  edits equalled the sign-off run's (below); its slew step then split nine
  data nets that read 280 to 311 ps on the routed wires (the limit is
  320 ps) and put all 14 loads of ``clknet_4_3__leaf_clk_regs``, 11 of them
  clock leaf buffers, behind one ``BUFx4f``: setup -50.8 ps and hold
  -46.4 ps after the step. It was stopped in the useful-skew step, and the
  second pass's slew margin and the clock slew step's restriction to
  registers' clock pins came from it.
- Session pass2-decision: the second pass of commit d5dacf3 on run
  drive-pass's routed database, three threads, 30 min (extraction 1.5 min
  before it).

The second pass's decision on run drive-pass's layout, func, on the
extracted wires (new nets carry the estimated wire capacitance):

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off of run drive-pass
     - the decision, before its edits
     - after them
   * - SS setup
     - -7.5 ps, 6 endpoints, TNS -18.1 ps
     - -7.5 ps, 6 endpoints, TNS -18.1 ps
     - +10.3 ps
   * - SS hold
     - +14.5 ps
     - +14.5 ps
     - +18.4 ps
   * - TT hold
     - +5.5 ps
     - +5.5 ps
     - +12.7 ps
   * - FF hold
     - -3.2 ps, 2 endpoints, TNS -5.8 ps
     - -3.2 ps, 2 endpoints, TNS -5.8 ps
     - +5.1 ps

Its edits: 66 cells to SLVT (52 in the first swap, 14 in the second); one
data net split for slew (``net20954``, 43 loads read up to 310.8 ps, behind
two ``BUFx4``); the three clock pins on ``clknet_4_3__leaf_clk_regs`` that
run drive-pass's early clock had moved there (``pipe.p3_valid_reg``,
``registers.errinj_bit[0]_reg``, ``pipe.p3_select_history1_reg``; 70.3 ps at
SS on the first) behind one ``BUFx4f``; five ``HB2xp67`` on short paths for
the hold room of useful skew at three registers; two registers clocked
ahead of their leaf buffer; six func hold cells (five ``HB1xp67``, one
``BUFx2``) and none in shift; no cell sized; 14 cells inserted in all, and
2 clock pins moved.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - ECO extraction, second pass
     - 1.5 min
     - the routed wires of run drive-pass's layout, written as SPEF
   * - ECO decision, second pass (pass2-decision, three threads)
     - 30 min
     - 82 edits (above)
   * - ECO apply, second pass
     - 3 h 33 min
     - the 14 new cells legalised (largest move 2.3 um), 2 clock pins
       moved, every wire taken off and the block routed again in detail: 0
       violations after the eighth pass (42,546 after the first; detailed
       route 3 h 28 min, peak 41.2 GB), 962,863 um of wire. A dry run of
       the CI script shared the machine for its first 30 minutes, and the
       last 15 violations took a pass of 17 minutes
   * - final
     - 2 min
     - database, DEF, netlists, SPEF and GDS
   * - sign-off run
     - 58 min, then the own checks
     - SIGNOFF FAIL (below)

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF::

   SIGNOFF FAIL ctx_cache (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run drive-pass
     - run second-pass
   * - setup, func, SS
     - -7.5 ps, 6 endpoints, TNS -18.1 ps
     - -6.5 ps, 4 endpoints, TNS -15.4 ps
   * - setup, func, TT and FF
     - +134.2 ps, +188.0 ps
     - +141.2 ps, +196.1 ps
   * - hold, func and shift
     - SS +14.5 ps, TT +5.5 ps, FF -3.2 ps (2 endpoints in each mode)
     - SS +18.2 ps, TT +9.1 ps, FF +2.6 ps in both modes; passes
   * - slew, both modes
     - passes at every corner
     - passes at every corner
   * - clock pin slew at TT
     - 1 of 15,552 pins over 60 ps: 60.8 ps at ``pipe.p3_valid_reg/CLK``
     - passes, worst 52.3 ps
   * - port skew of clk
     - pass (50.7 ps)
     - pass (51.2 ps)
   * - IR drop
     - 2.51%
     - 2.52%, within 3%
   * - wire
     - 959,280 um (sign-off's count)
     - 959,238 um (sign-off's count)

``slack`` failed on the setup miss and on its hold pending row, whose items
now pass (``nothing fails under the pending row ctx_cache:slack:hold/*:
remove the row``), and ``clocks`` failed only on its slew pending row
(``nothing fails under the pending row ctx_cache:clocks:slew/*: remove the
row``); both rows are removed in the commit that records this run. The lock
check had nothing to compare: the run's clone had no locked limits beside it
(run drive-pass's had them); ``signoff run signoff/ctx_cache.toml --only
lock,design`` on the head of the repository compares them.

Setup. The four endpoints that miss are data pins of the AXI write queue,
``axi.write_entries[0].data[126]`` (-6.5 ps), ``[0].data[116]`` (-5.5 ps),
``[1].data[123]`` (-2.8 ps) and ``[1].data[126]`` (-0.6 ps), all from
``victims.choice_taken[13]_reg`` through the fanout tree of buffers that
placement built for the victim choice (``place15523`` to ``place15502``,
``BUFx3`` to ``BUFx10``, up to 60 loads). No cell on the worst path changed
in the second pass. The same path timed in OpenSTA on the sign-off
parasitics of both runs (the sign-off run's own scripts and libraries, one
corner) gives +21.4 ps on run drive-pass's layout and -6.5 ps on this one.
Most of the 27.9 ps lies in one stage: the wire from ``place15503``
(``BUFx10``, 60 loads) to ``place15502/A`` took 38.6 ps in place of 24.4
ps (slew 131.8 ps at the pin, 99.3 ps before), and ``place15502`` then took
59.3 ps in place of 53.7 ps. ``place15507``'s stage took 5.0 ps more and
three others 1.7 to 1.8 ps more, while the launch clock's leaf buffer
``clkbuf_leaf_27_clk_regs`` took 5.4 ps less; every other stage moved by
less than 1.5 ps. The apply
session takes every net's wires off and routes the block again from the
guides, so a net that no edit touched can take another route; the second
pass read +10.3 ps on the wires of run drive-pass's route.

Hold. Every endpoint passes in both modes at every corner; the worst, +2.6
ps at FF, runs from ``misses.replay_id[21]_reg``, which the second pass
clocked ahead of its leaf buffer, to ``misses.replay_id[14]_reg``. The two
misses of run drive-pass took no cell of the second pass and now read +3.2
ps (``pipe.p3_data_log_reg/SI``) and +4.0 ps (``pipe.p3_status[0]_reg/D``) at
FF. Their capture clocks come from leaves below ``clkbuf_4_3__f_clk_regs``,
whose net the second pass relieved of three register clock pins (now behind
one ``BUFx4f``); on the worst setup path above, the leaf buffer
``clkbuf_leaf_27_clk_regs`` below that net took 63.7 ps at SS in place of
69.0 ps.

Clock pin slew. The worst clock pin reads 52.3 ps at TT
(``pipe.p3_tag_flip[14]_reg/CLK``); the three registers that the second pass
put behind one ``BUFx4f`` read 20.0 to 20.8 ps, ``pipe.p3_valid_reg/CLK``
20.1 ps (60.8 ps in run drive-pass).

After the sign-off run, ``make signoff`` ran the project's own checks on the
final layout: the scan shift simulation through all 16 chains (444 s), the
four-state simulation and the layout check (outline, starting utilization,
SLVT 4.29% of 100,715 cells, 57.21% final utilization) pass, and each fails
on its planted fault. ``make signoff`` exited with an error, since the
sign-off run failed.

Next steps
==========

- Route only what the edits touch: keep the wires of every other net in the
  apply session's detailed route, and where the router stops on a pin
  without access point (DRT-1231, as in record eco-pass), take that net's
  wires off too and route again. That would keep the second pass's figures
  for the nets that it did not touch, and the detailed route would take
  minutes where it took 3 h 28 min.
- Until then, the second pass's setup margin (10 ps) is smaller than the
  change that a full detailed route can give an untouched net (14.2 ps
  here).
- The early clock's slew bar (60 ps at SS) stopped none of the three moves
  that sign-off read at 65.0 to 70.3 ps at SS in run drive-pass: the first
  pass read 53.2 to 54.8 ps at those pins. The second pass put them behind a
  clock buffer.
