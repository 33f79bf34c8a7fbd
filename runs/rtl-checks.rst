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
