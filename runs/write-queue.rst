===========
write-queue
===========

Cause
=====

Runs first-pass and clean-pass missed setup at SS on the gating checks of
``axi.write_words[*]``, and so did run tree-balance at global route (record
closure-1). Their enable was ``writeback_load``, which the AXI
master formed in the same cycle from ``axi_awready`` and ``axi_wready``. Those
inputs arrive 560 ps into the 1,120 ps period, the send decision then ran
into the victim buffer's pick, and the word gates are clocked about 140 ps
ahead of the free registers. The worst of these paths missed by 107.2 ps in
tree-balance:

::

   -107.2  axi_wready -> axi.write_words[5].gate.gate (gating check)

A second class ran from ``axi_bvalid`` through ``response_valid`` into the
victim buffer's rewrite logic and missed by 73.1 ps after placement in run
write-guide (``axi_bvalid`` to ``victims.rewrite[8]``).

Fix
===

The single AW and W output register of ``rtl/axi_master.sv`` became a write
queue of two entries (AWID, line address and 224 data bits each) with a load
pointer and separate AW and W read pointers. A send is taken while the entry
under the load pointer is free, which depends on registers only. The valids
are the pending bits of the entries under the read pointers, and each entry's
seven word gates are enabled by the send and the load pointer. The write
response is registered before the victim buffer sees it. The latency from a
send to ``axi_awvalid`` and ``axi_wvalid`` is one cycle, as before, and one
write-back leaves per cycle while both ready inputs are high. The
specification's section AXI write channel gives the argument for the
registered response against the victim buffer's rules.

Cell count (run write-queue-count)
==================================

Yosys with ``read_slang`` and ``synth -flatten`` on the whole design, the
cells and macros read from their Liberty files as black boxes, one thread.
The counts are generic cells, not mapped ones, so they compare with each
other and not with the synthesis counts of the table of runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - clock gates
   * - before (main, run first-pass RTL)
     - 79,263
     - 15,292
     - 232
   * - with the write queue
     - 79,625
     - 15,567
     - 239

The queue adds 362 cells, of which 275 are flip-flops. They are the second
entry's 224 data bits and 39 address and ID bits (AWID bit 4 is constant), the
seven response bits, and the queue's three pointers and four pending bits,
less the two valid registers.

RTL checks (run rtl-checks-4)
=============================

``signoff run signoff/ctx_cache.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/rtl``

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 376 s
         note: all: set aside by rule, without proof, and redrawn: 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 0 (all): rtl/miss_table.sv:218: arbiter.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of misses.pool_port
   figures: bench_hit_latency_cycles=5 bench_access_rate_per_kcycle=1000 bench_packet_rate_per_kcycle=363

.. list-table::
   :header-rows: 1

   * - figure
     - rtl-checks-3
     - rtl-checks-4
   * - hit latency (cycles)
     - 5
     - 5
   * - accesses per 1,000 cycles
     - 1,000
     - 1,000
   * - packets per 1,000 cycles
     - 363
     - 363
   * - lines covered
     - 98.65%, 1,168 of 1,184
     - 98.67%, 1,189 of 1,205
   * - branches covered
     - 98.55%, 475 of 482
     - 98.58%, 486 of 493
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20

Every line and branch of ``rtl/axi_master.sv`` is covered. One mutant of the
draw sits in the write queue (a bit of the second entry's line address stuck
at 1) and was caught by run ``resets_apb``. The survivor is the one of
rtl-checks-3.

Run ``axi_errors`` now begins with the write channel. Each channel in turn is
held while twelve dirty contexts are written back, four before the hold and
eight during it. The free channel takes exactly two beats ahead, the
responses to the first four arrive while the queue is full, and after the
release the held channel takes all eight queued write-backs on consecutive
cycles. Its random part adds stalls of 16 to 96 cycles on either channel.

::

   write address held: 4 responses while the queue was full, then AW 8 and W 6 in a row
   write data held: 4 responses while the queue was full, then AW 6 and W 8 in a row
   write pairs: 107 address first, 91 data first, 162 together

The AXI host model of the bench now pairs every W beat with its AW in order
and checks that the data is a value that the context has taken since the
start of the run, never older than its last write-back, that neither channel
runs more than two beats ahead, and that no beat is left unpaired after a
flush. WRITEBACK_COUNT is compared with the accepted write addresses after
each held channel and after the random part.

Each new check fails once on a planted fault (``tests/cases/bench_faults.py``,
25 of 25 passed, the twelve earlier faults and the five clean runs included):

::

   PASS write_queue_depth: BENCH FAIL 2 write data beats ahead of their address (cycle 967)
   PASS write_pairing: BENCH FAIL W data of AWID 0 is no value that id 00283c has taken (cycle 952)
   PASS write_order: BENCH FAIL write-back of id 000104 older than its last one (cycle 4789)
   PASS full_response: BENCH FAIL no write response while the write queue was full (cycle 1059)
   PASS address_streak: BENCH FAIL write-backs not back to back after the release, AW 1 W 6 in a row (cycle 1177)
   PASS unpaired_beats: BENCH FAIL flush ended with 0 write addresses and 0 data beats unpaired (cycle 24311)
   PASS pair_orders: BENCH FAIL write pairs: 107 address first, 91 data first, 162 together (cycle 10302)

The same bench on the RTL before the queue fails run ``axi_errors`` at the
first held channel and passes ``review`` and ``workload`` (5, 1,000 and 363):

::

   BENCH FAIL 1 beats went ahead of a held write address channel (cycle 1059)

``make unit`` passed (unit benches pass), and ``make four-state`` passed with
7,368 samples and no unknown control output after reset, over 6 requests,
2 AXI reads and 1 write.

Not run
=======

The flow has not been run on this RTL, so the setup slack of the changed
paths, the port skew of the new port registers and the equivalence of the
new netlist are not measured yet. The rows of signoff/pending for setup and
port skew keep the figures of runs first-pass and clean-pass.
