=========
closure-1
=========

The first runs of the closure pass, on the frozen RTL and the fixed outline.
Each started from the synthesis without FSM recoding and with the arrays
mapped to flip-flops first, which gives 81,498 cells (82,045 in run
clean-pass). Each ran from a separate checkout and build folder at four
threads (tree-balance at eight) beside other work on the machine, and none
was carried past global route. Timing is func with the flow's own parasitics:
placement estimates up to the tree, global-route estimates at global route.
Clock arrivals are those of ``reports/cts_arrivals.txt`` and
``reports/grt_arrivals.txt``, written by ``report_clock_arrivals`` at SS for
the 15,186 register clock pins of clk.

Synthesis and the rtl check
===========================

The synthesis change was checked on the tree database of run tree-clones,
with its cloned clock gates, by a sign-off run of ``rtl`` and ``equiv`` alone
from a scratch configuration whose ``odb`` was that database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 52 s
   PASS  rtl          7 of 7 items passed, 410 s
           note: not a full proof: 29 of 48165 compare points rest on 20000
           random cycles (data.ways[3].low.macro/wd_in[61], ...)

Run clean-pass failed ``rtl`` with 4,159 registers and 215 macro inputs
differing. The check on the final layout comes with the next full pass.

Run tree-clones
===============

The tree is now built by the block's clock file. Before the tree, each clock
gate is moved to the middle of its registers, and a gate whose registers
spread over more than 60 um or number more than 64 is cloned, one clone for
each group of nearby registers (k-means on the register locations). The
enables reach the clones through ``repair_design`` before the tree is built.
232 gates became 325. The tree then takes a buffer every 40 um and leaves of
at most 30 um, as probe v3 of run closure-probes. Hold is repaired at SS and
FF together, with the kit's delay cells freed for that repair.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-pass
     - tree-clones
   * - register arrivals after the tree, mean / p5 / p95 / max (ps)
     - 482 / 452 / 508 / 558
     - 407 / 382 / 429 / 486
   * - clock gates ahead of their registers (ps)
     - 79 to 230
     - 79 to 147
   * - setup after the tree's repair (ps)
     - -144.7
     - -143.6 (TNS -12.4 ns)
   * - hold before the tree's repair (ps)
     - -119.4 (11,592 endpoints)
     - -108.6 (10,232 endpoints)
   * - hold buffers, and hold after them (ps)
     - 14,171, -81.7 (TNS -19.4 ns)
     - 9,143, -50.6 (TNS -0.5 ns)
   * - register arrivals at global route, mean / p5 / p95 / max (ps)
     - p5 467, p95 597, max 668 (probe v0 of run closure-probes, the same tree)
     - 433 / 390 / 469 / 549
   * - setup at global route before repair (ps)
     - -537.7 (TNS -388.8 ns)
     - -403.6 (TNS -286.6 ns)
   * - hold at global route before repair (ps)
     - -188.7 (TNS -55.7 ns)
     - -118.5 (TNS -11.1 ns)

At global route the free registers arrive 456 ps on average against 425 ps
for the gated ones. After the tree they were 419 against 403 ps, so global
route slows the free tree's long nets about 15 ps more than the gated
branches. The chain of four delay buffers that the builder put ahead of the
free tree (``delaybuf_38_clk`` to ``delaybuf_41_clk``, about 27 ps each) is one
buffer too long for that.

The worst hold after the repair is ``axi.axi_wvalid_reg/D`` from
``axi_wready``. The register sits on ``clknet_leaf_122_clk_regs`` at the east
end, 486 ps against the mean of 407 ps, behind a buffer that
``repair_clock_nets`` put on the long branch net. Nine AXI write registers
stood on the two late leaves, over the 56 ps port skew bar.

The setup worst after the tree's repair is still the gating check of
``axi.write_words[1]``. ``axi_wready`` enters at x = 347 um, crosses to logic
at x = 80 um, where it meets ``axi.axi_awvalid_reg`` and the write address
state, and comes back through three buffers to the gate at x = 313 um. The
input's cone reaches 143 registers, with their median at x = 69 um: the write
address and ID registers (``axi.axi_awaddr``, ``axi.axi_awid``) sit at the west
end beside the register file that feeds the address, while their pins are at
x = 313 to 320 um. The gate's own clock pin was 137 ps ahead of the mean on a
leaf of four gates with 159 ps of slew, which costs 75 ps of setup time at
the gate.

The setup repair at global route made no progress report in 80 minutes at
four threads, against about ten minutes for the whole repair at twelve threads
in run clean-pass, and the run was stopped there to free the machine for run
tree-balance. Its figures after repair were not reached.

Run unit-regions
================

The same flow with two inclusive regions set before global placement, as the
floorplan's data flow has it: the miss table, fill queue, register file, APB
slave and AXI read registers within 10 um past the west end of the macro row
(5,880 instances), the victim buffer and the AXI write registers likewise at
the east end (3,676 instances).

Global placement ended with an HPWL of 1.36 m against 0.66 m without the
regions. The legalization of the placement stage then failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 685 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 685 instances are port buffers (558) and repair buffers that belong to no
group. The legalizer keeps cells outside a group out of its region, and the
regions covered both ends of the die from edge to edge, where those buffers
stand beside their pins. Unit regions of that size were dropped.

Run write-guide
===============

A small region guided only the AXI write channel's 273 registers
(``axi.axi_aw*``, ``axi.axi_wvalid``, ``axi.axi_wdata``, ``axi.write_*``,
``axi.axi_bready``) into the 40 um above their pins, for global placement
only: it was removed before legalization, so the legalizer saw no region. The
gate clusters of the tree were bounded as well (four gates, 20 um).

.. list-table::
   :header-rows: 1

   * - figure
     - tree-clones
     - write-guide
   * - HPWL after global placement
     - 0.658 m
     - 0.852 m
   * - setup after placement (ps)
     - -25.1
     - -73.1, from ``axi_bvalid`` to ``victims.rewrite[8]``
   * - clock gates after cloning
     - 325
     - 485
   * - register arrivals after the tree, mean / p5 / p95 (ps)
     - 407 / 382 / 429
     - 488 / 461 / 523
   * - setup after the tree, before repair (ps)
     - -181.3 (1,995 endpoints)
     - -342.8 (5,431 endpoints)

The guide pulled the write channel away from the victim buffer's state
(``victims.state``, ``victims.choice_taken``), which the B channel's response
reaches, and spread the registers of many gates, which then needed more
clones. The run was stopped during the tree's repair, and the guide was
dropped.

Run tree-balance
================

The flow of run tree-clones with the fixes that its figures called for, from
global placement on, at eight threads:

- scan stitching takes a synchronizer's second stage with its first (record
  ci), which leaves the placement unchanged (-25.1 ps);
- one delay buffer is taken out of the chain ahead of the free registers'
  tree when they arrive later than the gated ones, so that global route does
  not leave them late;
- a port register whose leaf arrives more than 35 ps from the mean moves to
  a leaf of the same branch within 60 um that arrives nearer, at most three
  to a leaf. A first version with 20 ps and no limit moved 580 registers and
  slowed the leaves that took them (free registers' p95 from 407 to 516 ps),
  so that run was stopped and started again at the tree with these bounds,
  which moved none;
- the tree builder's clusters of clock gates were bounded to four gates
  within 20 um, since the gate of ``axi.write_words[1]`` had a leaf of four
  gates with 159 ps of slew in run tree-clones.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-pass
     - tree-clones
     - tree-balance
   * - register arrivals after the tree, mean / p5 / p95 / max (ps)
     - 482 / 452 / 508 / 558
     - 407 / 382 / 429 / 486
     - 408 / 379 / 444 / 461
   * - free / gated registers after the tree, mean (ps)
     - 481 / 483
     - 419 / 403
     - 394 / 413
   * - setup after the tree, before / after its repair (ps)
     - -152.5 / -144.7
     - -181.3 / -142.0
     - -144.7 / -122.1 (TNS -7.6 ns)
   * - hold before the tree's repair (ps)
     - -119.4, TNS -105.3 ns
     - -108.6, TNS -69.3 ns
     - -74.8, TNS -32.6 ns
   * - hold buffers, and hold after them (ps)
     - 14,171, -81.7
     - 9,143, -50.6
     - 9,083, -26.0 (TNS -0.17 ns)
   * - register arrivals at global route, mean / p5 / p95 / max (ps)
     - p5 467, p95 597, max 668 (probe v0)
     - 433 / 390 / 469 / 549
     - 437 / 395 / 480 / 532
   * - free / gated registers at global route, mean (ps)
     - not measured
     - 456 / 425
     - 427 / 440
   * - setup at global route before repair (ps)
     - -537.7 (TNS -388.8 ns)
     - -403.6 (TNS -286.6 ns)
     - -308.1 (TNS -155.2 ns)
   * - hold at global route before repair (ps)
     - -188.7 (TNS -55.7 ns)
     - -118.5 (TNS -11.1 ns)
     - -69.2 (TNS -5.3 ns)
   * - setup at global route after repair and the incremental route (ps)
     - -248.3
     - not reached
     - -137.0 (TNS -20.9 ns)
   * - hold at global route after repair and the incremental route (ps)
     - -185.5
     - not reached
     - -58.6 (TNS -0.10 ns)

Taking one delay buffer out brought the free registers from 31 ps late to
13 ps early against the gated ones at global route. The bounded gate clusters
widened the gated registers' spread (p5 to p95 from 49 to 78 ps after the
tree) without bringing any gate later: the gates stay 79 to 146 ps ahead of
their registers. Both changes were made in one run, so their effects on the
spread are not separated. The worst hold after the tree's repair is again
``axi.axi_wvalid_reg/D`` from ``axi_wready``, a port path whose setup is
also short.

The worst clock pin slew after the tree was 90.8 ps at SS, at
``pipe.p2_control[14]_reg``, which sits at x = 18.5 um on a branch net driven
from x = 97 um. On the tree database of this run, a buffer of its own for
each group of registers more than 40 um from their driver (32 nets) brought
the worst clock pin slew at SS and FF from 90.8 to 58.7 ps with the arrivals
unchanged. That step is now in the clock file, after this run.

The sign-off run picks the register that the port budgets count from when it
reads the constraints, with the parasitics already loaded (record
eco-stage). The flow's stages read the constraints before any parasitics and
so counted from another register, 18 ps later at the final layout of run
clean-pass. The tree and global-route stages now load the wires first. This
run was made before that change.

At global route the setup repair took the worst slack from -177.8 to -106.0 ps
and the hold repair, with the routed clock nets, found 474 endpoints and left
one, ``axi.axi_wvalid_reg/D`` at -78.8 ps, with 7 buffers. The stage took about 39
minutes at eight threads, so the slowness of run tree-clones's repair came
from its four threads beside other runs. After the incremental route the worst
paths at SS were:

.. code-block:: text

   -137.0  pipe.p3_select_history0_reg -> data.ways[0].high.macro/wd_in[45]
   -129.3  pipe.p3_select_history0_reg -> data.ways[1].high.macro
   -107.2  axi_wready -> axi.write_words[5].gate.gate (gating check)
    -58.6  axi_wready -> axi.axi_wvalid_reg/D (hold)

The worst setup path carries a hold buffer, ``hold30298`` (HB4xp67), that the
tree's hold repair put on it with placement estimates. At global route it
drives 19 fF with 371 ps of slew and 211 ps of delay, which also breaks the
slew limit of 320 ps. The tree and global-route stages now run
``repair_design`` after their hold repairs. That change has not been run.

The two AXI write paths are port paths. ``axi_wready`` and ``axi_awready``
reach the write address and valid registers, which the placer puts at the
west end beside the register file, and come back to the word gates at the
east end. Neither the tree's changes nor run write-guide's guide closed them.
The next step for this class is the one that the floorplan leaves open: an
output skid buffer on the write channel, so that the handshake inputs load
only registers, with its change to the specification, the interface document
and the testbench and a review of the plan change. Not started.

Run tree-split
==============

The tree stage of commit 36ea3b0, which splits long clock nets and loads the
wires before the constraints are read, ran on the placed database of run
tree-balance at four threads, to check the committed clock file as a stage.

.. list-table::
   :header-rows: 1

   * - figure
     - tree-balance
     - tree-split
   * - clock nets split
     - none
     - 32
   * - register arrivals after the tree, mean / p5 / p95 / max (ps)
     - 408 / 379 / 444 / 461
     - 409 / 380 / 445 / 466
   * - worst clock pin slew at SS and FF (ps)
     - 90.8
     - 58.7
   * - setup after the tree's repair (ps)
     - -122.1 (TNS -7.6 ns)
     - -122.2 (TNS -7.7 ns)
   * - hold before / after the tree's repair (ps)
     - -74.8 / -26.0
     - -83.9 / -25.9
   * - hold buffers
     - 9,083
     - 9,069

The worst clock pin slew is within the specification's 60 ps at SS, where it
is bound at TT. Its global route was started and stopped unfinished when
this pass ended.
