==================
write-queue-review
==================

These runs check the AXI write queue and the registered write response of
record write-queue against the victim buffer's rules and the input budget of
the write channels. The flow was not run.

Input cones
===========

Yosys read the RTL with ``read_slang`` (``DEPTH`` = 12, macros and ICG cells
as black boxes), then ran ``proc``, ``flatten``, ``memory_map`` and
``opt -fast``. From each input port, the cone was followed through
combinational cells to the first register, latch, macro or clock gate. The
same steps were run on the RTL before the queue (commit b953d6e).

.. list-table::
   :header-rows: 1

   * - input
     - before the queue
     - with the queue
   * - ``axi_awready``
     - 2,344 cells, 7 clock gate enables
     - ``axi.address_pending``, ``axi.address_slot``,
       ``registers.count_pending``
   * - ``axi_wready``
     - 2,342 cells, 7 clock gate enables
     - ``axi.data_pending``, ``axi.data_slot``
   * - ``axi_bvalid``
     - 1,971 cells
     - ``axi.response_valid``
   * - ``axi_bid``
     - 2,099 cells
     - ``axi.response_index``
   * - ``axi_bresp``
     - 10 cells
     - ``axi.response_error``

With the queue, every end point is a register's data or enable input (the
enable becomes a multiplexer ahead of D, since the library has no enable
flip-flop), and no output port is in any of these cones. The flip-flop bits
of this elaboration went from 15,318 to 15,589 and the clock gates from 232
to 239. The cell counts are of generic cells before technology mapping.

Merge at the queue load
=======================

A merge into a victim-buffer entry at the edge at which the entry is loaded
into the write queue must mark the entry for another write-back. The bench
had no case at that edge. With the term ``load_target`` taken out of
``rewrite_next`` in a scratch copy of ``rtl/victim_buffer.sv``, the bench of
record write-queue passed all twelve runs:

::

   PASS  bench        16 of 16 items passed, 82 s

Run ``review`` now holds W while two write-backs fill the queue, lets a
third wait in the buffer, plans the first W handshake, and sends an update
of the third at offsets -8 to +4 from it. On the RTL of this branch:

::

   queue load sweep: 5 updates went with the write, 8 wrote again
   PASS  bench        16 of 16 items passed, 110 s
   figures: bench_hit_latency_cycles=5 bench_access_rate_per_kcycle=1000 bench_packet_rate_per_kcycle=363

On the scratch copy the update at offset -3 is lost:

::

   FAIL  bench        15 of 16 items passed, 107 s
         fail run/test=review: BENCH FAIL 1 contexts not written back by the flush (cycle 8338), after: host memory stale for id 000739

``tests/cases/bench_faults.py`` gained two planted faults for the new case's
own checks (the sweep must cross the load, and no write address of the
waiting context is accepted while the queue is full). Run with two compile
jobs, it gave 27 passed, 0 failed.

Not run
=======

Coverage, mutants and gate-level simulation were not rerun after the new
case. Setup and hold of the write channels, the output paths through the
queue's read-pointer multiplexers and the port skew of the new port
registers wait for the next run of the flow.
