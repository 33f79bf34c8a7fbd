==
ci
==

The landing test (``make test``, which ``.ci/run`` calls) runs as two groups
side by side, each in the background, and fails when either group fails. Each
group runs its steps in order and stops at the first step that fails. Parts
joined in one step run together under a single make, so that no stage stamp
is written by two makes at once.

.. list-table::
   :header-rows: 1

   * - group
     - step
     - parts
   * - sources
     - 1 to 4
     - ``unit``, ``four-state``, ``four-state-fault``, ``rtl-checks``
       (``signoff run --only lock,design,bench,coverage,mutants``)
   * - flow
     - 1
     - synthesis and floorplan, then global placement with scan stitching
       (``make gpl``) beside ``check-flow-faults`` on the floorplan
   * - flow
     - 2
     - ``check-floorplan``, ``check-floorplan-fault`` and ``signoff run
       --early``, all on the globally placed database ``3_1_gpl.odb``

``.ci/run`` sets ``FLOW_THREADS=10`` and ``SIGNOFF_CORES=5``. The flow group's
early run takes the flow's ten, so the two groups never ask for more than the
machine's fifteen cores. The full placement stage, the clock tree and the rest
stay in ``make signoff``, which still starts from ``3_place.odb``.

Runs
====

All three runs were made on a clean clone with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT, PYTHON_EXE and CI in the environment, through ``bash
.ci/run`` with no standard input. Each was confined to five CPUs with
``taskset``, while the thread counts stayed at 10 and 5, and other runs shared
the machine. The 1-minute load average, sampled every 30 s, was 10.1 on 15
cores over run ci-1 (6.4 to 15.8) and 11.3 over run ci-2 (5.9 to 18.6), up to
five of which were the run's own. The times below are therefore longer than on
an idle machine with all fifteen cores.

.. list-table::
   :header-rows: 1

   * - run
     - build folder
     - tree
     - result
     - wall time
   * - ci-1
     - empty
     - this test with the stitching fix below applied
     - exit 0, ``1 passed, 0 failed``
     - 1,140 s
   * - ci-2
     - empty
     - this test on the committed flow
     - exit 1, ``make test: failed: flow``
     - 1,322 s
   * - ci-3
     - copied from ci-1
     - as ci-1, with ``tests/unit/run`` made to exit 1
     - exit 1, ``make test: failed: sources``
     - 117 s

Run ci-2 failed in the floorplan and scan check on a fault of the scan
stitching, described below, after the source group had passed. Synthesis,
floorplan and global placement took 150 s, 102 s and 977 s there, so global
placement varies by about a fifth with the load. Run ci-3 shows that a failure
in either group fails the whole test. The source group stopped after one
second, the flow group went on and passed, and then ``.ci/run`` exited 1::

   sources: unit failed after 1 s
   flow: check-floorplan+check-floorplan-fault+early passed in 88 s
   make test: failed: sources
   0 passed, 1 failed

Times of run ci-1
=================

Stage times are taken from the times at which each stage wrote its log and
database. The three parts of flow step 2 ran together, so only the step is
timed.

.. list-table::
   :header-rows: 1

   * - group
     - part
     - time (s)
   * - flow
     - synthesis
     - 150
   * - flow
     - floorplan
     - 89
   * - flow
     - global placement with scan stitching
     - 808
   * - flow
     - ``check-flow-faults``, beside global placement
     - 43
   * - flow
     - step 2 (floorplan and scan check, its fault, early run)
     - 92
   * - flow
     - whole group
     - 1,140
   * - sources
     - ``unit``
     - 24
   * - sources
     - ``four-state`` and ``four-state-fault``
     - 3
   * - sources
     - ``rtl-checks`` (bench 88, coverage 92, mutants 364, running together)
     - 366
   * - sources
     - whole group
     - 393
   * - both
     - ``make test``
     - 1,140

The flow group sets the total. Global placement is 71% of it, and ran at one
to one and a half CPUs (sampled with ``top`` every 20 s for four minutes of
its second half), so more flow threads would not shorten it much. In run
clean-pass the placement stage that the landing test used to run took 22
minutes on its own.

The early run accepts the globally placed database. Its placement check judges
only taps, which do not move after the floorplan::

   PASS  placement    2 of 2 items passed, 12 s
         note: only taps were judged, by the rows and by the 81599 of 81987 cells that lie on one
   PASS  constrained  19 of 19 items passed, 89 s
   PASS  exceptions   3 of 3 items passed, 90 s
   PASS  sdc          21 of 21 items passed, 91 s
   SIGNOFF PARTIAL ctx_cache (not signed off): 5 passed

Floorplan and scan check on global placement
============================================

Global placement leaves cells over the macros and in their keep-outs until
detailed placement legalizes them. In the database of run ci-1, 433 cells
overlapped a keep-out and 276 a macro, the deepest with its centre 9.3 um
inside. The check therefore holds the cells to the keep-outs only in a database whose
cells all stand on row sites, and otherwise judges the halos and the rows,
which bound the legalizer. Utilization is judged on the floorplan. Macro
orientation and order, pin sides and the north interleave, the chains and
their clocks, and the layers are judged on both databases as before.

The fault case now plants one fault for each verdict, and the fault target
requires exactly these verdicts to fail, each with its own line: cells of about
2,000 um2 added to the floorplan (utilization 55.96%), one data macro turned
MY in place, a row of ten sites inside a tag macro's keep-out, ``scan_in[0]``
moved to the west edge, an M7 supply strap 1 um wide, and chain 3 cut at its
second flip-flop in the placed copy.

Scan stitching fault
====================

Without the fix the check fails on the pclk chain (run ci-2)::

   FAIL chains
        apb.acknowledge_sync.q_reg feeds two scan inputs
        chain 15 ends on the first stage apb.acknowledge_sync.first_stage_reg
        scan_out[15] is not driven by the end of chain 15
        58 scan flip-flops are on no chain

The stitching pairs a synchronizer's first stage with the stage that it feeds,
but a second stage met before its first stage in the database also forms a
unit of its own. In the current netlist ``apb.acknowledge_sync.first_stage_reg``
comes last, so ``apb.acknowledge_sync.q_reg`` was stitched into chain 15 twice
and the later connection cut the chain. The fix marks every second stage as
taken before the units are formed in ``scan_units`` (``flow/lib/scan.tcl``).
With it, run ci-1 stitched 87 flip-flops into chain 15 and the check passed
12 of 12 verdicts.

Runs ci-4 and ci-5
==================

After the scan fix, the clock tree work and the hand-off checks were merged,
``.ci/run`` ran twice more in the same way (five CPUs, empty HOME, other runs on
the machine): run ci-4 on commit 7961f70 passed in 1,713 s, and run ci-5 on
commit 36ea3b0 passed in 1,755 s. In ci-5 the RTL checks took 406 s. Later
commits change only the tree and global-route stages and the documents,
which CI does not run.

Run ci-6
========

After the function repairs (record function-repairs), ``.ci/run`` ran on a
clean clone of commit 75d8b8b with an empty HOME, ten flow threads and five
source-check cores, with no other run on the machine. It passed in 1,677 s.
The source group took 554 s (RTL checks 487 s). The flow group took 1,550 s
for synthesis, floorplan, global placement with scan stitching and the flow's
fault cases, and 126 s for the floorplan check, its fault and the early run.
Synthesis gave 83,189 cells. The commits after it change run records only.

Run ci-7
========

After the enable changes, the tree step and the global-route setting of run
enable-pass, ``.ci/run`` ran in the same way on a clean clone of commit
c103f54, at the lowest priority (``nice -n 19``) beside that run's placement
and clock tree stages at eight threads. It passed in 1,974 s. The source group
passed its RTL checks in 433 s. Global placement with scan stitching and the
flow's fault cases took 1,790 s, and the floorplan check, its fault and the
early run 184 s. Synthesis gave 83,363 cells. The commits after it change the
testbench's case ``tables_return_bad_set`` and the documents. The RTL checks
(bench, coverage and mutants) ran on them apart from CI (record
function-repairs).

What was not measured
=====================

- Global placement was not timed apart from synthesis, the floorplan and the
  flow's fault cases.
- Cells against the keep-outs after legalization are no longer judged in CI.
  ``make check-floorplan CHECK_PLACED_DB=build/ctx_cache/3_place.odb`` judges
  them on the placed stage, which none of these runs built.
- The global placement stage does not run the flow's constraint check again
  after scan stitching. The early run judges the stitched database as
  constrained in both modes.
