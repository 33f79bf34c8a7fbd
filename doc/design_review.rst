=======================
ctx_cache design review
=======================

The plan of ctx_cache was reviewed against the requirements before design work
started, by working concrete cases through it and recomputing its budgets. Rows
DR-1 to DR-14 are the findings of that review. Rows SR-1 to SR-4 are cases from
a second reading of the plan, and rows MC-1 to MC-3 are the counterexamples
that the protocol models found (the ctx_cache specification, section Protocol
model). Row PC-1 is a later change of the plan, and rows PC-2 and PC-3 are the
findings of a separate review of that change. It covered the RTL of the AXI
master, the victim buffer's rules against the registered write response, the
input cones of the write channels, the documents and the testbench, and not the
change's timing. Rows PC-4 and PC-5 are changes of the plan for faults of
function in the victim buffer, row PC-6 is one for miss entries that stayed
open, and row PC-7 is a change of the rules for uncorrectable tags. Rows PC-8 to PC-15 are the findings of a separate review
of the changes of rows PC-4 to PC-7, and rows PC-16 to PC-18 are faults of
function found after them. Each row gives the failing case, its severity,
the fix now in the specification or the reason for none, and the test or run
that covers it. A ``+test=`` name is a run of the top-level testbench. A name
that begins with ``fault-`` is a variant of ``make model-faults``, which shows
the case in a protocol model with its fix switched off.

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
       marks the entry, whose context then goes back to the array (row
       PC-5).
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
     - unit bench of the overwrite models, +test=review (fill over another
       ID). The four-state reset simulation is not yet written.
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
     - The pclk side sees the core's reset, ends a transfer at once with an
       error and holds its request toggle at 0, and the clk side resets its
       toggles to 0. ``presetn`` leaves the request toggle alone, so a
       transfer already sent lands once. The minimum reset length covers the
       crossing.
     - +test=reset_sweep (each reset alone and both together in every clk
       cycle of an APB write, after odd and even counts), +test=resets_apb,
       unit bench of the APB crossing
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
     - ``signoff run --only power,ir`` on the first routed layout, not yet
       run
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
       the chosen depth absorbs. ``DEPTH`` is 12, the smallest allowed,
       because every allowed depth is far above 50,000 cells.
     - +test=tables (``DEPTH`` + 1 and ``DEPTH`` + 2 back-to-back dirty
       evictions at a round trip of 200 cycles)
   * - SR-1
     - Lookup of X, then update U1, then update U2 from the line store. U2
       merged into the line as the store held it before U1's write and
       erased U1. An update just after a fill that replaced its clean line
       still matched the store and overwrote the new context.
     - high
     - Fixed. A line-store match is ignored while an older write to the set
       is in P1 to P3, so the update reads the array and takes the bypass.
       The line bypass in P3 goes by ID.
     - +test=review (lookup, update and a second update 1 to 4 cycles
       later on either port, and updates around a fill that replaces a clean
       line), fault-line-store
   * - SR-2
     - An update that was to miss was picked, a flush started a cycle later
       and walked past its set with both tables still empty, and the flush
       ended before the fill and the replayed update dirtied the context.
     - high
     - Fixed. The walk starts only when both skid buffers, P0 to P3, the
       miss table and the waiting pool are empty. Requests already in the
       skid buffers are executed first.
     - +test=flush (update that misses, sent from 8 cycles before to 3
       cycles after the ports close, and a flush with 16 misses
       outstanding), fault-flush-start
   * - SR-3
     - A WBINV with a dirty line found every buffer entry waiting for a
       write response and had nowhere to put it, and a flush step likewise.
       A fifth waiting update was picked with no data entry free. Four data
       entries capped the packet rate near 160 per 1,000 cycles.
     - high
     - Fixed. Every eviction read and every update reserves its entry at the
       pick. The waiting pool has 32 entries, 16 of them with data space.
     - +test=tables (16 waiting updates and more, WBINV and flush steps with
       the buffer full), +test=workload (packet rate), fault-reservations
   * - SR-4
     - A poisoned entry never got a write response, so it was never freed
       and the next flush never ended. A double-bit tag error was cancelled
       and replayed for ever ahead of the ports.
     - high
     - Fixed. Poisoned entries are held, answering ERROR, until
       POISON_RELEASE, and are left out of the flush's test. A set with an
       uncorrectable tag answers ERROR, without replay, until TAG_CLEAR.
     - +test=ecc (poisoned write-back and poisoned flush victim, flush with
       a poisoned entry, release, uncorrectable tag and TAG_CLEAR),
       fault-poison, fault-tag-double
   * - MC-1
     - A lookup cancelled for a one-bit tag error writes the corrected tag at
       the end of its P3. A read picked for the same edge read the macro in
       the cycle in which it was written.
     - high
     - Fixed. The arbiter takes the write decision of the access in P3, made
       in P2, and counts a cancelled access in P3 as a write, so no read is
       picked into that cycle.
     - fault-tag-write. +test=ecc streams lookups on both ports to the same
       and other sets right behind a lookup cancelled for a one-bit tag error,
       so that reads are offered for the cycle of the corrected tag's write,
       and checks every answer.
   * - MC-2
     - Lookup L and then update U of one context on one port. L was
       cancelled for a one-bit tag error, U came from the line store, read
       no tag and took effect before L's replay, and L returned U's data.
     - high
     - Fixed. Younger accesses to the set in the pipeline are cancelled with
       L, no access to the set is picked for three cycles, and a cancelled
       port access waits in a miss-table entry, which keeps the order of its
       ID.
     - fault-cancel-order. +test=ecc sends an update of the context on the
       lookup's port one to six cycles after a lookup cancelled for a one-bit
       tag error in its own or another way of the set. The lookup must return
       the old context and the update must take effect after it. The
       injection drops the set from the line store, so that update is not
       served from the store.
   * - MC-3
     - An update, a WBINV and a lookup waited on one miss. After the fill
       the WBINV moved or dropped the context, and the lookup's replay found
       it nowhere, with no rule for that case.
     - high
     - Fixed. A replay that misses reopens its entry with a new read and
       stays at the head of the list. A replay keeps its pool entry and pins
       its miss entry until it leaves P3, and an epoch bit discards replays
       already in flight.
     - +test=review (lookup and update of a missing ID on one port with a
       WBINV on the other in the update's cycle, at most two reads),
       fault-replay-reopen
   * - PC-1
     - Paths from the input ``axi_wready`` (560 ps of the 1,120 ps period
       taken by the input budget) ran through the write handshake of the AXI
       master into the victim buffer's pick and into the enable pins of the
       clock gates of the write data, which are clocked about 140 ps ahead of
       the free registers. They missed setup at SS by 185.4 ps in sign-off run
       first-pass and by 107.2 ps at global route in run tree-balance. Paths
       from ``axi_bvalid`` through the write response into the buffer's
       rewrite logic missed by 73 ps (73.1 ps after placement in run
       write-guide).
     - high
     - Changed. A two-entry write queue in the AXI master takes each
       write-back, and AW and W leave it on their own handshakes. The send
       decision, the valids and the gate enables come from registers only,
       and the write response is registered before the victim buffer sees
       it, which the buffer's pin, merge and rewrite rules allow (the
       ctx_cache specification, section AXI write channel). Latency to the
       valids and one write-back a cycle are kept.
     - +test=axi_errors (each channel held with the queue full and write
       responses arriving, back-to-back write-backs after the release,
       random long stalls on either channel, every write paired with a value
       of its context and never older than the last, WRITEBACK_COUNT),
       +test=review (updates around the write-data handshake, the write
       response and the load into a full queue), +test=tables. The input
       cones of ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid``
       and ``axi_bresp`` end at register inputs only, and reach no clock
       gate and no output (run write-queue-review). Setup slack waits for the
       next run of the flow, and so do the outputs, which now pass a two-way
       multiplexer on the queue's read pointers.
   * - PC-2
     - A write-back's data leaves its buffer entry when the entry is loaded
       into the write queue, which behind a full queue can be many cycles
       before its W beat. An update merged at that load must mark the entry
       (now for its return to the array, row PC-5). With that marking taken out
       of a scratch copy of the victim buffer, all twelve runs of the bench
       passed, so the change's own argument had no test at that edge.
     - medium
     - RTL unchanged, the marking is in place. A bench case fills the queue
       with two write-backs whose data is held, lets a third wait, accepts
       the first W beat at a planned cycle and sends an update of the third
       at each of 13 offsets around its load. Five updates went out with the
       first write and eight caused a second one, and the flush left host
       memory current (run write-queue-review). On the scratch copy it fails
       with 1 context not written back by the flush.
     - +test=review (queue load sweep, which also fails unless the sweep
       crosses the load). Since row PC-5 the sweep checks one write-back of
       each context, and five updates go with the write while eight return
       the context to the array, where a lookup hits.
   * - PC-3
     - The documents of the change stated timing that holds only for an
       empty queue or did not match the RTL. A write address was said to be
       formed from the base in the cycle its valid rises, but it is formed
       at the load, so with ``axi_awready`` low a second queued write-back
       goes out under the base of its load after BASE_LO is written. The
       valids were said to rise in the cycle after the send, which behind
       another entry they do not. An entry was said to be freed in the cycle
       after the write response, but the buffer only sees the response in
       that cycle and frees the entry at the end of the next one at the
       earliest. Row PC-1 gave the 107.2 ps of global route as the sign-off
       figure.
     - low
     - The interface document, the specification and row PC-1 now state
       these cases and figures.
     - +test=axi_errors (held channels, pairing in order). The freeing edge
       is not visible at the ports, and software changes the base only while
       the block is idle, so neither has a bench case.
   * - PC-4
     - ``DEPTH`` contexts were poisoned in turn (an update, a two-bit error
       injected into the next update's write, then a WBINV answered ERROR),
       so BUFFER_USED read 12. Every fill, WBINV and flush step reserves a
       buffer entry whatever its victim, and a poisoned entry stays until
       POISON_RELEASE. A later miss was not answered and a flush did not end
       until software released the entries.
     - high
     - Changed. The buffer keeps at most ``DEPTH`` - 5 poisoned entries, which
       leaves the entries that the workload needs (row PC-10). A poisoned
       victim beyond them stays in its way, valid and dirty (row PC-16).
     - +test=tables (12 poisoned victims, then a miss answered within 40
       cycles of its read, BUFFER_USED 7 and POISON_COUNT 7, a flush that
       ends with the 7 entries left, ERROR from all 12, then a release, a
       flush that moves the other 5 into the buffer, and a second release)
   * - PC-5
     - With read and write latency 200, ``DEPTH`` dirty contexts were updated
       in turn on port 0, each every 120 cycles, and port 1 sent a WBINV of
       each. An update merged after the write data left marked the entry for
       another write-back, and the entry was freed only by a response that
       found it unmarked, so each context held its entry while it was active.
       BUFFER_USED stayed 12, and a lookup of an absent context was answered
       only once port 0 stopped, long after its read. Evictions by fills
       waited as long.
     - high
     - Changed. A marked entry whose write response is in goes back to the
       array dirty, through the fill slot, once the accesses in flight to it
       have left, and new port accesses to it are held meanwhile (row
       PC-12). It needs no reservation, because its victim takes the entry
       that it leaves. It is written back again instead after a WBINV of it,
       or while an eviction read waits for a free entry (rows PC-8 and
       PC-9), and otherwise only when it is evicted again. The flush starts its walk only when no context is
       marked or on its way back. A return cancelled by a tag error is
       offered again, and one into a set with an uncorrectable tag is written
       back instead (the ctx_cache specification, section Ordering and
       hazards, rule 12).
     - +test=tables (12 contexts updated every 120 cycles around their
       write-backs, then a miss answered within 260 cycles of its read and
       fills that evict dirty lines of their sets answered within 460 cycles,
       then a flush that leaves host memory current; returns that meet a
       one-bit and a two-bit tag error), +test=review (queue load sweep)
   * - PC-6
     - Both ports sent lookup and update packets of a context that was not
       held, back to back, through its miss. Every port access that matched
       the miss entry joined its list, also after the fill had been written,
       and the entry was freed only with an empty list and no match in P0 to
       P3, so the list never emptied. For 4,000 cycles every request was
       answered MISS through a replay, at 170 to 238 packets per 1,000
       cycles, and MISS_USED never read 0. No other fill was picked while the
       entry replayed, so misses beside the flow waited 2,400 to 4,000
       cycles. A flow that met a one-bit tag error stayed behind its ready
       entry in the same way, and one whose read failed was answered ERROR
       without a new read.
     - high
     - Changed (rule 9 of the specification). An entry whose fill has been
       written or has failed, or that a cancel made ready, is drained once
       every request on its list has been picked for replay. Later accesses
       do not match it and take effect at their own P3 behind the replays. A
       port access is held while an access to its ID that joined an entry is
       in P1 to P3.
     - +test=review (busy flows through a miss, beside fresh misses, after a
       one-bit tag error and through a read error: a window of 1,000 cycles
       answered HIT at 444 packets per 1,000 cycles with MISS_USED 0, fresh
       misses answered 70 to 71 cycles after their reads at a read latency
       of 60, paced packets at the hit latency; an update that joins while
       the last replay is held back by a write, then the next lookup of its
       port), pipeline model
   * - PC-7
     - A set held an uncorrectable tag word in one way. Its flush steps left
       all four ways as they were, so the dirty lines of the other ways were
       not written back and a core reset lost them. Updates that took their
       line from the line store or from a lookup in flight read no tag word,
       were answered HIT and loaded the line into the store again, so later
       updates of it were merged as well. A lookup that met the error just
       after an update of its ID had missed was answered ERROR ahead of that
       update.
     - high
     - Changed. A flush step acts on its own way's tag word. An update
       without an array read judges the bypassed tag words of the other ways
       of its set. An access answered ERROR for an uncorrectable tag takes
       the second ID compare of rule 9 and joins a miss of its ID allocated
       just ahead of it.
     - +test=ecc. A flush beside a bad tag in each of the four ways writes
       back the other three lines with their current data and leaves the bad
       way. Updates of a context zero to four cycles behind an update that
       writes a two-bit error into another way of the set, and one 10, 40 or
       70 cycles later, are answered ERROR, not merged and counted, while
       updates right behind the bad write into their own way are answered
       HIT. A lookup one to eight cycles behind an update of its ID that
       misses is answered after it, with one read. The pipeline model already
       lets such a lookup join the miss, and with one way per set it does not
       reach the first two cases.
   * - PC-8
     - With read and write latency 200, port 0 updated sixteen contexts of
       one set in turn, each every 120 cycles. The four ways held dirty
       contexts, and each buffer entry was merged into before its write
       response. Its return read the set, whose victim was always dirty and
       took the entry again, so no entry was freed and BUFFER_USED stayed
       12. A lookup of another context was answered only when port 0
       stopped, because its fill could never reserve an entry. With the
       poisoned entries of row PC-4, eight such contexts were enough.
     - high
     - Changed (rule 12 of the specification). While an eviction read waits
       for an entry and none is free, an offered marked entry is written
       back again instead of going back to the array, and port accesses to
       its ID stay held until its response frees it. The waiting eviction
       read gets an entry within about two write round trips. The hold of
       accesses to an offered ID (row PC-12) alone frees no entry here,
       because the return's dirty victim takes it again. The second
       write-back holds one context, and only while an eviction read waits
       with no free entry.
     - +test=tables (sixteen contexts of one set updated every 120 cycles,
       then a miss in another set answered within 660 cycles of its read,
       then a flush that leaves host memory current)
   * - PC-9
     - A fill evicted dirty context X into an entry, and its write data left.
       An update of X merged and marked the entry, and then a WBINV of X hit
       the entry and was answered HIT. At the write response X went back to
       the array dirty, so no write carried the update. Host memory held the
       old copy, and X was still held.
     - high
     - Changed (rule 12). A WBINV that hits a marked entry makes it go out
       again as a write-back after the first response rather than back to
       the array, and the entry is then freed unless a later update marks it
       again.
     - +test=tables (a WBINV behind an update merged after the write data
       left: two writes of the context, then a lookup that misses and reads
       the update from host memory). Both protocol models have the rule, and
       their runs do not reach it.
   * - PC-10
     - With ``DEPTH`` - 4 poisoned entries, the limit first set in row PC-4,
       four entries
       sustain 4 / 206 dirty evictions per cycle, one every 51 cycles, while
       the workload has one every 48. It was then bounded at 311 packets per
       1,000 cycles, below the goal of 333, although the documents said that
       fills went on at full rate. A flush with every line dirty took about
       51,200 cycles.
     - medium
     - Changed. The limit is ``DEPTH`` - 5, derived in the specification's
       section Sizing from the entries that the goal needs (4.3 at a hold of
       206 cycles). Five entries bound the workload at 388 packets per 1,000
       cycles and a flush at about 41,000 cycles.
     - +test=tables (12 poisoned victims leave BUFFER_USED at 7). The workload with 7 poisoned entries gave 361
       packets per 1,000 cycles, and with 8 under the former limit 295, in a
       scratch copy of the bench (record buffer-review).
   * - PC-11
     - Eight poisoned entries were held, and ERRLOG held the first of them.
       A ninth poisoned context X, answered ERROR until then, was evicted
       and dropped. It was counted, but ERRLOG kept the first event, and a
       later lookup of X was answered MISS with the old host copy and no
       error status. No register named X.
     - medium
     - Changed in row PC-16, which keeps the victim in its way, so no
       poisoned context is dropped.
     - As row PC-16
   * - PC-12
     - A context X in a marked entry whose response was in was accessed on
       port 0 by a lookup and an update in every packet. An access to X was
       always in P1 to P3, so the entry was always pinned, its return was
       never offered and it held X for as long as the flow lasted. With the
       poisoned entries of row PC-4 and four such flows, no fill could
       reserve an entry. An unmarked entry read by a steady flow of lookups
       was never freed either.
     - medium
     - Changed (rule 12). An entry whose response is in and that is marked
       or pinned is offered, and no port access to its ID is picked while it
       is offered. The accesses in flight leave within three cycles, and the
       return is picked or the entry freed. Holding the accesses for those
       few cycles needs one compare of each port's ID with the offered ID.
     - +test=tables (a marked context accessed every cycle while its write
       response comes in: BUFFER_USED 0 150 cycles later, while the flow
       still runs, and one write of it)
   * - PC-13
     - A return of X was cancelled by a one-bit tag error in P2. Rules 7 and
       13 held the set for the next five cycles, the return was offered and
       picked again, and it held the set for three more. A lookup of X that
       waited from the cycle after the first pick was picked nine cycles
       later and hit in the array, while the interface stated at most three
       cycles and a hit in the victim buffer.
     - low
     - Documents corrected. Counted from the offer of row PC-12, an access
       to a returning context is held at most 7 cycles while no miss entry
       replays, or 13 when a one-bit tag error cancels the return, and then
       hits in the array (the ctx_cache interface, section Where requests
       meet). The retry keeps its place ahead of the ports, because letting
       the access go first would need another rule for the entry.
     - +test=tables (returns that meet a one-bit and a two-bit tag error,
       outcome only). No case measures the bound.
   * - PC-14
     - In one set of four dirty lines, the tag word of way 2 held a one-bit
       error and that of way 1 a two-bit error, and software flushed. The
       step of way 2 left its way as it was, because its word was judged raw
       and a one-bit error can only be corrected by a cancel, which an
       uncorrectable word in the set rules out. The flush ended with that
       line valid and dirty, and a core reset lost it.
     - medium
     - Changed. A flush step picks its way by index, so it takes its way's
       valid and dirty bits and its victim's tag from the corrected word. It
       leaves its way only when that word is uncorrectable (the ctx_cache
       specification, section ECC and error handling).
     - +test=ecc. The one-bit flip is written by an update of way 2's line,
       and a lookup of way 1's line right behind it takes that word from the
       bypass, where the flip does not show, and loads the line store. An
       update from the store then writes the two-bit flip into way 1 without
       reading the set. The flush writes back the lines of ways 0, 2 and 3
       once each with their current data, leaves way 1, and after TAG_CLEAR
       every line misses. The pipeline model has one way per set and does
       not reach the case.
   * - PC-15
     - A lookup of X loaded X into the line store, then the tag word of
       another way of X's set went bad in the macro itself, without a write.
       A lookup of Y in the set was answered ERROR, and an update of X two
       cycles later matched the line store, read no tag word and was answered
       HIT and merged. Only an injected write dropped the set's entries, so
       the store went on serving X while reads of the set were answered
       ERROR.
     - low
     - Changed. An access that meets an uncorrectable tag word drops the
       line-store entries of its set at the end of its P3, and it holds its
       set like a cancelled access, so that the younger accesses of the set,
       which could still take a line from the store, are cancelled and meet
       the word on their replay (the ctx_cache specification, rule 13 and
       section ECC and error handling).
     - No bench case for the drop. It needs a word that goes bad in the tag
       macro without a write, which ERRINJ cannot make and the tag macro's
       simulation model does not offer, and the testbench does not reach
       inside the design. +test=ecc covers the hold: an update of X writes
       a two-bit error into its own tag word, a lookup of another line reads
       it from the bypass one cycle later, and an update of X one cycle
       after that, which would write the clean word, is answered ERROR, as
       are later accesses until TAG_CLEAR. The pipeline model has one way
       per set and no hold after an uncorrectable tag, and it is unchanged.
   * - PC-16
     - Eight contexts of sets of their own were each updated, given a
       two-bit data error by their next update, and sent a WBINV, answered
       ERROR. The eighth found 7 poisoned entries. The pipe had already
       invalidated its way when the buffer refused it, so its line and the
       fact of its loss were gone, and a later lookup was answered MISS with
       the host copy, which lacked its updates, and no error status.
     - high
     - Changed. The pipe decides in P3, on the buffer's registered count of
       poisoned entries, which holds the victims taken up to the edge before
       and drops the access's array writes: a dirty victim with an
       uncorrectable codeword at the limit stays in its way, valid and
       dirty, and every access to it is answered ERROR. A WBINV or flush
       step leaves it. A fill or return whose victim it is, is not installed
       (row PC-18). The line
       enters the buffer when an eviction finds room below the limit, such
       as a flush after POISON_RELEASE (the ctx_cache specification,
       sections Replacement and ECC and error handling).
     - +test=tables (``tables_poison_beyond_limit``: the eight contexts,
       a miss answered within 40 cycles of its read, six fills of the
       eighth context's set, a WBINV and a flush that leave it, ERROR from
       all eight, a release, a flush that moves it into the buffer and a
       second release). On the RTL before the change the case stops at
       POISON_COUNT 8 where 7 is due.
   * - PC-17
     - Four dirty lines of a set, one of them updated with a one-bit data
       error injected into its write and not read again, were written back
       by a flush, or the line was evicted by fills of new contexts of the
       set. The write-back carried the corrected line, and CORRECTED_COUNT
       read 0.
     - low
     - Changed. A fill or flush step that corrects a codeword of the dirty
       line that it moves to the victim buffer counts one in
       CORRECTED_COUNT, as every other access that corrects one does.
     - +test=ecc (``ecc_corrected_eviction``, a flush and a fill variant,
       each CORRECTED_COUNT 1 and one write-back of the line). On the RTL
       before the change it stops at CORRECTED_COUNT 0 where 1 is due.
   * - PC-18
     - With 7 poisoned entries in the buffer, four dirty contexts of one set
       each took a two-bit data error and a WBINV, so all four ways held
       poisoned lines kept at the limit. A fill of a fifth context of the
       set was cancelled at each pick, because each way it named held a
       kept line, and the head of the fill queue never retired, so no miss
       of any set was answered and a flush never ended. A marked entry of
       the set offered for its return was cancelled in the same way, and
       accesses to its ID were held.
     - high
     - Changed. A fill whose victim is a kept line is not installed. Its
       line takes the victim-buffer entry that the fill reserved, its
       waiting requests are answered MISS from that entry, and the entry is
       written back. A return whose victim is a kept line is written back
       again, as a return into a set with an uncorrectable tag is. Both
       advance the replacement counter (the ctx_cache specification,
       sections Replacement, Ordering and hazards rule 12, and ECC and error
       handling). A fill that names a kept way bypasses the array even where
       another way holds no kept line, so each such miss costs a host read
       and a write until a release, and no run measures that rate. If the
       entry is freed before the fill's list replays, the first replay
       fetches again. That this always ends is argued from the write round
       trip and not shown by a run.
     - +test=tables (``tables_poisoned_set_fill``: the miss answered within
       40 cycles of its read, a miss of another set, an update of the same
       context and a flush that ends; ``tables_poisoned_set_return``: the
       return written back again and a later lookup answered with the
       context's newest data). On the RTL before the change the first stops
       at a lookup not answered 71 cycles after its read, the second at a
       context written once where twice is due.
