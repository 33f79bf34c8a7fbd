=========
gate-pass
=========

The flow of commit 4a2ce64 from synthesis on, in a clean clone with an empty
build folder, at eight threads. Its RTL holds every function repair of records
function-repairs and kept-set, with the fill slot's valid made from registers
(commit c94bb3a) and the P1 clock gates enabled whenever a source of the pick
waits (commit 4a2ce64). The flow scripts are those of run kept-set's last flow
(commit fd4c16d). The run ended its clock stage and its global route, whose
setup repair was still running when this record was written; no detailed
route, ECO pass, final stage or sign-off run was made on this RTL.

RTL checks
==========

The sign-off command's RTL checks (``--only lock,design,bench,coverage,mutants``)
passed on a clean clone of commit 4a2ce64 in 941 s at three cores: hit latency
5 cycles, 1,000 accesses and 363 packets per 1,000 cycles, coverage 98.996% of
lines (1,282 of 1,295) and 98.897% of branches (538 of 544), and mutants 30 of
30 and 20 of 20 in control logic. The lock check had no lock to compare in the
clone and reported itself not applicable.

Stages
======

.. list-table::
   :header-rows: 1

   * - figure
     - run kept-set, commit 380e930 (flow of commit fd4c16d)
     - run gate-pass
   * - cells at synthesis
     - 83,501
     - 83,889 (23,719 um2)
   * - setup after placement (SS, ideal clocks)
     - +14.7 ps, TNS 0
     - +8.8 ps, TNS 0 (``victims.valid[7]_reg`` to ``pipe.p1_data[157]_reg``)
   * - design area after placement
     - not in the record
     - 25,755 um2 (53%)
   * - clock stage, register arrivals mean / p95 / max (before repair)
     - 402.5 / 425.2 / 475.9 ps
     - 433.8 / 462.3 / 510.3 ps; the clock gates ahead of their registers
       by 76.8 to 124.1 ps (median 88.9 ps)
   * - clock stage, setup before repair
     - -128.4 ps, 2,293 endpoints
     - -99.1 ps, 2,107 endpoints (worst
       ``victims.entries[7].words[4].gate.gate/ENA``)
   * - clock stage, setup after its repair
     - not in the record
     - -2.9 ps on 70 endpoints (worst ``pipe.p1_data[171]_reg/D``), after
       2 h 51 min of repair
   * - clock stage, hold before repair
     - not in the record
     - -139.2 ps, TNS -50.5 ns (worst ``axi.write_entries[0].line[3]_reg/SI``)
   * - clock stage, end: setup / hold
     - -30.5 ps, TNS -871.4 ps / +8.7 ps
     - -3.5 ps, TNS -11.9 ps / -65.7 ps, TNS -976.2 ps (RSZ-0064)
   * - hold buffers at the clock stage
     - 612
     - 3,292
   * - design area at the end of the clock stage
     - not in the record
     - 27,382 um2 (57%), worst clock pin slew 58.3 ps
   * - global route, overflow
     - none (28.7% of the routing resources used)
     - none (28.2% used, M2 45.1%)
   * - global route, register arrivals mean / p95 / max
     - mean 435.6 ps, max 529.6 ps
     - 461.1 / 484.3 / 589.0 ps; the clock gates ahead by 79.5 to 127.2 ps
   * - global route, before repair: setup / hold
     - -321.7 ps / not in the record
     - -297.4 ps, TNS -202.3 ns / -94.2 ps, TNS -5.0 ns
   * - global route, setup at the start of its repair
     - not in the record
     - -255.7 ps on 3,379 endpoints (worst
       ``data.ways[1].high.macro/wd_in[127]``), after the stage's electrical
       repair; the repair had not ended

Stage times: synthesis 313 s, floorplan 149 s, global placement 1,482 s,
placement 549 s. The clock stage built its tree in about 10 minutes; its
setup repair then ran from 08:18 to 11:09 at about four of the eight threads,
and printed no progress line for more than 1 h 50 min after its first. A stack read of the process
during that time showed it in the required-time update of the timer
(``Search::findRequireds``) after each move. The stage's hold repair was
ended at 12:04; global route ended its first route with no overflow, and its
setup repair was still running at 13:15 when this record was written.

A repair trial without reconvergence pessimism removal
======================================================

To learn what held the setup repair, the clock stage ran a second time on a
copy of the run's placement at six threads, with clock reconvergence
pessimism removal turned off for the setup repair alone (``set
sta_crpr_enabled 0`` before ``repair_timing -setup`` and ``1`` after it in
the clock stage script, a change not kept in the flow):

.. list-table::
   :header-rows: 1

   * - figure
     - run gate-pass
     - trial without CRPR in the setup repair
   * - setup before repair
     - -99.1 ps, 2,107 endpoints
     - -107.6 ps, 2,368 endpoints (the common clock path's derate counted)
   * - setup repair, wall time
     - 2 h 51 min
     - about 12 min
   * - setup after its repair
     - -2.9 ps, 70 endpoints (with CRPR)
     - -31.2 ps, 502 endpoints (without CRPR)
   * - hold repair
     - 10,286 endpoints, 3,292 hold buffers, ended at -65.7 ps (RSZ-0064)
     - 10,285 endpoints, 7,570 hold buffers, ended at -65.7 ps (RSZ-0064)
   * - end of the clock stage (with CRPR)
     - setup -3.5 ps (TNS -11.9 ps), hold -65.7 ps (TNS -976.2 ps), 27,382 um2
     - setup -33.7 ps (TNS -2,253.7 ps), hold -65.7 ps (TNS -969.8 ps),
       27,364 um2 (57%), 2.69% SLVT, worst clock pin slew 58.3 ps

Without the pessimism removal the repair is fast but stops short: it sees
each path up to 8.5 ps worse and left ten times the failing endpoints. The
flow keeps the removal on. The trial's global route, on its own clock-stage
database, started its setup repair at -183.1 ps on 3,484 endpoints (worst
``pipe.p3_tag_word[46]_reg/D``), with register arrivals of 469.2 / 502.6 /
612.9 ps (mean / p95 / max) on the global route's wires; it was not followed
further.

Hold on the scan inputs
=======================

The worst hold path of the trial's clock stage is a scan shift path:

.. code-block:: text

   322.5 ^ pipe.p2_read[189]_reg/CLK    (behind pipe.p2_gate.gate_7, leaf 77 of the main tree)
   459.2 v axi.write_entries[0].line[3]_reg/SI   (after hold19510, HB4xp67, 75.1 ps)
   505.9 ^ axi.write_entries[0].line[3]_reg/CLK  (free registers' tree: four delay
                                                  buffers at its root, then eleven levels)
   -65.7   slack (VIOLATED)

The scan chains are stitched by location, so a chain passes from a gated
register clocked early to a free register clocked 183 ps later, and each such
step needs over 100 ps of delay cells. Run slot-pass met the same class
(-103.2 ps before repair on 10,261 endpoints, 9,520 hold buffers, -38.9 ps at
the end). Where a chain crosses between the gated branches and the free
registers' tree was not counted, and the order of the chains was not changed.

An earlier run of commit c94bb3a
================================

Run slot-pass took commit c94bb3a from synthesis to the start of global route
in a clean clone at twelve threads. Its build folder was lost before the
global route was read, so only the figures read from its reports during the
run are given here. Synthesis gave 83,577 cells (23,703.5 um2), the floorplan
51.9%, and placement -3.0 ps at SS with ideal clocks
(``misses.replay_epoch_reg`` to ``pipe.p3_count_corrected_reg``, through the
tag word check of P3), 25,705 um2. The clock stage's register arrivals were
396.1 / 416.5 / 468.0 ps (mean / p95 / max), with the clock gates ahead of
their registers by 75.1 to 113.6 ps (median 88.0 ps). Its setup repair
started at -131.2 ps on 1,095 endpoints, the worst at
``pipe.p1_gate.gate_3/ENA``, whose enable was the pick itself, and took about
an hour, ending at +20.2 ps against its 20 ps margin. Hold repair started at
-103.2 ps on 10,261 endpoints, added 9,520 hold buffers and ended at -38.9 ps
(TNS -671.7 ps), with setup at +3.5 ps and 27,326 um2 (57%) at the end of the
stage, which took 6,858 s. Commit 4a2ce64 enables the P1 clock gates from
registers; in run gate-pass the worst endpoint before the setup repair is no
longer a P1 gate.

What is left
============

Setup at global route is -255.7 ps before repair, and the repair with
reconvergence pessimism removal is as slow as at the clock stage. The paths that bound placement and the
setup repair of the clock stage end at the P1 data registers, through the
selects of the pick's data (the victim buffer's free-entry count, the replay
ID compares and the miss table's pointer), each driving about 224 loads through
a buffer tree of up to six levels; and at the victim buffer's word gates,
whose enables run from ``misses.replay_epoch_reg`` through the P3 decisions
and about 200 ps of wire. Hold on the scan inputs between differently clocked
branches costs 3,292 to 9,520 delay cells at the clock stage and left -65.7 ps there
in run gate-pass and in its trial.
