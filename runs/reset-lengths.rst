=============
reset-lengths
=============

``tests/unit/reset_lengths``: the unit testbench of the APB crossing
(``tests/unit/apb_crossing_tb.sv``) with the core reset pulsed alone
(``+core_only``) at a fixed length (``+rst_low_ps``, ``+exact_length``),
6,000 transfers and about 1,300 to 1,750 core resets a run, three seeds per
length, in Verilator.

The specification derives 21.1 ns as the shortest core reset that clears the
crossing in simulation (two pclk periods and one clk period, because the pclk
side registers the core's reset before it clears its request toggle). The
runs agree with it.

::

   core reset 18000 ps, seed 1: BENCH FAIL, first: FAIL transfer 9 executed twice at 502667
   core reset 18000 ps, seed 2: BENCH FAIL, first: FAIL transfer 40 executed twice at 2259982
   core reset 21100 ps, seed 1: BENCH PASS

.. list-table::
   :header-rows: 1

   * - core reset
     - seeds passed
     - first failure
   * - 3.0, 6.0 and 9.0 ns
     - 0 of 3 each
     - a transfer executed twice
   * - 11.1 ns
     - 0 of 3
     - a register request longer than one cycle, or a transfer executed twice
   * - 12.0, 15.0 and 18.0 ns
     - 0 of 3 each
     - a transfer executed twice
   * - 21.1 ns
     - 3 of 3
     -
   * - 22.5, 32.2 and 40.0 ns
     - 3 of 3 each
     -

Only the core reset was swept. The APB reset alone and both resets together
run at their stated minimum in ``make unit`` and in the top-level testbench.
