==============
closure-probes
==============

Probes on the databases of run first-pass, made to find the causes behind its
sign-off misses before the next pass. None of them changed a committed stage,
and none was carried to a GDS. The probe scripts were scratch scripts outside
the flow. Timing is func at SS with the flow's own parasitics unless a line
says otherwise.

Registers that the rtl check could not pair
===========================================

The ``rtl`` check pairs the RTL's registers with the netlist's by name before
it compares their next states. Two steps inside Yosys's ``synth`` broke the
pairing, although neither changed the function, which is why ``equiv`` and
``gatesim`` pass.

The FSM pass took ``pipe.p3_retire_outcome`` and ``pipe.p3_respond_select``
for state machines and recoded them one-hot (``1_synth.log``: "mapping auto
encoding to one-hot"). Neither has a reset, so the check paired their bits by
name, and bit 0 of the netlist's outcome (POP) met bit 0 of the RTL's binary
code (RETRY). The outcome drives the miss table, which gives most of the 230
registers that differ (``misses.current_valid``, ``misses.head``,
``misses.state`` and the pool state).

The memory passes widened three arrays (``registers.counter`` by 4,
``victims.state`` by 16, ``lines.entry_valid`` by 4), so that a netlist name
such as ``counter[1][0..31]`` holds the RTL's ``counter[4]``, and merged 13
read-address registers into unnamed copies (``_142203_`` to ``_142215_``) of
``misses.pointer``, ``misses.current`` and ``victims.queue_head``. That left
76 RTL registers and 54 netlist registers without a partner. The check takes
such a register as unknown, so everything that reads one is unmatched: the
3,929 registers (line store entries, port skid buffers, response data) and the
215 macro inputs.

The fix is in synthesis: ``-nofsm``, and the arrays mapped to flip-flops
(``memory_collect``, ``memory_map``) between the coarse and fine parts of
``synth``. The probe re-synthesized the frozen RTL that way, made an unplaced
database of the netlist, and ran the ``rtl`` check on it alone. It passed in
447 s: 976 of 976 outputs, 15,272 of 15,307 registers and 1,280 of 1,292
macro inputs proved, and no difference in 64 random runs of 20,000 cycles. It
failed with either change alone. The netlist had 81,498 cells against 82,045.
Its timing, gatesim and the other checks were not run at the probe.

Clock tree at global route
==========================

The tree was built again on the placed database of run first-pass with the
flow's settings and a few changes, without any repair, and judged once with
placement parasitics and once with global-route parasitics. The register clock
arrivals at SS (15,304 pins) and the timing before repair were:

.. list-table::
   :header-rows: 1

   * - probe
     - change to the tree
     - placement p5 / p95 / max (ps)
     - global route p5 / p95 / max (ps)
     - clock pins over 84 ps
     - hold WNS / TNS
   * - v0
     - none (first-pass)
     - 450 / 508 / 558
     - 467 / 597 / 668
     - 62, worst 276 ps
     - -209.0 ps / -165.8 ns
   * - v1
     - leaves of at most 20 um
     - 465 / 521 / 591
     - 490 / 657 / 664
     - 51, worst 126 ps
     - -158.0 ps / -176.5 ns
   * - v2
     - a buffer every 40 um
     - 451 / 511 / 558
     - 469 / 576 / 687
     - 57, worst 318 ps
     - -216.6 ps / -133.5 ns
   * - v3
     - both, leaves of at most 30 um
     - 452 / 502 / 558
     - 468 / 560 / 589
     - 70, worst 147 ps
     - -113.3 ps / -107.6 ns
   * - v4
     - both, leaves of at most 20 um
     - 462 / 521 / 591
     - 482 / 618 / 632
     - 52, worst 124 ps
     - -147.7 ps / -149.8 ns
   * - v5
     - v3, and the 17 gates of over 64 registers split into 112 by location
     - 405 / 457 / 488
     - 419 / 536 / 565
     - 47, worst 111 ps
     - -159.9 ps / -100.9 ns

Hold is from the global-route parasitics. The 84 ps bound is the
specification's 60 ps at TT scaled to SS.

In v0, 2,114 registers arrive more than 50 ps later with global-route
parasitics than with the placement estimate. The gain sits on the long upper
nets of the tree, not on the leaves. ``clknet_3_5_0_clk`` spans 141 um with 11
loads, and the stage behind it went from 73 to 165 ps. The leaf that clocks
``pipe.p3_select_history2_reg`` joins it with registers 70 um away, on the far
side of two data macros. Its wire runs out of the channel, round the top of
the data macros and back, 53.5 fF in the final parasitics, which gives the
worst clock pin slew of run first-pass. The large gates sit far from most of their registers too, and
``pipe.p3_gate`` at x = 107 um drives registers from x = 77 to 363 um.

A buffer every 40 um together with leaves of at most 30 um (v3) kept the
arrivals closest at global route and halved the worst hold. In v3 the 17 large
gates were still clocked 142 to 262 ps ahead of the mean of their registers.
Cloning them by location (v5) brought every gate to 74 to 111 ps ahead, the
same as a word gate, and gave the best hold TNS. Its enables then reach
several clones across the die unbuffered, so its setup figures before repair
don't compare.

Threshold swap on the routed database
=====================================

Each cell on the failing setup paths of the final database, clock tree cells
excepted, was swapped for its SLVT twin, which has the same footprint and pins,
in six rounds with the sign-off parasitics and the flow's constraints, which
read -203.7 ps where the sign-off run read -185.4 ps. Setup TNS went from
-25.6 to -7.8 ns with 2,760 cells swapped, while WNS stayed at -203.7 ps and
hold did not move. The worst path is the gating check of ``axi.write_words[0]``. Its
enable comes from ``axi_wready`` at x = 347 um on the south edge, runs to the
victim buffer's logic near x = 108 um, and back through two buffers of 123
and 128 ps to the gate at x = 313 um. A swap cannot recover that wire.

Where the units were placed
===========================

The placed database of run first-pass has each unit's registers spread along
most of the die. The table counts the cells that carry the unit's name, most
of them registers, since flat synthesis leaves the logic unnamed. The core
runs from x = 6.5 to 387 um.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - x, 10th to 90th percentile (um)
   * - ``victims``
     - 3,403
     - 62 to 360
   * - ``misses``
     - 4,866
     - 41 to 337
   * - ``pipe``
     - 2,833
     - 116 to 345
   * - ``axi``
     - 313
     - 49 to 344
   * - ``fills``
     - 514
     - 56 to 79

The floorplan puts the victim buffer and the AXI write channels at the east end
and the miss table, the fill queue and the AXI read channels at the west end,
but no region held the placer to it. The ``victims.valid`` registers, which
the ``axi_wready`` path meets, were placed near x = 70 um.

Trial of the next pass
======================

Run next-trial took the frozen RTL through the flow with the synthesis fix
above, the tree settings of v3 and the cloned gates of v5, placement at four
threads and the tree at two. Synthesis gave 81,498 cells, and placement with its repair
ended at -25.1 ps (TNS -1.36 ns), where run first-pass ended at +0.5 ps. The
setup repair after the tree began at -210.1 ps with 2,587 violating endpoints,
the worst at the enable of a clone of ``pipe.p1_gate``, against -152.5 ps and
1,858 in run first-pass. It had not reported the end of its first pass after
95 minutes and was stopped.

Run next-trial-2 took the same synthesis and the tree settings of v3 without
the cloned gates, with placement, the tree and its repair at three threads,
beside the detailed route of run clean-pass. Placement ended as in run
next-trial. At the tree, with placement parasitics, it came out worse than run
first-pass:

.. list-table::
   :header-rows: 1

   * - figure, func at SS
     - first-pass
     - next-trial-2
   * - delay buffers that balance the gated and free branches
     - 80
     - 105
   * - setup before the repair after the tree
     - -152.5 ps, 1,858 endpoints
     - -169.9 ps, 2,166 endpoints
   * - setup after that repair
     - -144.7 ps, 162 endpoints, TNS -1.75 ns
     - -161.0 ps, 641 endpoints, TNS -12.5 ns
   * - hold before its repair
     - -119.4 ps, 11,592 endpoints, TNS -105.3 ns
     - -165.2 ps, 12,061 endpoints, TNS -119.5 ns

The hold repair had not reported its first round after 50 minutes and was
stopped, to leave the cores to run clean-pass. The global-route figures, by
which the probes ranked v3 first, were therefore not reached. The worst setup
endpoint stayed the gating check of ``axi.write_words[*]``.

What the next pass takes
========================

The next pass keeps the frozen RTL and changes the flow in the order of the
probes: synthesis without FSM recoding and with the arrays mapped first, the
tree with a buffer every 40 um and leaves of at most 30 um, and a threshold
swap on the routed database as the last step. Run next-trial-2 shows that the
tree settings must be judged again at global route on the new netlist before
they are kept, since at the tree they lost 16 ps of setup and 46 ps of hold
against run first-pass. Cloning the large gates waits
until their enables can be buffered to the clones before the tree, since the
repair after the tree stalled on them in run next-trial. The
``axi_wready`` path needs the victim buffer placed at the east end, by a region
as the floorplan intends, before an RTL change with this path as its reason is
weighed.
