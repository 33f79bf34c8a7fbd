================
function-repairs
================

Nine faults of function were found in the RTL of release 1.1 (commit 54afe04)
under legal input. Each was mended at its cause, and each has a case in the
top-level testbench, or for the reset assertion a structural check in
``make unit``, that fails on the RTL before its mend and passes after it. The
runs below are ``signoff run signoff/ctx_cache.toml --only design,bench`` on
scratch copies with the RTL before the mend and on the mended branch. The
flow was not run in these runs.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - case and result before the mend
   * - A flush step wrote back another context's line
     - Tag clears and flush steps took part in the P0 victim-buffer and
       miss-table ID compares with the candidate {16'd0, set}, so a buffered
       context of tag 0 matched and the step took its line from that entry.
       Only fills, replays and port accesses take part now.
     - ``flush_beside_buffered`` (+test=flush): ``BENCH FAIL W data of AWID
       1 is no value that id e6099e has taken``. ``review_clear_beside_fill``
       (+test=review): a tag clear pinned the entries of tag 0 and an update
       after the fill was answered MISS.
   * - Reserved op held a miss entry open
     - Op-3 port accesses took part in the P0 compares and pinned miss and
       buffer entries. They are left out.
     - ``review_reserved_stream`` (+test=review): ``BENCH FAIL status 1
       where 0 is due, port 0 op 1 id 0c3078``
   * - A flush step skipped the good ways of a set with one uncorrectable tag
     - P2 used the set-wide uncorrectable flag. A step now acts on its own
       way's tag word (row PC-7 of the ctx_cache design review).
     - ``ecc_flush_tag_double`` (+test=ecc): ``BENCH FAIL flush wrote back
       000278 of way 1 0 times beside a bad tag in way 0``
   * - Updates without an array read were answered HIT in a set with an
       uncorrectable tag
     - Only accesses that read the array judged tag words. An update from
       the line store or from an access in flight now judges the bypassed tag
       words of the other ways of its set (row PC-7).
     - ``ecc_tag_double_no_read`` (+test=ecc): ``BENCH FAIL status 0 where 2
       is due, port 0 op 1 id 000382``
   * - An ERROR for a new tag error passed an older request of the same port
       and ID
     - The second ID compare of P3 was applied only to a WBINV that found
       nothing. An access answered ERROR for a bad tag takes it too and joins
       a miss allocated just ahead of it (row PC-7).
     - ``ecc_tag_double_order`` (+test=ecc): ``BENCH FAIL response out of
       order for its id, port 0 op 0 id 0007ab, oldest op 1``
   * - ``DEPTH`` poisoned entries hung every miss and every flush
     - Every fill, WBINV and flush step reserves an entry, and poisoned
       entries stayed until POISON_RELEASE. The buffer keeps at most
       ``DEPTH`` - 4 of them (row PC-4).
     - ``tables_poisoned_full`` (+test=tables): ``BENCH FAIL lookup of an
       absent context not answered 71 cycles after its read, 12 poisoned
       victims``
   * - Contexts active in the victim buffer held it for good
     - An entry merged after its write data left was written back again and
       again while the context stayed active. Such an entry now goes back to
       the array once its write response is in (row PC-5).
     - ``tables_active_contexts`` (+test=tables): ``BENCH FAIL lookup of an
       absent context not answered 261 cycles after its read, 12 active
       contexts``. The queue-load sweep of +test=review, which checked the
       old rule, now expects one write-back a context: ``BENCH FAIL 2
       write-backs of one context around its queue load`` before the mend.
   * - A busy context stayed behind its miss entry
     - Every port access that matched the entry joined its list, also after
       the fill, so the list never emptied. An entry is drained once every
       waiting request has been picked for replay (row PC-6).
     - ``review_busy_miss``, ``review_busy_fresh``, ``review_busy_tag_error``,
       ``review_busy_read_error`` and ``review_join_order`` (+test=review):
       ``BENCH FAIL busy miss: 476 answers other than HIT in a window of the
       busy flow`` (239 packets per 1,000 cycles), ``BENCH FAIL busy fresh:
       003cb7 not answered 80 cycles after its read``
   * - An asynchronous presetn could send a mixed APB transfer
     - The request toggle and the 49 hold bits took their enable from the
       reset synchronizer's output, which asserts at once. The APB slave now
       takes both resets from pclk registers, and the clk tables' hold
       enables no longer come from the core reset.
     - ``tests/unit/reset_assertion.py`` (``make unit``): ``FAIL presetn: 50
       flip-flops`` and 1,254 flip-flops under ``rst_n``

Review of the repairs
=====================

A separate review of the changed plan found eight more faults (rows PC-8 to
PC-15 of the ctx_cache design review). The six of the victim buffer and its
returns are in record buffer-review. The two of the tag-error handling were
mended at their cause, with a case in +test=ecc each:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - case and result before the mend
   * - A flush left a correctable dirty line beside an uncorrectable tag
     - The step judged its own way by the raw tag word, whose one-bit error
       only a cancel corrects, and a set with an uncorrectable word takes no
       cancel. The step now takes its way's corrected word (row PC-14).
     - ``ecc_flush_tag_beside``: ``BENCH FAIL flush wrote back 00038c of
       way 2 0 times beside a bad tag in way 1``
   * - An update from the line store was answered HIT beside an
       uncorrectable tag that no write made
     - Only an injected write dropped the set's line-store entries. An
       access that meets an uncorrectable word now drops them and holds its
       set as a cancel does (row PC-15). A word that goes bad in the macro
       without a write cannot be made by the testbench, so the drop has no
       case. The hold has one.
     - ``ecc_tag_double_read_between``: ``BENCH FAIL status 0 where 2 is due,
       port 0 op 1 id 000384``

The mutant check of the sign-off command left one survivor in control logic
on the repaired RTL (``read_starve[1]`` inverted in the starvation count of
the arbiter). The case ``review_write_stream`` of +test=review now checks the
cycle at which a read blocked by write-only updates is let through, and fails
with the mutant: ``BENCH FAIL latency 9 where 11 is due, port 1 op 0 id
004606``. On the RTL with every repair (commit 75d8b8b) the check catches 30
of 30 mutants and 19 of 20 in control logic. The survivor
(``rtl/victim_buffer.sv:347``: ``'return_done & return_installed' stuck at 1
as the condition of 'valid[i] <= 1'b0;'``) is a single bit in the netlist
that the check reads: the enable of entry 0's change to QUEUED after a return
that was not installed. With it, entry 0 stays TO_ARRAY while it waits in the
write-back queue, and it is offered and returned again.

The case ``tables_return_bad_set`` of +test=tables returns a marked context
from every buffer entry into a set with an uncorrectable tag. A poisoned
context holds entry 0 until POISON_RELEASE while the first nine contexts are
marked, so entry 0 takes the tenth. The write addresses are then held for 200
cycles after the first write responses, and the case checks that every
context is written back exactly twice, that every entry stays in use and
answers HIT, and that host memory ends with the merged data. It was run on
hand-made copies of the RTL:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - returning entries freed without install (every entry), first form of
       the case
     - the one-bit case of ``tables_return_tag_error`` fails: ``BENCH FAIL
       status 1 where 0 is due, port 1 op 0 id 00468c``
   * - the same, entry 11 alone or entry 5 alone, first form of the case
     - ``BENCH FAIL STATUS shows 11 buffer entries in use, 12 expected``
   * - no change to QUEUED after a failed return, entry 0 alone (the
       survivor)
     - ``BENCH FAIL AWID 0 reused while outstanding (cycle 28950)``
   * - none
     - every run passes (5 / 1,000 / 363)

An earlier form of the case, without the poisoned entry and the held
addresses, left the survivor standing in the mutant check (commits ab12f29 and
12a661c). On commit bd76b85, with the case's last form and the enable changes
of record enable-pass, the sign-off command's RTL checks (design, bench,
coverage and mutants, on a clean clone) pass: coverage 99.0% of lines and
98.9% of branches, and the mutant check catches 30 of 30 and 20 of 20 in
control logic, mutant 94 in run tables. They pass with the same figures on
commit 6c1df12, in which the two return cases share the clear of a set's tag
error as one task.

Integration
===========

The mends were made apart and then brought together. With all of them, run
resets_both of the testbench failed::

   BENCH FAIL data mismatch, port 0 op 1 id 000278 status 0 (cycle 3871)

The fourth P0 compare had been given the fill queue's head ID in place of the
tag-clear candidate, and a context going back to the array, which takes the
fill slot, carries its own ID. The compare now takes the slot's ID, and all
twelve runs pass (commit 620e0ec).

With the mends of review rows PC-8 to PC-13, the same run failed in the
sign-off command's coverage build alone, while the plain build passed::

   BENCH FAIL data mismatch, port 0 op 0 id 000179 status 1 (cycle 4742)

Both builds gave the same port traffic up to that cycle. The replay of the
lookup read the fill's line from the array, and its P3 took the fill's victim
line from the first line history register, which is clocked through a clock
gate. In that build the register took its input after the registers of P3 had
moved on. The testbench model of the clock gate wrote its latch in a plain
``always`` block. Written as ``always_latch``, the same latch is ordered as a
latch, and the coverage build passes the run as the plain one does. The RTL
was not changed for this. The figures at the end of the repairs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with every repair
   * - hit latency (cycles)
     - 5
     - 5
   * - access rate, all-hit lookups (per 1,000 cycles)
     - 1,000
     - 1,000
   * - packet rate, one packet in eight missing (per 1,000 cycles)
     - 363
     - 363
   * - busy flow through its own miss (per 1,000 cycles)
     - 239
     - 444

Poisoned victims at the limit and corrections of evictions
==========================================================

Two more faults were found in the repaired RTL (rows PC-16 and PC-17 of the
ctx_cache design review), both mended in commit 65895a4:

- A poisoned victim that found ``DEPTH`` - 5 poisoned entries was refused by
  the victim buffer after the pipe had invalidated its way, so a later
  lookup was answered MISS with the older host copy. The pipe now leaves
  such a victim in its way, valid and dirty, where every access meets its
  uncorrectable codeword and is answered ERROR. A fill or return whose
  victim it is, is cancelled and advances the replacement counter.
- Fills and flush steps that corrected a codeword of the dirty line that
  they moved to the victim buffer did not count in CORRECTED_COUNT. They
  count now.

Each case was run on a scratch copy with the RTL of commit e5eea9f and the
new testbench, with ``tables_poison_beyond_limit`` moved ahead of the
eviction bursts so that it runs before ``tables_poisoned_full``:

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after
   * - ``tables_poison_beyond_limit`` (+test=tables)
     - ``BENCH FAIL register 024 reads 00000008, 00000007 expected``
     - pass
   * - ``ecc_corrected_eviction`` (+test=ecc)
     - ``BENCH FAIL register 01c reads 00000000, 00000001 expected``
     - pass

``tables_poisoned_full`` now expects all twelve contexts answered ERROR
after the flush, POISON_COUNT 7, and the other five entering the buffer at
the flush after the first release.

The sign-off command's RTL checks (design, bench, coverage and mutants) pass
on a clean clone of commit 65895a4: hit latency 5 cycles, 1,000 accesses and
363 packets per 1,000 cycles, coverage 98.98% of lines (1,263 of 1,276) and
98.87% of branches (523 of 529), mutants 30 of 30 and 20 of 20 in control
logic. The lines left uncovered are the flush's walk again, the flush
engine's default state, the ERRLOG entry of kind 2 (every poisoned victim is
logged as kind 1 by the access that read its codeword), the carry into a
counter's high half, since no counter reaches 65,536 events in a run, and the reset
synchronizer's scan bypass.

A set whose four ways hold kept lines
=====================================

The mend of row PC-16 cancelled a fill or return whose victim was a poisoned
line kept at the limit and counted on its next pick to name another way. With
all four ways of a set holding such lines every pick was cancelled, the fill
queue kept its head, and no later miss, the return or a flush ended before a
release (row PC-18). Commit b9b6d68 completes such a fill without installing
it. Its line takes the victim-buffer entry that the fill reserved, and its
waiting requests are answered from there and written back with it. Such a
return is written back again. Both still advance the replacement counter.

The two new cases ran on a scratch copy with the RTL of commit 051c18f and the
new testbench. The second was run with the first taken out of the list, since
the first stops the run:

.. list-table::
   :header-rows: 1

   * - case
     - before the mend
     - after
   * - ``tables_poisoned_set_fill`` (+test=tables)
     - ``BENCH FAIL lookup of an absent context not answered 71 cycles
       after its read, 11 poisoned victims``
     - pass
   * - ``tables_poisoned_set_return`` (+test=tables)
     - ``BENCH FAIL 007ee6 written 1 times, not sent to host memory again``
     - pass

The sign-off command's RTL checks (lock, design, bench, coverage and mutants)
pass on a clean clone of commit b9b6d68 in 611 s at four cores: hit latency 5
cycles, 1,000 accesses and 363 packets per 1,000 cycles, coverage 98.99% of
lines (1,269 of 1,282) and 98.87% of branches (527 of 533), mutants 30 of 30
and 20 of 20 in control logic. The lock has no file to compare in a clone. The
lines and branches left uncovered are those of the section above. No run measures the
packet rate while a set holds kept lines, and the tests run at ``DEPTH`` = 12
only.
