==========
first-pass
==========

The first full pass of the frozen netlist (one clock gate per word) from the
floorplan to a GDS, and the first whole sign-off run on it. It was made to find
every class of violation, so the flow went on to the GDS with timing missed.
The stages ran with ``make`` at eight threads, detailed route at twelve, and
the sign-off run with ``make signoff``. Figures at the stages are at SS with
the flow's own parasitics. Sign-off figures are from its report of this run.

Changes since route-trial
=========================

The floorplan takes both fixes of run route-trial. The two tag macros of a
stack stand 2.16 um apart, and M7 carries 0.544 um supply straps at a 10.8 um
pitch, joined to M6 and M8 by vias at a 0.078 um cut pitch, in place of the
stacks from M5 straight to M8. The die stays at 393.660 x 131.220 um, with the
core 52% full at the floorplan.

The hold repair after the tree keeps ``scan_en`` at 0. Run clock-tree-2 had
put much of its hold work down to the free scan enables. That was wrong: with
the enable held, the repair still inserted 14,171 buffers (13,917 in
clock-tree-2), so its work goes into D and SI paths across the clock skew.

Clock tree and global route
===========================

The tree builder again split ``clk`` into a tree for the 232 clock gates and
one for the free registers, and balanced them with 80 delay buffers. Before
any repair, with placement parasitics, the 15,304 register clock pins arrive at
450 to 508 ps (5th to 95th percentile) at SS, but each large gate is clocked
well ahead of its registers, because its own subtree lies below it:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate clock pin (ps)
     - register arrival (ps)
   * - ``pipe.p2_gate``
     - 646
     - 221
     - 434 to 481
   * - ``pipe.p3_gate``
     - 497
     - 232
     - 440 to 485
   * - ``pipe.p1_gate``
     - 281
     - 279
     - 453 to 479
   * - a word gate (32 registers)
     - 32
     - about 400
     - about 490

.. list-table::
   :header-rows: 1

   * - figure, func at SS
     - after the tree and its repair
     - global route, before repair
     - global route, after repair
   * - setup WNS
     - -144.7 ps
     - -537.7 ps
     - -248.3 ps
   * - setup TNS
     - -1.80 ns
     - -388.8 ns
     - -23.7 ns
   * - hold WNS
     - -81.7 ps
     - -188.7 ps
     - -185.5 ps (not repaired)
   * - hold TNS
     - -19.1 ns
     - -55.7 ns
     - -54.0 ns
   * - cells, SLVT share
     - 88,065 before hold repair, 1.76%
     -
     - 102,571, 2.67%
   * - design area
     - 27,246 um2, 56%
     -
     - 27,308 um2, 57%

Hold repair after the tree inserted 14,171 buffers and ended with -81.7 ps
left (RSZ-0064, unable to repair every hold check within its margin), the
worst at the SI pin of ``pipe.p2_buffer_match[1]``. The worst clock pin slew after the
tree was 86.6 ps at SS. Global route had no overflow after 13 extra iterations
(26.8% of M2 to M7 in use, M7 at 3.7%).

Global route parasitics cost far more than the placement estimate: setup went
from -144.7 to -537.7 ps before repair. The setup repair brought it back to
-248.3 ps. Hold repair at global route ran for 40 minutes on 3,592 endpoints
without finishing, since each buffer it inserts is rerouted, and run
clock-tree-2 had spent about two and a half hours in the same stage. It was
stopped, and the stage now leaves hold to the repair after the tree.

The worst setup paths are the gating checks of ``axi.write_words[*]``, whose
enable comes from ``axi_wready``. The input budget leaves 560 ps from the
clock at the source register, and the gate is clocked about 140 ps ahead of the
free registers, so 475 ps of buffering and logic to the east end miss by up to
248 ps. The worst hold paths run from ``pipe.p2_read`` and ``pipe.p3_read_line``
registers into the next stage, across the skew between gated groups.

Detailed route and GDS
======================

Detailed route at twelve threads took 1 h 41 min and peaked at 40.7 GB. It
ended with no violation: 4,215 after the second optimization pass, 111 after
the third, 11 after the fourth and none after the fifth. The stacked tag
macros gave no marker this time. Filler went in after routing (671,494
cells), and the final stage wrote the netlist, the parasitics from the kit's
extraction rules and the GDS.

Sign-off
========

``make signoff-run`` ran the whole command with eleven jobs on the final
layout, and the own checks ran beside it as the other parts of ``make
signoff``. The stages were not rebuilt from a clean checkout: each reused
the saved database of the stage before it, matched by the hash of its inputs.
Synthesis was the earlier build of the same RTL and script, and every stage
from the floorplan on was built anew for this run. The excerpts of its report are in ``runs/first-pass-reports.txt``
(worst paths by mode and corner, every check and figure, and the congestion
table), written by ``scripts/excerpts.py``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size
     - pass (98.5% of lines, 98.3% of branches; mutants 26 of 30 and 17 of 20)
   * - structure, crossings, equiv, gatesim, corners
     - pass
   * - placement, macros, grid, parasitics, power
     - pass
   * - lvs
     - pass; the kit has no LVS deck, so the command traced the GDS's metal
       and vias to the cells' pins, without device extraction
   * - drc
     - pass on the 112 of 560 windows that the command drew; 79,886 markers
       in 18 rules that stock blocks break too are not judged; the macros are
       black boxes
   * - ir
     - pass, static, 1.82% on VDD and 1.39% on VSS (at most 3%), fed at the
       M9 pin shapes as ideal supplies
   * - constrained, exceptions, sdc
     - pass
   * - antenna
     - n/a, the kit has no antenna rules
   * - routing
     - pass; signals on M2 to M7 only
   * - slack
     - setup -185.4 ps at SS (900 endpoints), -61.4 ps at TT; hold -192.4 ps
       at SS, -166.8 ps at TT, -151.9 ps at FF, the same in both modes
   * - electrical
     - 121 slew pins over 320 ps at SS, worst 457 ps at word-gate enables;
       one scan output buffer at 93.31 fF of 92.16
   * - clocks
     - 126 clock pins over 60 ps at TT, worst 344.5 ps; port skew 72.3 ps at
       SS against 56
   * - rtl
     - 4,159 of 15,229 registers and 215 macro inputs differ from the RTL
   * - record
     - error, ``runs/signoff.csv`` has no row, since the run was made
       without ``--record``
   * - frozen, rebuilt, levels, faults
     - n/a, nothing of the kind is listed for this block

The verdict was SIGNOFF FAIL, since ``signoff/pending`` was written from this
run's report after it ended. Every miss now has a row there. The power check
gave 115.9 mW, and the run took 2,784 s, most of it in the routing check.

The own checks all passed on the final netlist and layout: the scan shift
simulation through all 16 chains (358 s), the four-state simulation (no
unknown control output after reset), and the layout check (starting
utilization 51.87%, final 56.53%, SLVT 2.67% of 102,571 cells). Each failed on
its planted fault. The first scan shift run failed at once, because two
``make`` runs raced on a stage stamp; it was run again alone and passed.

Open points
===========

The ``rtl`` check disagrees with ``equiv`` and ``gatesim``, which both pass on
the same final netlist. Its misses were not analysed in this run. The first
step is to read which RTL registers it leaves unmatched (3,929, most of them
the line store entries, the port skid buffers and the response data) and
whether synthesis renamed or merged them.

The timing misses have two causes seen in the reports. The large clock gates
(``pipe.p1_gate`` to ``pipe.p3_gate``) and the word gates are clocked 140 to
250 ps ahead of their registers, which loses the gating checks and skews the
gated groups against each other, so that hold repair fills the skew with
buffers. Global route then adds about 400 ps to the worst setup path before
repair. The clock pin slew misses appeared after the repairs that followed the
tree.

The mutant run drew a different control set from run rtl-checks. Its new
survivor inverts ``from_ahead`` of way 2 in the tag check's correction word
(``rtl/lookup_pipe.sv`` line 437), so the bench has no case of a corrected tag
word forwarded from P3 for that way. The bench has since gained the case
``ecc_tag_bypass``, a tag word corrected from the array or from the write in
P3, in every way; run clean-pass records the mutant figures with it.
