============
clock-tree-1
============

The first clock tree, built by ``flow/stages/cts.tcl`` on the placed database
of placement-repair. Its tree was read at SS with placement parasitics (clock
wires estimated on M5) before any repair, and the run was stopped there. Two
faults came out of it, one in the flow and one in the RTL.

Macro clock pins
================

The macros' clock pins are taken off the clock net before the tree is built
and joined to the nearest leaf of the register tree afterwards. The first
version looked for leaves by the names that the tree builder gives its
buffers. The builder had split ``clk`` into a tree for the clock gates and
one for the free registers (``clk_regs``), so the only leaf found was one of
the clock-gate tree. All twelve macros were hung on it, 350 fF in all:

::

   14  353.9  190.0   93.2  197.9 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)
    1    1.4   78.0 1028.5 1226.3 ^ victims.entries[8].gate.gate/GCLK (ICGx1_ASAP7_75t_L)
               19.2    0.6 1492.1 ^ victims.entries[8].id[14]_reg/CLK (SDFHx1_ASAP7_75t_L)

The search now follows buffers up to the port or clock gate that starts the
tree, and takes only leaves that drive flip-flops. Each macro then joined a
register leaf 3 to 38 um away (``reports/cts_macros.txt``).

Clock gates
===========

With the macros on the register tree, clock pins at SS arrived between 368
and 513 ps (mean 452 ps over 15,304 pins). The clock gates, however, arrived
at 161 to 332 ps. Each gate drove 224 to 646 flip-flops, which the builder
buffered in three to six levels below the gate, so the gate is clocked well
ahead of the registers that launch its enable. The gating check lost that
difference, and 29 of the 46 gates failed it:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate clock (ps)
     - enable slack (ps)
   * - ``misses.data_slots[11]``
     - 224
     - 264.9
     - -294.5
   * - ``axi.write_gate``
     - 224
     - 332.3
     - -206.4
   * - ``victims.entries[9]``
     - 248
     - 161.4
     - -179.1
   * - ``pipe.p1_gate``
     - 281
     - 264.7
     - -96.2

The miss-table data slots, the victim-buffer entries and the AXI write data
now have one clock gate per 32-bit word (and one for each entry's ID), which
takes the block from 46 to 232 gates. The function is unchanged and the bench
passes all twelve runs. On the re-placed design (run clock-tree-2) the split
gates are clocked at about 400 ps and the worst gating check before repair is
-134 ps, at ``pipe.p1_gate``, which was not split.

Not judged
==========

Setup and hold repair, routing and hold at FF were not run on this tree.
