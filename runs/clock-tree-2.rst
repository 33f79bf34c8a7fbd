============
clock-tree-2
============

The clock tree of the frozen netlist (one clock gate per word, 232 gates),
built by ``make cts`` on the database of the re-placed design. The tree
builder again split ``clk`` into a tree for the clock gates and one for the
3,563 free registers, and inserted 77 delay buffers to balance them. Each
macro got a buffer of its own beside its clock pin, fed from the parent of the
nearest register leaf. Figures are at SS with placement parasitics, from
``reports/cts_tree.txt``, ``reports/cts_timing.txt`` and the stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register clock pins
     - 15,304, arriving at 420 to 585 ps (mean 494 ps)
   * - clock gates, clock pin
     - about 400 ps for the split gates, 196 ps for ``pipe.p3_gate``
   * - worst clock pin slew, SS and FF
     - 70.4 ps; at TT, 14 pins over 60 ps, worst 67.6 ps
   * - setup WNS / TNS after repair
     - -126.5 ps / -1,523 ps, worst at ``axi.write_words[2]`` enable
   * - hold WNS / TNS after repair
     - -110.5 ps / -25,206 ps, 13,917 hold buffers
   * - SLVT share
     - 2.23% of 88,413 cells

The setup misses are gating checks whose enables come from the AXI handshake
inputs (``axi_awready``, ``axi_wready``) and from the arbiter (``pipe.p1_gate``).
The hold misses are between the P3 registers and the miss-table data slots,
whose gates sit behind twelve of the delay buffers: the data slots are clocked
up to 190 ps after ``pipe.p3_*``, more than the repair could fill.

Fault in the stage
==================

The step that moves registers off branch nets onto the nearest leaf took every
input pin of a flip-flop on a buffer-driven net, not only its clock pin. It
moved 21,798 pins in all. Each move kept the logic, since the new net carries
the same signal through a buffer, but it piled the scan enables of whole
groups onto single buffers: ``reports/cts_timing.txt`` shows 2.44 ns of slew
at ``SE`` pins. The scan enables are under case analysis, which the stage's
repair leaves alone, so the global-route stage of this run repairs the design
with the case analysis lifted. The step now takes clock pins only, and the next
build of the clock tree is expected to differ from this one.

Global route
============

The same database went on through ``make grt`` (the stage's repairs on global
route parasitics, then an incremental route). There was no overflow after the
extra iterations (M6 27.8%, M7 4.8% in use).

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair and reroute
   * - setup WNS, func at SS
     - -301.6 ps
     - -168.6 ps (TNS -47.9 ns)
   * - hold WNS
     - -122.1 ps
     - -49.5 ps (TNS -1.78 ns)
   * - cells, SLVT share
     - 
     - 112,123, 2.65%

Hold repair in both stages ran with the scan enables free. The hold repair of
run first-pass held ``scan_en`` at 0 and still inserted 14,171 buffers, so the
free enables were not what cost the buffers here. Detailed routing of this database was started
and stopped unfinished; no GDS or sign-off run exists for it.
