=============================
ctx_cache integration notes
=============================

ctx_cache is delivered as a hard block for one slice of the DPU. The chip
carries two identical slices, one for each 200 Gb/s port. The block sits in the
strip between the pipeline cluster, which abuts its north edge, and the NoC
bridge, which lies across a channel from its south edge.

Hand-off views
==============

The views are built by make from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the routed and filled layout of ``ctx_cache``, streamed with the
       platform's layer map. The SRAM macros are kit cells and appear as
       instances.
   * - LEF
     - the abstract of the top: outline, signal pins on their edges, supply
       pins on M9 and obstructions
   * - Liberty
     - timing models of the top in the func mode, one for each corner
   * - netlist
     - the final scan-inserted netlist, with scan chains stitched
   * - SPEF
     - extracted parasitics of the final layout, one file for each corner
   * - SDC
     - one set of constraints for each mode, ``func`` and ``shift``

Clocks and resets
=================

``clk`` must be provided at 893 MHz (1.120 ns) to the pin at the centre of the
north edge, and ``pclk`` at 100 MHz on the west edge. The two are asynchronous
to each other. In the shift mode both run at 100 MHz. The block's timing
assumes 34 ps of setup uncertainty on clk and 300 ps on pclk.

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously.
Each must stay low for at least 40 ns (4 pclk cycles), and both clocks must
run during a reset, because the flip-flops behind the synchronizers have
synchronous resets. A request offered at an edge at which ``rst_n`` is low is
dropped without a response. In the shift mode
``scan_mode`` bypasses the synchronizers and the tester drives the resets.

``rst_n`` is also the reset of the AXI4 master. The NoC bridge's AXI port that
faces the block must be reset with ``rst_n``, in the clk domain, so that no
transaction outlives a core reset on either side. ``presetn`` resets only the
pclk side of the APB slave and may come from the reset of the APB fabric. An
APB transfer cut off by ``presetn`` gets no response, so the APB fabric must
not wait for one.

Flush before reset
==================

A core reset discards every context, dirty ones included. Before asserting
``rst_n``, software writes CTRL with ENABLE 0 and FLUSH 1 and polls until
CTRL.FLUSH reads 0. Requests accepted before the write are executed and their
updates written back by the flush. After the flush, STATUS.BUFFER_USED gives
the number of poisoned entries left, whose contexts are lost, and ERRLOG names
the first of them.

Ports and pins
==============

The request and response ports are on the north edge, with their data pins
interleaved bit by bit over the centre (``req0_data[i]``, ``req1_data[i]``,
``rsp0_data[i]``, ``rsp1_data[i]``), so the pipeline cluster's pins should
follow the same order. The AXI read channels leave the south edge west of the
macro row and the write channels east of it. The APB pins are on the west
edge and the scan pins on the east edge. The block's port budgets are 450 ps
outside on the request and response ports, 560 ps on AXI and 4.0 ns on APB,
with BUFx4_ASAP7_75t_L drivers and 5 fF loads (10 fF on AXI).

The op, ID, status and data of both response ports are driven by one
register, and only the valids are separate. The pipeline cluster must take
each port's fields only while that port's valid is high.

The APB slave starts a transfer at the setup phase and does not use
``apb_penable`` or ``apb_pprot``. Addresses must be word-aligned, and a
write must have all four strobes set. Other accesses complete with
``apb_pslverr``.

Scan
====

The block has 16 scan chains, 15 in clk on ``scan_in[14:0]`` and
``scan_out[14:0]`` and one in pclk on index 15. ``scan_en`` is also the test
enable of the clock gates and ``scan_mode`` bypasses the reset synchronizers.
Both are 0 in functional operation, and ``scan_out`` then reads 0. The scan
ports allow 3.0 ns of outside delay each way at 100 MHz. The reset
synchronizer flip-flops are not scanned.

Power
=====

The supply pins are the M9 straps of the block's mesh, and the chip grid must
connect to them. Signals use M1 to M7 only, so M8 and M9 above the block carry
power alone. The block is planned at about 150 mW, of which about 85 mW is the
twelve macros at full rate. Its static drop limit of 3% per rail counts from
its M9 pins. The chip grid's own drop to those pins adds to it and must be
budgeted at the chip level.

Estimates
=========

The SRAM macros are the kit's fakeram abstracts, with a typical-only Liberty.
Their timing, their clock power and the assumed 6 mW and 2 mW per macro are
therefore estimates, and so are the block's power, its IR drop and the timing
of paths that start or end at a macro. The die outline is derived from the cell
area counted at synthesis, and figures given before that count are the plan's
estimates.
