===========
enable-pass
===========

The flow of commit 5995cec from synthesis on, in a clean clone with an empty
build folder, at eight threads up to global route. Its RTL is that of commit
75d8b8b (every function repair) with the two enable changes of commit
6810888. The clock stage takes out the tree builder's late delay buffers
(commit a7c88ae), and global route keeps half of M2 (commit 5995cec).

Clock-gate enables
==================

The clock tree stage of commit 620e0ec (run repair-place) started its setup
repair at -224.7 ps on 3,878 endpoints. Read on that stage's tree database at
SS with placement parasitics, before repair, the worst paths were gating checks:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - path
   * - ``misses.data_slots[14].words[4].gate.gate/ENA``
     - -240.1 ps
     - ``pipe.p3_control[42]_reg`` (clocked at 503 ps) through the second ID
       compare in P3 (XOR and three OR levels, 300 ps) to ``enqueue_valid``
       and the slot decode, into a gate clocked at 263 ps
   * - ``victims.entries[1].words[6].gate.gate/ENA``
     - -199.6 ps
     - ``victims.valid[1]_reg`` through the count of poisoned entries (an
       adder of eight levels, 460 ps) to ``alloc_take`` and the word enables

Both enables now start from registers or shallow logic. A free data slot of
the miss table takes the data of every P3 access that may join a list
(``enqueue_offer``), before the second compare decides whether it joins. The
slot is free, so its data is not read unless the access joins. The arbiter
reserves a pool slot for every access in flight that may join a list, so the
slot that an access takes is free whenever it joins, and the enable is the
same as before in that case. The victim buffer's poison limit is a register
set from each entry's next state, which is a poisoned victim taken in or a
poisoned entry that is not released. The bench (5 cycles / 1,000 / 363), make
unit, coverage and the mutant check (30 of 30, 19 of 20 in control logic,
the same survivor) pass on commit 6810888.

Late gated branches
===================

The same database gave the register clock arrivals by clock gate. The
builder had put 28 delay buffers into the tree. Behind some of them, whole
gated branches arrived 40 to 81 ps after the clock's mean of 430.5 ps
(``victims.entries[*].words[4]`` and ``[5]``, ``pipe.p1_gate`` to
``pipe.p3_gate``, ``lines.entries[*]``). The registers of ``pipe.p3_gate``
launch most of the P3 paths at 500 ps. A first trial moved each late gate's
clock pin up the tree, which loaded the upper nets and made the arrivals
worse (p95 492.1 to 515.8 ps). The clock stage now takes out, latest first,
each delay buffer whose registers arrive later than the mean by more than its
own delay. On the repair-place tree:

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics, before repair)
     - tree of run repair-place
     - ten delay buffers taken out
   * - register arrivals, mean / p95 / max
     - 430.5 / 492.1 / 512.0 ps
     - 419.6 / 471.8 / 496.3 ps
   * - worst setup slack, TNS
     - -367.0 ps, -170.8 ns
     - -336.3 ps, -125.7 ns
   * - worst hold slack
     - -121.4 ps
     - -79.4 ps

The stage's ``-balance_levels`` option of the tree builder was also tried on
the repair-place placement and gave the same arrivals to 0.1 ps.

Stages
======

.. list-table::
   :header-rows: 1

   * - figure
     - run repair-place (commit 620e0ec), or commit b8f5d6d where noted (the
       stage reports of that commit's run to the detailed route, record
       repair-place)
     - run enable-pass
   * - cells at synthesis
     - 82,545
     - 83,363
   * - floorplan, share of the core before taps
     - 51.7%
     - 51.9%
   * - setup after placement (SS, ideal clocks)
     - +6.4 ps
     - +16.3 ps
   * - clock stage, setup before repair
     - -224.7 ps, 3,878 endpoints
     - -171.4 ps, 1,164 endpoints (worst ``pipe.p1_gate.gate_4/ENA``)
   * - clock stage, register arrivals mean / p95 / max
     - 405.7 / 453.0 / 488.3 ps
     - 428.2 / 454.2 / 516.3 ps
   * - clock stage, end: setup / hold
     - b8f5d6d: -52.3 / +9.8 ps
     - +19.5 / +9.4 ps
   * - hold buffers at the clock stage
     - b8f5d6d: 8,104
     - 8,995
   * - worst clock pin slew (SS), design area
     - b8f5d6d: 65.7 ps, 27,441 um2
     - 59.6 ps, 27,227 um2 (56%)
   * - global route, M2 in use
     - b8f5d6d: 400,458 of 992,619 (40.3%)
     - 295,712 of 658,578 (44.9%); no overflow on any layer
   * - global route, setup before / after repair
     - b8f5d6d: -278.3 / -123.2 ps
     - -178.1 / +0.2 ps (worst before repair at ``data.ways[0].low.macro/wd_in[71]``)
   * - global route, hold after repair
     - b8f5d6d: +2.8 ps
     - -17.8 ps, TNS -21.8 ps (six hold buffers added)
   * - cells and SLVT share after global route
     - 
     - 97,659, 1.36%

Global route with half of M2 kept
=================================

The detailed route of commit b8f5d6d in run repair-place ended its first pass
after 53 minutes at eight threads with 41,903 markers, over half of them on
M2:

.. list-table::
   :header-rows: 1

   * - marker
     - M2
     - M3
     - M4
   * - eolKeepOut
     - 10,986
     - 1,569
     - 1,404
   * - recheck
     - 6,022
     - 4,014
     - 1,177
   * - short
     - 4,157
     - 960
     - 931
   * - metal spacing
     - 999
     - 2,519
     - 1,234

Its global route had used 40.3% of M2 at the flat adjustment of 0.25. The
global route stage and the ECO stage's incremental route now take 0.5 on M2,
which leaves more of its tracks for pin access. The global route of run
enable-pass moved about a quarter of the M2 demand to M4 and M6 and had no
overflow.

Detailed route
==============

``make route`` ran on the global route's database at fourteen threads with no
other run on the machine, and ended with no marker after 2 h 20 min 53 s, at
a peak of 40.0 GB (excerpts in runs/enable-pass-reports.txt):

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - wall time
   * - first
     - 30,800 (M2: eolKeepOut 7,479, recheck 5,574, shorts 2,032)
     - 32 min 19 s
   * - second
     - 4,434
     - 43 min 32 s
   * - third
     - 3,220
     - 36 min 42 s
   * - fourth
     - 68
     - 19 min 8 s
   * - fifth to seventh
     - 11, 11, 0
     - 9 min 5 s

Against the first pass of commit b8f5d6d (41,903 markers after 53 min at
eight threads, the same CPU time), the first pass left 26% fewer markers and
the route is 892,384 um long with 1,091,947 vias (961,994 um and 1,208,808
vias after that first pass). The whole route took as long as the earlier
full routes at fourteen threads, so keeping half of M2 did not shorten it.
The routed picture is doc/images/enable-pass-route.png.

Timing of the routed database
=============================

The routed database was extracted with the ECO stage's extraction session
and timed with the constraints read first and then the wires of SS, TT and FF,
in the order of the sign-off run, before any ECO edit:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func
     - hold, func
   * - SS
     - -24.5 ps, 68 endpoints, TNS -589.9 ps
     - +11.1 ps
   * - TT
     - +113.8 ps
     - +7.3 ps
   * - FF
     - +183.2 ps
     - -9.9 ps, 8 endpoints, TNS -23.2 ps

The worst setup path runs from ``victims.choice_taken[0]_reg`` to
``axi.write_entries[1].data[76]_reg``, the class of the worst path of run
third-pass, and the worst hold path from ``lines.entries[2].way[1]_reg`` to
``pipe.p1_control[26]_reg``. Register clock arrivals at SS are 422.1 ps on
average (p95 449.7 ps, max 524.9 ps). Shift mode was timed only by the ECO
decision session below.

ECO decision session
====================

``make build/ctx_cache/5_3_eco.odb`` was started at fourteen threads, with
the apply session changed in the working copy to keep the wires of untouched
nets (a change that is not in the tree). Its decision session, which is the
tree's, read the same timing on the extracted wires as above and then, on its
own estimates:

- swapped 270 cells to SLVT (setup +1.6 ps) and split 25 nets for slew;
- gave 38 early port registers a delay cell, put 5 delay cells of useful
  skew at clock pins, and clocked 2 registers ahead of their leaf buffer
  (setup +10.1 ps);
- put 578 hold delay cells in func (hold +10.0 ps, setup -1.1 ps) and 6 in
  shift, where hold read -61.4 ps before them.

The run was stopped in the decision session's second hold round, before the
apply session, to end the session, so no edit was made on the database.

Not run
=======

No ECO edit, final stage or sign-off run was made on this layout, so there is
no GDS, and drc, lvs, IR drop, clock pin slew and the electrical checks were
not judged.
