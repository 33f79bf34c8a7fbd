================
write-queue-tree
================

The RTL with the AXI write queue and the registered write response (record
write-queue) was taken through the flow of commit b953d6e, the same flow as
run tree-split, up to the clock tree and its repairs, at three threads. Its
global route was stopped to leave memory to a detailed route beside it, so
the comparison below ends at the tree. Timing is func at SS with the flow's
parasitics, as in the table of runs.

.. list-table::
   :header-rows: 1

   * - figure
     - tree-split (no queue)
     - write-queue-tree
   * - cells after synthesis
     - 81,498
     - 83,695
   * - setup after placement, worst / TNS
     - -25.1 ps / -1.36 ns
     - -36.2 ps / -0.21 ns
   * - clock gates after cloning
     - 325
     - 370
   * - register arrivals after the tree, p5 / p95 / max
     - 380.1 / 444.5 / 466.2 ps
     - 364.3 / 424.4 / 490.3 ps
   * - worst clock pin slew
     - 58.7 ps
     - 58.0 ps
   * - hold buffers of the tree's repair
     - 9,069
     - 8,133
   * - setup after the tree's repair, worst / TNS
     - -123.5 ps / -7.69 ns
     - -40.5 ps / -0.21 ns
   * - hold after the tree's repair, worst / TNS
     - -25.9 ps / -0.26 ns
     - +5.5 ps / 0

The setup paths from ``axi_wready`` and ``axi_bvalid`` into gate enables and
the victim buffer's pick are gone, and with them most of the setup TNS after
the tree. The worst setup paths after the tree's repair were:

::

   tree-split        -123.5  axi_wready -> axi.write_words[5].gate.gate (gating check)
   write-queue-tree   -40.5  pipe.p2_read[56]_reg -> pipe.p3_line_load_reg

The figures come from ``reports/cts_timing.txt``, ``reports/cts_arrivals.txt``
and the stage log of each run.

Not run: global route, detailed route and sign-off on the queue. Equivalence,
gate-level simulation and the port skew of the new port registers wait for
a full pass.
