==========
rtl-checks
==========

``make rtl-checks`` (``signoff run signoff/ctx_cache.toml --only
lock,design,bench,mutants``, four cores) on the RTL of timing-round-2 at
DEPTH 12.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 130 s
   FAIL  mutants      0 of 2 items passed, 484 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         fail control: 60 % (at least 70), 12 of 20 caught
   figures: bench_hit_latency_cycles=5 bench_access_rate_per_kcycle=1000 bench_packet_rate_per_kcycle=363

All twelve bench runs pass. The workload run measured a hit latency of 5
cycles, 1,000 accepted accesses per 1,000 cycles with all-hit lookups on both
ports, and 363 lookup-and-update pairs per 1,000 cycles with one packet in
eight missing at a 200-cycle host round trip.

The mutant bars are missed by one and two mutants. The thirteen survivors sit
in the reset of the waiting pool's port bits, two SEC-DED syndrome compares,
the reserved-miss count, the APB side's view of the core reset, the line
store's load match and reset, the READY replay of a tag-error cancel, the reset
of ERRINJ, the port-1 update forwarding compare, the forced error of a failed
fill's replay, the victim buffer's clean-empty test and the poison bit's
allocation. They were listed in signoff/pending until the bench had tests for them.

rtl-checks-2
============

The same command on a clean clone after the bench gained cases for the
survivors and for the model counterexamples MC-1 and MC-2:

::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 336 s
         all: 86.667 % (at least 85), 26 of 30 caught
         control: 90 % (at least 70), 18 of 20 caught
   figures: bench_hit_latency_cycles=5 bench_access_rate_per_kcycle=1000 bench_packet_rate_per_kcycle=363

Six mutants still survive and are weaknesses of the bench, not proved
equivalent: the reset of the waiting pool's port bits (always rewritten before
it is read), the syndrome compare of codeword 2 at bit 3 (reachable only by a
two-bit error in a column pair that ERRINJ's adjacent flips do not reach), the
reserved-miss count (which only slows picks when the miss table is nearly
full, where the specification states no latency), the second stage of the APB
side's copy of the core reset (one pclk later), the line store's load match
(which only changes which entry is replaced) and its reset under scan_mode.

An earlier mutant run stalled every bench run on the design as Yosys reads it:
two tag-word writes with a variable slice came out as a shift with a negative
offset that Verilator evaluates wrongly. They are written as loops over
constant slices now (commit "Second round of RTL timing fixes").

rtl-checks-3
============

``signoff run signoff/ctx_cache.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/rtl`` on the frozen RTL, after the bench gained the
cases below and the pipeline model its new cancel rule (run model-runs).

::

   PASS  bench        16 of 16 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 416 s
         all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
         note: survivor 0 (all): rtl/miss_table.sv:218: arbiter.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of misses.pool_port
   figures: bench_hit_latency_cycles=5 bench_access_rate_per_kcycle=1000 bench_packet_rate_per_kcycle=363

.. list-table::
   :header-rows: 1

   * - figure
     - rtl-checks-2
     - rtl-checks-3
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
     - 98.48% (run clean-pass)
     - 98.65%, 1,168 of 1,184
   * - branches covered
     - 98.34% (run clean-pass)
     - 98.55%, 475 of 482
   * - mutants, all
     - 26 of 30
     - 29 of 30
   * - mutants, control
     - 18 of 20
     - 20 of 20

The draw is the same as in rtl-checks-2, since the RTL did not change. No
figure of ``runs/signoff.csv`` moved.

Mutants now caught
------------------

* Codeword 2's syndrome compare at bit 3 (mutant 1, caught by run ``ecc``).
  The mutated compare is the one of data column 22 (0x46), which then also
  matches syndrome 0x4E. That is the syndrome of a double-bit error, which the
  mutant turns into a correction and a HIT. No adjacent pair of ERRINJ gives
  0x4E, so the case ``ecc_data_pairs`` writes eight two-bit errors straight
  into the stored words through the data macro model, two in each codeword,
  all with syndromes one bit away from a data column, and expects ERROR, the
  UNCORRECTED_COUNT of the reference model and an ERRLOG entry.
* The reserved-miss count (mutant 2, caught by run ``tables``). With the bit
  stuck at 1, a fill or replay in P1 holds one miss-table entry. The case
  ``tables_last_entry`` holds 15 misses, lets the host return one read beat at
  a planned cycle, and offers a hit one cycle before, with, and one and two
  cycles after the fill's pick. It expects hit latencies of 5, 6, 5 and 5,
  and the mutant stops it at the second.
* The second stage of the APB side's copy of the core reset (mutant 6,
  caught by run ``reset_sweep``). Without its reset, the pclk side sees the
  core reset one pclk edge late, and a transfer whose setup phase meets that
  edge ends with PSLVERR one pclk cycle later than "at once". The sweep now
  checks that every PSLVERR completes within two pclk edges of the later of
  the reset and the edge before the setup phase. The sweep itself had not
  swept: it waited for ``apb.setup_cycle`` to pass before the new transfer had
  set it, so every trial asserted the reset at about the same point before the
  setup phase. It and the two flush-race trials built the same way now wait
  for the transfer's own setup phase.
* The line store's load match (mutant 94, entry 6) and the reset of entry 2
  (mutant 98), both caught by run ``review``. The case
  ``review_line_store_reload`` loads eight lines, drops them with WBINV,
  loads them again, and then sends updates of all eight, one a cycle, each in
  a cycle in which the access in P3 writes. Each must be accepted at its
  planned cycle and answered at latency 5, which holds only if the store gives
  every line. It runs three times with the replacement order one to three
  entries further on, so the lost entry of mutant 94 falls on an updated line
  in at least one trial.

Survivor
--------

Mutant 0 loses the reset of ``pool_port`` (the port bit of a waiting-pool
entry). It changes no output, which was shown from the RTL:

* ``rtl/miss_table.sv`` line 262 writes ``pool_port[slot]`` only with an
  enqueue, and line 164 reads it only as ``replay_port = pool_port[pointer]``.
  The mutant can only add writes while ``rst_n`` is low.
* ``replay_port`` reaches the outputs only through ``pick_port`` when a replay
  is picked (``rtl/access_arbiter.sv`` line 295), and a replay needs
  ``replay_valid = current_valid & pointer_valid`` (line 161).
* After reset ``list_empty`` is all ones (line 219), so an entry is chosen
  (line 209) only after an enqueue. ``pointer`` is loaded from ``head``
  (lines 196, 211), from the enqueued ``slot`` (line 202) or from ``pool_next``
  (line 205), and ``head`` (line 235) and ``pool_next`` (line 265) are written
  with the same ``slot`` in the cycle of the enqueue that writes
  ``pool_port[slot]``. Every slot that a replay reads was therefore written
  after the reset, over anything the mutant wrote during it.

The sign-off proof of about one minute did not decide it, so it stays listed
as a survivor.

The first failures of the caught mutants, from ``mutants/runs``:

::

   1:  BENCH FAIL status 0 where ERROR is due, port 1 op 0 id 0001e8 (cycle 67874)
   2:  BENCH FAIL latency 7 where 6 is due, port 0 op 0 id 0009c8 (cycle 1459)
   6:  BENCH FAIL PSLVERR 28.2 ns after the core reset (offset 0) (cycle 500)
   94: BENCH FAIL latency 8 where 5 is due, port 0 op 1 id 001ef6 (cycle 14478)
   98: BENCH FAIL port 0 request to 001ef4 accepted at cycle 14471, planned for 14468 (cycle 14471)

Bench checks and their faults
-----------------------------

``tests/cases/bench_faults.py`` plants one fault per check in a copy of the
bench, selected by ``+bench_fault``, builds it once and expects each run to
fail with the words named. It also runs the four affected tests without a
fault.

::

   PASS tag_rule: BENCH FAIL register 01c reads 00000002, 00000001 expected (cycle 64597)
   PASS accept_cycle: BENCH FAIL port 0 request to 0001b7 accepted at cycle 64414, planned for 64414 (cycle 64414)
   PASS beat_cycle: BENCH FAIL read beat taken at cycle 1381, planned for 1382 (cycle 1383)
   PASS no_flips: BENCH FAIL status 0 where ERROR is due, port 1 op 0 id 0001e6 (cycle 67492)
   PASS store_pushed: BENCH FAIL port 0 request to 001ef3 accepted at cycle 14498, planned for 14495 (cycle 14498)
   PASS tag_uncorrected: BENCH FAIL register 020 reads 00000000, 00000008 expected (cycle 66954)
   PASS data_counts: BENCH FAIL register 020 reads 00000010, 00000008 expected (cycle 68544)
   PASS error_log: BENCH FAIL ERRLOG reads 810001e6, kind 2 id 0001e6 expected (cycle 67544)
   PASS data_corrected: BENCH FAIL register 01c reads 00000000, 00000001 expected (cycle 68597)
   PASS poison_count: BENCH FAIL register 024 reads 00000000, 00000001 expected (cycle 68651)
   PASS miss_used: BENCH FAIL register 004 reads 000f0000, 000e0000 expected (cycle 1374)
   PASS at_once: BENCH FAIL PSLVERR 18.2 ns after the core reset (offset 0) (cycle 500)
   16 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - fault that made it fail
   * - CORRECTED_COUNT after each two-bit tag error under a clean bypassed
       word (``ecc_tag_bypass``, reference model ``tag_check``)
     - tag_rule: the model judges the raw word instead of the bypassed one
   * - acceptance at the planned cycle (port agent, ``on_time``)
     - accept_cycle: the compare is shifted by one cycle (the message then
       prints the unshifted plan)
   * - the read beat taken at its planned cycle (``tables_last_entry``)
     - beat_cycle: the plan is one cycle late
   * - UNCORRECTED_COUNT after the two-bit tag errors (``ecc_tag_bypass``)
     - tag_uncorrected: the model counts one more
   * - ERROR for two-bit data errors (``ecc_data_pairs``)
     - no_flips: the flips are not written into the macros; also mutant 1
   * - UNCORRECTED_COUNT, CORRECTED_COUNT, POISON_COUNT and ERRLOG after the
       two-bit data errors (``ecc_data_pairs``)
     - data_counts: the model leaves out the WBINV; data_corrected,
       poison_count and error_log: a wrong expected value
   * - STATUS.MISS_USED at 15 before each trial (``tables_last_entry``)
     - miss_used: 14 expected
   * - latency 5 for the reloaded lines (``review_line_store_reload``)
     - store_pushed: eight other lines push them out before the updates;
       also mutants 94 and 98
   * - hit latencies 5, 6, 5, 5 beside the fill (``tables_last_entry``)
     - mutant 2
   * - PSLVERR at once (``reset_sweep``)
     - at_once: the bound is cut to one pclk cycle; also mutant 6, and a copy
       of the RTL in which that second stage has no reset gave
       ``PSLVERR 28.2 ns after the core reset (offset 0)``

Not checked
-----------

The data macro model now takes flips from the bench through a package. The
macros are found by instance name (``].low.``, ``].high.``). Run gatesim-3
ran the sign-off's ``bench`` and ``gatesim`` checks alone with this bench on
the final netlist of run clean-pass (the same RTL), from a scratch
configuration: bench passed 16 of 16 items in 120 s and gatesim 24 of 24 in
623 s, with hit latency 5, 1,000 accesses and 363 packets per 1,000 cycles.
The final netlist of the next pass has not been run. Coverage still misses the walk
restart after a cancelled flush step (``rtl/flush_engine.sv`` lines 60 to 65),
which no bench case reaches.
