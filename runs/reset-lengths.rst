=============
reset-lengths
=============

``tests/unit/reset_lengths``: the unit testbench of the APB crossing
(``tests/unit/apb_crossing_tb.sv``) with the core reset pulsed alone
(``+core_only``) at a fixed length (``+rst_low_ps``, ``+exact_length``),
6,000 transfers and about 1,300 to 1,600 core resets a run, three seeds per
length, in Verilator.

The specification derives 11.1 ns as the shortest core reset that clears the
crossing in simulation (one period of each clock). The runs agree with it.

::

   core reset 9000 ps, seed 1: BENCH FAIL, first: FAIL reg_request longer than one cycle at 26034107
   core reset 9000 ps, seed 3: BENCH FAIL, first: FAIL transfer 47 executed twice at 2657603
   core reset 11100 ps, seed 1: BENCH PASS

.. list-table::
   :header-rows: 1

   * - core reset
     - seeds passed
     - first failure
   * - 3.0 ns
     - 0 of 3
     - a transfer executed twice
   * - 6.0 ns
     - 0 of 3
     - a transfer executed twice
   * - 9.0 ns
     - 0 of 3
     - a register request longer than one cycle, or a transfer executed twice
   * - 11.1 ns
     - 3 of 3
     -
   * - 12.0, 15.0, 22.5 and 40.0 ns
     - 3 of 3 each
     -

Only the core reset was swept. The APB reset alone and both resets together
run at their stated minimum in ``make unit`` and in the top-level testbench.
