=======================
ctx_cache design review
=======================

The plan of ctx_cache was reviewed against the requirements before design work
started, by working concrete cases through it and recomputing its budgets.
Rows DR-1 to DR-14 are the findings of that review. Rows SR-1 to SR-4 are
cases from a second reading of the plan. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - An update was a read and a write, so a hit packet used all three of its
       cycles. At one miss in ten packets the rate fell to 279 Mpps against
       297.6.
     - high
     - An eight-entry line store gives an update its old line, so it only
       writes. The packet-rate goal is measured with misses and dirty victims.
     - +test=workload (packet rate), +test=review (update whose line has left
       the store), pipeline model
   * - DR-2
     - An access to a dirty victim one to three cycles after its eviction read
       found it nowhere and fetched the stale host copy. Same-ID misses on
       both ports allocated two entries.
     - high
     - The set is interlocked while an eviction read is in P1 to P3. The miss
       table compares the ID again at allocation.
     - +test=review (lookup and update of the victim 0 to 5 cycles after the
       eviction read, same-ID misses on one edge), pipeline model
   * - DR-3
     - A buffer entry was freed on its write response while an update to it
       was in flight, and the merge was lost or corrupted a new victim.
     - high
     - Entries are pinned from the P0 match to the end of P3. A late merge
       marks the entry for another write-back.
     - +test=review (updates from 6 cycles before to 6 after the write data
       and the write response), message model
   * - DR-4
     - Tables with one free entry took several misses in a row, and a fill's
       dirty victim found no buffer entry.
     - high
     - Entries are reserved at the pick beyond those in flight and returned
       when unused.
     - +test=tables (one free entry, ``DEPTH`` + 2 dirty evictions with write
       responses held), both models
   * - DR-5
     - The kit's fakeram models OR writes and start unknown, so tags stayed
       unknown after initialization and a fill over another ID mixed two
       tags.
     - low
     - Overwrite models of both shapes are used and named in the sign-off
       configuration.
     - four-state reset simulation, +test=review (fill over another ID)
   * - DR-6
     - After a core reset alone, a late read response on a reused ID was
       installed as a new context, and write data went to an old address.
     - high
     - ``rst_n`` also resets the AXI interface and the NoC bridge's port.
       Valids are low in reset.
     - +test=resets_core (minimum-length reset in every phase of a fill and a
       write-back)
   * - DR-7
     - After an odd number of APB transfers, a core reset alone put the toggle
       handshake out of phase and a flush write ran again.
     - high
     - Each side sees the other's reset, pending transfers end with an error,
       and each side reloads its toggle copy from the other on release. The
       minimum reset length covers the round trip.
     - +test=resets_core, +test=resets_apb (each reset in every cycle of a
       transfer, after odd and even counts)
   * - DR-8
     - A flush walked past a set whose fill was outstanding, and the context
       was installed and dirtied behind it.
     - high
     - The flush holds the ports, waits for empty tables, then walks, and ends
       with an empty buffer.
     - +test=flush (16 misses outstanding, reads slower than the walk)
   * - DR-9
     - A merge re-encoded a codeword with a double-bit error as good data, and
       a dirty victim with such a codeword was written to host memory.
     - medium
     - Uncorrectable codewords are flagged and keep their raw bits. Poisoned
       write-backs are withheld, counted and logged.
     - +test=ecc (double error in codeword 1, update of word 0, eviction)
   * - DR-10
     - Tag decode, correction, compare and select took about 1,230 ps in P1
       against 1,120 ps.
     - medium
     - P1 compares raw tags. A nonzero syndrome cancels the access in P2,
       which is replayed after the corrected tag is written.
     - +test=ecc (one-bit tag error on a dirty line), P1 slack at the first
       placed timing run
   * - DR-11
     - Functional ports had no delays in shift, leaving endpoints
       unconstrained.
     - medium
     - Every port has delays in both modes, and the scan ports have a stated
       budget.
     - ``signoff run --early`` in CI
   * - DR-12
     - Sign-off adds the macros' Liberty clock power (2.4 mW each) to the
       assumed figures, 85 mW for the macros instead of 56.
     - low
     - The locked figures stay. The grid is sized for about 150 mW at 3% drop.
     - ``signoff run --only power,ir`` on the first routed layout
   * - DR-13
     - The locked cell ceiling of 100,000 is twice the estimate.
     - medium
     - No change. It is a ceiling, and the estimate of 50,000 is tracked by
       the count of each synthesis.
     - cell count of each synthesis run
   * - DR-14
     - The depth rule chose ``DEPTH`` for cell count alone, not for the
       evictions that it must absorb.
     - medium
     - Rule kept. The specification states the round trip and the burst that
       the chosen depth absorbs.
     - +test=tables (``DEPTH`` + 1 back-to-back dirty evictions)
   * - SR-1
     - An update that took its line from the line store merged into the line
       as it was before an older update in flight, and erased that update.
       The same happened after a fill replaced the line.
     - high
     - A line-store match is ignored while an older write to the set is in P1
       to P3, so the update reads the array and takes the bypass.
     - +test=review (lookup, update, update from the store two cycles later),
       pipeline model
   * - SR-2
     - A flush started while a missing update was still in the pipeline,
       walked past its set, and reported done before the update dirtied the
       context.
     - high
     - The walk starts only when P0 to P3 also hold no port access or replay.
       Requests accepted before the flush are executed first.
     - +test=flush (update picked one cycle before the flush), pipeline model
   * - SR-3
     - A WBINV or flush step with a dirty victim found the buffer full, and an
       update that missed found no data entry. Four data entries capped the
       packet rate near 160 per 1,000 cycles.
     - high
     - Every eviction read reserves a buffer entry and every update a data
       entry. The pool has 24 entries, 16 with data.
     - +test=tables (full buffer with WBINV and flush, full data entries),
       +test=workload, pipeline model
   * - SR-4
     - A poisoned entry never got a write response, so the next flush never
       ended. A double-bit tag error was replayed for ever ahead of the
       ports.
     - high
     - Poisoned entries stay until released over APB and are left out of the
       flush's test. A set with an uncorrectable tag answers ERROR until
       TAG_CLEAR.
     - +test=ecc, +test=flush (flush with a poisoned entry, release, tag
       clear)
