=======================
ctx_cache specification
=======================

ctx_cache is one slice of the connection-context staging cache of the DPU.
It holds 1,024 contexts of 224 bits for the packet pipelines of one 200 Gb/s
port, and it fetches contexts from host memory and writes them back over an
AXI4 master with 256-bit data. Two request ports and two response ports face
the pipeline cluster. An APB4 port on its own clock holds the enable, the flush
control, the context base address, the counters and the error logs.

The block is built flat on ASAP7 at 893 MHz (1.120 ns) with twelve SRAM
macros. The clock is three times the 297.6 Mpps packet rate of a 200 Gb/s
port, so a minimum-size packet has three cycles: a lookup, an update and a
slot for a fill or an eviction. The ports, their timing and the registers are
specified in the ctx_cache interface.

The RTL is frozen at the netlist of run first-pass, with ``DEPTH`` = 12. A
later change to the RTL must name its reason, a sign-off report, a review row
or a failing test, and reruns the flow from synthesis. The write queue of the
AXI master (section AXI write channel) is such a change, for the setup paths
that runs first-pass, clean-pass and tree-balance reported and review row
PC-1. It is in the layout of release 1.1 (run third-pass), which was not
built by one ``make signoff`` from a clean checkout. The function repairs of
review rows PC-4 to PC-15 and of section Resets are such changes too, for
failing testbench cases (record function-repairs). So are the short
clock-gate enables of section Clocking, for the setup paths of the clock tree
stage in run repair-place. The RTL with all of them was taken through
detailed route in run enable-pass, and not through the sign-off command.

Function
========

A context is named by a 24-bit ID. The store is four-way set-associative over
256 sets, with the set index in id[7:0] and the tag in id[23:8]. A lookup
returns the context. An update merges up to seven 32-bit words into it under a
word mask, marks it dirty and returns the result. A write-back-and-invalidate
(WBINV) moves a dirty context to host memory and drops a clean one.

A request that misses allocates one of 16 miss-table entries, which reads the
context from host memory at ``ctx_base + id * 32``. Requests that arrive for a
context while its fetch is pending wait in a waiting pool of 32 entries, of
which 16 can hold update data. The fill installs the context in a way of its
set, unless its victim is a poisoned line kept at the poison limit (section
ECC and error handling). A dirty victim of the fill goes to the victim buffer,
which writes it back, merges later updates into it and answers the accesses to
it until its write response is in. A context updated after its write data left
goes back to the array, dirty, once that response is in, or is written back
again after a WBINV of it or while a fill waits for a buffer entry.

A context lives in one place at a time: a valid way of the array, a
victim-buffer entry or a pending miss-table entry.

Hot store and banking
=====================

Each way of the store has three macros.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - macro
     - kit cell
     - contents of one word (one set)
   * - low data
     - fakeram_256x128
     - codewords 0 and 1 of the line, as {cw1, cw0}
   * - high data
     - fakeram_256x128
     - codewords 2 and 3 of the line, as {cw3, cw2}
   * - tag
     - fakeram7_256x34
     - tag, valid, dirty and six check bits in bits 23:0, zero in bits 33:24

Data codeword *i* is {check[7:0], context[56i+55:56i]}, a Hsiao (64,56) SEC-DED
code. The tag word holds the tag in bits 15:0, valid in bit 16, dirty in bit 17
and the check bits of a SEC-DED code over bits 17:0 in bits 23:18. The all-zero
tag word is a codeword and means invalid.

All twelve macros are read together. The write of an access goes to the
macros of one way. The macros have no write mask, so a write replaces whole
macro words and an update of part of a line needs the old line.

After ``rst_n`` is released, an initialization pass writes the invalid tag into
the four tag macros, one set a cycle, and the request ports are not ready for
those 256 cycles. The data macros are not initialized, because
their contents are used only behind a valid tag.

The kit's behavioural fakeram models OR a write into the old word and start
unknown. Simulations of the block therefore use overwrite models of the two
shapes, and the sign-off configuration names them as the macros' model.

Pipeline
========

A request is accepted at clock edge 0, when ``valid`` and ``ready`` are both
high, and waits in the two-entry skid buffer of its port until it is picked.
Picked without waiting, it spends the cycles below in P0 to P3.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - stage
     - cycle
     - work
   * - P0
     - 0 to edge 1
     - Pick. Set index, chip enables and write enables to all twelve macros,
       which read at edge 1. ID compare against every victim-buffer,
       miss-table and line-store entry and against the accesses in P1 to P3.
       An update that matches the line store takes the store's line, and its
       words are merged into it here.
   * - P1
     - 1 to edge 2
     - Macro read data (clock to output 218 ps, an estimate from the abstract
       model). Raw tag compare and way hit, with the tag syndromes computed
       beside it. 4:1 way select of 256 raw bits. Pre-select of the matching
       victim-buffer entry.
   * - P2
     - 2 to edge 3
     - SEC-DED correction of the four codewords. Tag check, with the tag words
       of writes not yet in the macros bypassed. A single-bit tag error
       cancels the access. Victim way of a fill. The write decision of the
       access is registered at edge 3.
   * - P3
     - 3 to edge 4
     - Line source: the newest line of the same ID written or answered in the
       last three cycles, then the victim buffer, then the array. Masked
       merge of an update that read the array. ECC encode. The response
       register and the macro write are clocked at edge 4.

The response is valid in the cycle after edge 4 and is sampled at edge 5, so
the hit latency is 5 cycles. Each cycle that a request waits in its skid
buffer adds one cycle. The way select and the forwarding pick sit in separate
stages, so the wire from the far macros meets only the raw tag compare and a
4:1 select in P1. That path is expected to be the critical one. The line
store's line is merged at the pick for the same reason, so that P1 stays a
compare and a select.

Only one fill is in the pipeline at a time. The fill queue holds up to two
read beats that wait for a fill slot.

Slot accounting and throughput
==============================

The arbiter picks one access a cycle (a pick slot). The array does one read of
all twelve macros or one write of one way per clock edge (an array cycle). A
read uses the array cycle at the end of its P0. A write uses the one at the
end of its P3, three cycles after its pick. The arbiter reads the write
decision of the access in P3, registered at the end of its P2, and picks no
read into a cycle in which that access writes, only an access that writes
without reading.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - access
     - pick slots
     - array cycles
   * - LOOKUP
     - 1
     - read
   * - UPDATE whose line comes from the line store or from an access in P1
       to P3
     - 1
     - write
   * - UPDATE that reads the array
     - 1
     - read and write
   * - WBINV, fill, return of a buffered context, flush step
     - 1
     - read and write
   * - tag clear
     - 1
     - write
   * - replay of a waiting request
     - 1
     - as the request

A packet that hits uses two pick slots and two array cycles. Its update's write
lands in the cycle in which the update of the next packet is picked, and that
update needs no array cycle at its pick. The third cycle of each packet
therefore keeps both its pick slot and its array cycle for a fill or an
eviction. A dirty victim costs no array cycle, since it leaves through the AXI
write channel.

A missing packet costs more. The table counts eight packets, one of them
missing, against the 24 cycles that they have.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - packet
     - pick slots
     - array cycles
     - eight packets, seven of them hits
   * - hit (lookup, update from the line store)
     - 2
     - 2
     - 16 slots, 16 cycles
   * - miss, update sent after the lookup's response (lookup, fill, replayed
       lookup, update from the line store)
     - 4
     - 5
     - 18 slots, 19 cycles
   * - miss, update sent before the fill (lookup, update that reads and then
       waits, fill, replayed lookup, replayed update that reads)
     - 5
     - 8
     - 19 slots, 22 cycles

Both orders fit in the 24 cycles of eight packets, which is the budget behind
the goal of 333 packets per 1,000 cycles with one packet in eight missing. A
return of a buffered context (rule 12) costs one pick slot and two array
cycles. At most one packet in sixteen has a dirty victim, so sixteen packets
carry at most one return, and they then need 39 pick slots and 46 array
cycles of their 48. A context written back again costs no slot. Hits
alone are accepted at one access a cycle, 1,000 accesses per 1,000 cycles over
both ports.

A stream of write-only accesses could keep a read out of the array. After a
read has been blocked by writes for three cycles in a row, the arbiter holds
the write-only picks so that the read goes. The writes already picked hold
the array for up to three more cycles. The arbiter picks no write-only access
until the end of the first cycle that they leave free, in which the read can
be picked, or until no read waits any more.

Line store
==========

The line store holds eight entries (ID, set, way, state, line) of the lines
most recently returned from the array by hits. An update whose ID matches an
entry in P0 takes its old line from the entry and only writes, which saves the
array read. The entries are kept current by each write to their set and way.
An entry is dropped when its way is written with another ID or invalidated,
and every entry of a set is dropped when an error is injected into a write to
that set or when an access meets an uncorrectable tag word there. A line with an uncorrectable codeword, or from a set with an
uncorrectable tag, is never loaded, so a store update never overwrites a
flagged codeword.

A lookup loads its line at the end of its P3. An update is served from the
store if it is picked at least four cycles after its lookup and no more than
seven other new lines have been loaded in between. At the full packet rate one
new line is loaded every three cycles, so the store covers an update picked
from 4 to about 27 cycles after its lookup. An update picked one to three
cycles after its lookup is served by forwarding from that lookup (rule 5 of
the next section). A packet pipeline that sends its update after the lookup's
response, five cycles after acceptance, has about 22 cycles for its work. An
update beyond that distance is still correct and costs one more array cycle,
because it reads the array first.

Ordering and hazards
====================

These rules form the protocol of the pipeline and its tables. The section
Protocol model gives what the two Murphi models check of them.

#. A request takes effect at its P3, where its response is formed, and a
   request that waits for a fill takes effect at the P3 of its replay. Each
   port's requests are picked in the order of acceptance. The arbiter
   alternates between the ports when both hold a request, so two requests to
   one ID accepted on the same edge on both ports take effect one after the
   other, in either order. Requests of one port to one ID take effect in the
   order of acceptance. A request to another ID may pass a request that
   waits for a fill or that was cancelled by a tag error.

#. The pick goes to a replay, then a fill, a tag clear, a flush step and the
   ports, in that order. A return of a buffered context (rule 12) takes the
   place of a fill and goes ahead of the read beats. No fill or return is
   picked while a miss entry is replaying.

#. No read is picked into an array cycle in which the access in P3 writes
   (section Slot accounting and throughput). An access in P3 that was
   cancelled to correct a tag word counts as a write. The arbiter judges a
   port access before the table compares, so an access that will join a miss
   entry or hit the victim buffer counts, here and for the hold of write-only
   picks, as it would in the array. It is a read unless it is an update from
   the line store or from an access in P1 to P3.

#. A read picked while an older write to its set is in flight takes that
   write's tag words, which P2 bypasses from the access in P3 and from the
   writes of the last three cycles. P3 takes the line of the newest access to
   the same ID that wrote it or answered with it in the last three cycles,
   ahead of the victim buffer and the array.

#. An update whose ID matches a lookup or an update in P1 to P3 does not read
   the array and takes its line from that access in P3. If that access did
   not hit the array, the update is cancelled and replayed.

#. A line-store match is ignored while an older write to the same set is in P1
   to P3. The update then reads the array and takes the bypass of rule 4.
   Otherwise it would merge into the line that the store held before that
   write and erase it.

#. While an eviction read (of a fill, a return, a flush step or a WBINV) or a
   tag clear is in P1 to P3, no access to its set is picked, because the victim
   is then in neither the array nor the victim buffer.

#. Table entries are reserved at the pick, beyond those already reserved by
   accesses in P0 to P3, and returned at P3 when they are not used. Every
   eviction read but a return reserves a victim-buffer entry. A return needs
   none, because its victim takes the entry that it leaves. Every update
   reserves a waiting-pool entry with data space. Every port access reserves a
   miss-table entry and a waiting-pool entry, and a lookup or WBINV takes an
   entry without data space while one is free. An access whose reservation
   cannot be made is not picked. Replays and fills go ahead of the ports, so a
   full table always drains. The victim buffer drains by rule 12 while an
   eviction read waits for an entry.

#. A miss is allocated in P3, after a second ID compare, so two misses to one ID
   picked in consecutive cycles share one entry. An access that matches a
   pending entry at its pick joins its waiting list in P3. A WBINV that finds
   its context nowhere, and an access that meets an uncorrectable tag, compare
   the miss table again in P3 and join a miss allocated just ahead of them
   rather than answering out of order. When the fill has been written, the
   waiting requests are replayed in order, and a replay ignores the match with
   its own entry. A replay keeps its waiting-pool entry and pins its miss entry
   until it leaves P3. An entry whose fill has been written or has failed, or
   that was made ready by a cancel (rule 13), is drained once every request on
   its list has been picked for replay. A cancelled replay goes back to the
   head of its list with the requests behind it, so the entry is no longer
   drained until all of them have been picked again. A drained entry is
   matched neither at the pick nor by the second compare, except by an
   access that matched it at its own pick, so a later access takes effect at
   its own P3, behind the replays. A port access is not picked while an access to its ID that matched
   an entry at its pick is in P1 to P3, because it could neither join that
   entry once drained nor pass the request that joins it. An entry whose fill
   has been written or has failed, or that a cancel made ready, is freed once
   the last replay of its list has left P3 and no access in P0 to P3 has
   matched it.

#. A replay that finds its context nowhere (a WBINV earlier in the same list
   dropped it, or moved it to a victim-buffer entry whose write-back
   completed first) reopens its own entry. The entry goes back to the
   fetch state and sends a new read, and MISS_COUNT counts it again. The
   replay that missed stays at the head of the list with the requests behind
   it, and an epoch bit of the entry discards the replays of that list
   already in flight, so that all of them are replayed after the new fill in
   their order. A replay of a fetched entry is answered MISS.

#. A fill is one access. It reads the set, chooses the victim way in P2 and
   writes the new tag (valid, clean) and line into that way at the end of P3.
   A dirty victim enters its reserved victim-buffer entry on the same edge,
   and a clean victim is dropped.

#. A victim-buffer entry holds ID, line, valid, state, rewrite, poison and a
   pin count. A lookup of a buffered ID is a hit from the entry, an update
   merges into it, and a WBINV of it is a hit that has no effect unless the
   entry is marked (below). A refetch that
   races the entry's write-back is answered from the entry, not from host
   memory. An entry is pinned from the P0 match of an access until that
   access leaves P3. Entries send their write address and data in the order
   of allocation. The write data leaves the entry when it is loaded into the
   AXI write queue. An update merged after that marks the entry, and so does
   a merge after its write response is in. The entry is freed when its write
   response is in, it is not so marked and nothing pins it.

   A marked entry whose write response is in goes back to the array (a
   return), so that a context updated more often than once per write round
   trip does not hold its entry. One entry is offered at a time, the
   lowest-numbered one whose write response is in and that is marked or
   pinned by an access in P1 to P3. No port access to the offered entry's
   ID is picked, so the accesses in flight leave within three cycles. An
   unmarked entry is then freed. A return is picked once no access in P1 to
   P3 pins its entry. It
   is a fill whose line is read from the entry in P1 and whose tag is
   written dirty, and it holds its set like a fill, so no access to the
   context is picked while it is in flight. A dirty victim of the return
   takes the returning entry on the edge at which the context is written
   into the array, and otherwise the entry is freed there. A return
   cancelled by a tag error is offered again. A return into a set with an
   uncorrectable tag, or whose victim is a poisoned line that stays in its
   way (section ECC and error handling), is not installed, and the entry is
   written back instead, after the entries already waiting.

   An offered marked entry is written back again, after the entries already
   waiting, instead of going back to the array in two cases. The first is a
   WBINV that hit it while it was marked, so that host memory receives the
   updates that the WBINV was answered with. The second is an eviction read
   that waits for a victim-buffer entry while none is free, because the
   return's victim could be dirty and take the entry again. In the second
   case the entry stays offered, and port accesses to its ID are held, until
   its write response frees it. An eviction read that waits for an entry
   therefore gets one within about two write round trips, whatever the
   traffic at the ports.

#. A tag word of the set read from the array with a single-bit error, or
   with a double-bit error where rule 4 bypasses a clean word of a write that
   the read missed, cancels the access. A flush step is cancelled in the
   same way whichever way holds the error, unless the set also holds an
   uncorrectable word (section ECC and error handling). The check is made in
   P2 on the raw syndromes of the four tag words. The corrected word, or the
   bypassed word,
   is written at the end of the cancelled access's P3. The younger array
   accesses to the same set that are in P1 and P2 while it is in P3 are
   cancelled with it, and no access to that set is picked while a cancelled
   access is in P3 or in the two cycles after. An access that meets an
   uncorrectable tag word is not cancelled, but it holds its set and cancels
   the younger accesses of the set in the same way. A cancelled port access is
   placed in a miss-table entry in a ready state, without a fetch, and is
   replayed from there with its normal status. Later accesses to its ID join
   that entry's list, which keeps their order, until the entry is drained
   (rule 9). A cancelled replay stays in its list, a cancelled fill stays in
   the fill queue, and a cancelled flush step makes the walk start again when
   it reaches its end. An access answered from the victim buffer, or joining a
   miss entry that it matched at its pick, checks no tag word, so it is
   neither cancelled nor counted for a tag error.

Replacement
===========

The victim is the lowest-numbered invalid way of the set. With no invalid way,
it is the way named by a 2-bit round-robin counter, common to all sets, that
advances on each fill that replaces a valid line. The choice is made in P2 on
the tags as bypassed. The counter value is read when the fill is picked and
advances at the end of the P3 of each fill that replaces a valid line, so a
fill picked within two cycles after a replacing fill names the same way. A fill
or return whose victim is a poisoned line that stays in its way (section ECC
and error handling) is not installed and advances the counter too.

ECC and error handling
======================

A single-bit error in a codeword is corrected in the data returned, and
CORRECTED_COUNT counts one for each access that corrects one or more codewords
or tags. A fill or flush step counts when it corrects a codeword of the dirty
line that it moves to the victim buffer; a clean victim's line is dropped and
counts nothing. The array is not scrubbed, so the error stays until the line is
next written. A single-bit tag error is handled by rule 13 of section Ordering and
hazards, and the cancelled access counts once in CORRECTED_COUNT.

An uncorrectable data codeword is flagged from P2 on. The access gets the error
status, an update is not merged, and the codeword keeps its raw bits. A WBINV
of such a line is answered with the error status. A dirty victim with a
flagged codeword (of a fill, a flush step or a WBINV) enters the victim buffer
poisoned, and a clean one is dropped without a count, since the host copy is
good. A poisoned entry sends no write, because AXI4 cannot mark data as bad.
It is counted in POISON_COUNT and logged in ERRLOG, answers the error status
to accesses to its ID, and is left out of the flush's test for an empty
buffer. A write of POISON_RELEASE frees every poisoned entry once nothing pins
it, and the host copy is then the context's content.

The buffer holds at most ``DEPTH`` - 5 poisoned entries (7 at ``DEPTH`` = 12).
The other five sustain the dirty evictions of the workload (section Sizing),
so fills, WBINVs and flush steps go on without software action. A dirty victim
with a flagged codeword that finds ``DEPTH`` - 5 poisoned entries in the
buffer when it reaches P3, counting those that entered at the edge before, is
not moved, and the access writes nothing to the array: its line stays in its
way, valid and dirty, with the flagged codeword, so that every access to the
context meets the codeword and is answered with the error status, whatever the
number of such contexts. A WBINV of it is answered with the error status and
leaves it. A flush step leaves it and goes on, and the flush ends. A fill or
return whose victim it is, is not installed and advances the replacement
counter. The fill's line takes the victim-buffer entry that the fill reserved,
without poison, so the requests waiting for the fill are answered from that
entry with the status MISS, and the entry is written back and freed like any
other. It is usually sent before they replay, so an update among them marks it
for a return. A return's entry is written back again, as for a set with an
uncorrectable tag. Neither waits for a way, so a set whose four ways all hold
such lines still serves its misses and returns, and a context that missed
there misses again once its entry is freed. A fill, return or flush step that
leaves it counts nothing; it is counted when it enters the buffer. The line
enters the buffer poisoned, and is counted in POISON_COUNT, when an access
evicts it with room below the limit, such as the first flush after a release.
POISON_RELEASE frees entries only, so software that finds the flush leaving
poisoned lines in their ways releases, flushes and releases again (integration
notes, Resets).

A double-bit error in a tag word is judged on the words as bypassed. It
answers the error status to every access to that set until software writes
TAG_CLEAR for that set and way. The access that meets it is answered without
replay, holds its set as rule 13 states, and drops the line-store entries of
the set at the end of its P3. A word can go bad in the macro without a write,
and an update from the line store reads no tag word, so the store would
otherwise go on serving updates of the set. The younger accesses that the
hold cancels would have taken a line from the store before the drop, and
they meet the bad word on their replay. An update that takes its line
from the line store or from an access in P1 to P3 reads no tag word and judges
the bypassed words alone, except the word of its own way, which its write
replaces with a clean one. The first such tag is logged in TAGERR_LOG, with
the lowest-numbered bad way. A fill into such a set is not installed, and its
waiting requests get the error status. A flush step beside such a word is not
cancelled by a one-bit error in the set. It picks its way by index and acts on
its own way's word as corrected, and it leaves that way as it is only when that
word is uncorrectable, so that the flush can end. It counts once in
UNCORRECTED_COUNT, and a one-bit error in its own word is not counted in
CORRECTED_COUNT. A tag clear is a write-only access that holds its set like an
eviction read and is never cancelled. A second TAG_CLEAR written before the first is
executed replaces it.

A double-bit error in a tag word read from the array that the bypass replaces
with a clean word of a write that the read missed (a tag rewritten or
corrected by the access in P3, or written in the cycle before) is treated as a
single-bit error. The access is cancelled and replayed with its normal status,
the bypassed word is written again at the end of its P3, and CORRECTED_COUNT
counts one. UNCORRECTED_COUNT and TAGERR_LOG do not change, and the set stays
in service. This is the right outcome because the bad word is the one that
the newer write replaces, so no tag is lost, while reporting it as
uncorrectable would make software clear a way that holds a good, possibly
dirty, line. The access still cannot go on, because its way hit was taken in
P1 from the raw word.

UNCORRECTED_COUNT counts once for each access that sees a double-bit error,
and a victim only when it is dirty. Every poisoned victim comes from an
access that reads its uncorrectable codeword, so ERRLOG logs it as kind 1 and
never logs kind 2.

A fill whose read response is not OKAY is not installed. Its waiting requests
get the error status, the miss entry is freed, and the error is counted and
logged when the fill retires. A request picked after the waiting requests
reads the context again (rule 9). A write response that is not OKAY is counted
and logged. A marked entry then goes back to the array as after an OKAY
response, and any other entry is freed, so host memory may keep the older
copy. Any response code other than 0 is an error, EXOKAY included.

The ERRINJ register flips one or two bits of the next array write that holds
its target, as the ctx_cache interface describes in section Register map.

Flush
=====

A flush is started by a write of CTRL.FLUSH. ``ready`` falls on both ports and
stays low until the flush ends. Requests already in the skid buffers are
still picked. When both skid buffers are empty, the ports are held. The walk
starts when the miss table and the waiting pool are empty, P0 to P3 hold no
port access and no replay, and no context in the victim buffer is marked to go
back to the array or on its way there, so that none is installed behind the
walk. A fill or return whose victim is a poisoned line kept at the limit
finishes without being installed, whatever the other ways of its set hold, so
it never holds the start. It takes one step for each set and way, 1,024 steps
way by way with the set counting fastest, and each step is an eviction read
that reserves a victim-buffer entry. A dirty line goes to the buffer and is
written back. A valid way is left invalid, except a way whose tag word is
uncorrectable and a poisoned line that stays in its way at the poison limit
(section ECC and error handling), and an invalid way is not written. The flush ends when the walk is done
and the victim buffer holds no entry other than poisoned ones.

With all lines dirty, the walk is paced by the victim buffer, which completes
at most one write-back per free entry and host round trip :math:`T_{rt}`. With
:math:`n` entries free of poison the flush then takes about

.. math::

   T_{flush} \approx 1024 \cdot T_{rt} / n

cycles, an estimate of 17,100 cycles (19.1 us) for :math:`n` = ``DEPTH`` = 12
and :math:`T_{rt}` = 200, and 41,000 cycles (45.9 us) at the poison limit,
with :math:`n` = 5.

AXI write channel
=================

A write-back leaves the victim buffer into a write queue of two entries in the
AXI master. Each entry holds AWID, the line address (``ctx_base + id * 32``)
and the 224 context bits. The queue has a load pointer and two read pointers,
one for AW and one for W. An entry is loaded at the edge at which the buffer's
send is taken (``writeback_load``). Into an empty queue, ``axi_awvalid`` and
``axi_wvalid`` rise in the next cycle, which is the same latency as with the
single output register that the queue replaces. AW and W each leave in queue
order on their own handshake, so either may be accepted first, and one channel
can run at most two beats ahead of the other. AXI4 allows both orders, and it
pairs the beats in order because W carries no ID. An entry is free again once
both of its beats are accepted.

A send is taken while the entry under the load pointer is free. That decision
and ``axi_awvalid`` and ``axi_wvalid`` are made from the queue's registers
alone. With ``axi_awready`` and ``axi_wready`` high, a write-back leaves on
every cycle, because the entry whose beats are accepted at one edge is free at
the next, and the other entry takes the next write-back in the meantime. The
queue's order is the order of the sends, so rule 12 of section Ordering and
hazards holds at the ports.

The write response is registered in the AXI master before the victim buffer
sees it, in the cycle after the handshake on ``axi_bvalid``. An entry is
therefore offered for its return to the array, or freed, one edge later than
without the register. This is safe under the buffer's rules. The entry is still
in flight in that cycle, so an update merged into it marks it for a return, as
one merged just after the response would. An entry stays pinned and answers
refetches for one more cycle, which only delays its release. A buffer index is
reused only after the registered response has freed it, so no response can meet
a reused AWID.

Each input of the write channels loads registers only, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - input
     - registers it loads
   * - ``axi_awready``
     - AW read pointer, the entries' address-pending bits, the write-back
       event of WRITEBACK_COUNT
   * - ``axi_wready``
     - W read pointer, the entries' data-pending bits
   * - ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - the response register (valid, index, error)

Before this queue, ``axi_wready`` and ``axi_awready`` decided the send in the
same cycle. Their paths ran from the 560 ps input budget through the send
decision into the victim buffer's pick and into the enable pins of the clock
gates of the write data, which are clocked about 140 ps ahead of the free
registers. The worst of them missed setup by 107.2 ps at global route in run
tree-balance (record closure-1). A second class, from ``axi_bvalid`` through
the response into the buffer's rewrite logic, missed by 73.1 ps after
placement in run write-guide. With the queue, none of these inputs reaches a
clock gate's enable, and the gates of the two entries are enabled by the send
decision and the load pointer only.

The queue adds 275 flip-flops and 7 clock gates. Yosys (``read_slang``,
``synth -flatten``, generic cells) counts 79,263 cells with 15,292 flip-flops
and 232 clock gates before it and 79,625 cells with 15,567 flip-flops and 239
clock gates with it (run write-queue-count).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - reset
     - release
     - what it resets
   * - ``rst_n``
     - two-stage reset synchronizer in clk
     - the whole clk domain: pipeline, tables, victim buffer, AXI interface,
       registers and counters, and the clk side of the APB crossing. All
       contexts are discarded, dirty ones included. The initialization pass
       follows the release.
   * - ``presetn``
     - two-stage reset synchronizer in pclk
     - the pclk side of the APB crossing, except its request toggle. The
       registers and the traffic in clk are not affected.

Both resets are asserted asynchronously and released synchronously. The
other flip-flops have a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. Both clocks must therefore run while a
reset is low. In the shift mode ``scan_mode`` bypasses the synchronizers and
the tester drives the resets.

A reset synchronizer's output falls at once with its reset pin, at any point
of a clock cycle. It reaches only the flip-flops that it resets, whose next
value it fixes, and never the enable or data input of a flip-flop that it
leaves alone, because each such flip-flop could take the assertion at its own
edge. In clk the waiting lists and IDs of the miss table, and the write-back
order queue and the held write-back pick of the victim buffer, keep no reset,
and the core reset is not their enable. The two entries of the AXI write
queue are reset, so the AXI outputs are 0 from the first clk edge after the
assertion. In pclk both resets are registered once before they
reach the transfer logic (``apb_released``, ``core_released``), so that the
request toggle and the 49 held bits of a transfer (write, address, data and
strobes) take an assertion at one pclk edge. ``make unit`` checks this rule on
the RTL as Yosys elaborates it.

An APB transfer crosses by a toggle handshake. At the setup phase the pclk
side captures address, data and strobes and flips its request toggle. The
toggle passes a two-stage synchronizer into clk, the register access is made
in one clk cycle, and the acknowledge toggle returns through a two-stage
synchronizer into pclk, which ends the transfer. The pclk side sees the core's
reset through a reset synchronizer in pclk and the register after it. While it
sees the core in reset, a transfer ends at once with ``pslverr`` and the
request toggle is held at 0. The clk side resets its toggles to 0, so both
sides agree when the core leaves reset. It also sets its error flag, because
the pclk side sees the reset up to a pclk cycle after the clk side, and a
transfer that it completes in that cycle must end with ``pslverr``. A transfer
in progress therefore ends by the third pclk edge after the assertion. For
about three pclk cycles after the core's reset is released, until the release
has passed the synchronizer and the register, a transfer still ends at once
with ``pslverr`` and no effect.

``presetn`` leaves the request toggle as it is. A transfer whose request was
sent before ``presetn`` therefore lands exactly once and gets no response, and
after ``presetn`` the pclk side waits for that transfer's acknowledge before
it starts a new one. A transfer in its setup phase at the first pclk edge
after the assertion can still be sent at that edge, as a whole, and then lands
exactly once.

The minimum length of each reset covers the clearing of the crossing and of
the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - reset
     - what must finish before release
     - time
   * - ``rst_n``
     - The pclk side registers the core's reset at its next edge (up to
       1 pclk) and clears its request toggle at the edge after (1 pclk). The
       cleared toggle must pass the request synchronizer into clk before the
       clk side leaves reset, which its own reset synchronizer delays by two
       clk edges after the release, so that no stale request is seen after the
       release. In simulation that is two pclk periods and one clk period.
       Allowing one more cycle of each clock for a metastable sample adds one
       period of each.
     - 2 T\ :sub:`pclk` + T\ :sub:`clk` = 21.1 ns in simulation,
       3 T\ :sub:`pclk` + 2 T\ :sub:`clk` = 32.2 ns
   * - ``rst_n``
     - Within clk, the first edge after the assertion applies the synchronous
       resets, the skid buffers and P0 to P3 are five stages deep, and the
       request synchronizer, which has no reset, needs two edges to take the
       cleared toggle.
     - 8 T\ :sub:`clk` = 9.0 ns
   * - ``presetn``
     - The first pclk edge while the reset is low returns the transfer state
       to idle. The start of a transfer is held from the second edge, because
       it takes the reset from ``apb_released``, and the synchronizer keeps
       the reset low for two edges after the release.
     - T\ :sub:`pclk` = 10 ns

The unit testbench of the APB crossing, with the core reset pulsed alone at a
fixed length, fails at 3 to 18 ns and passes at 21.1 ns and above (run
reset-lengths, three seeds each), which agrees with the simulation bound of
21.1 ns. The minimum stated for both resets is 4 pclk cycles, 40 ns, with
both clocks running and clk at its functional period. It covers the 32.2 ns
of ``rst_n`` and the 10 ns of ``presetn`` with margin. With clk at 100 MHz the
rows of ``rst_n`` give 50 ns and 80 ns, so ``rst_n`` must then be low for at
least 80 ns.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.120 ns
     - 10 ns
     - pipeline, macros, tables, AXI master, registers and counters
   * - ``pclk``
     - 10 ns
     - 10 ns
     - pclk side of the APB slave, asynchronous to clk

The block has two modes, ``func`` and ``shift``, each with an SDC of its own. In
``func`` the setup uncertainty is 34 ps on clk and 300 ps on pclk, with 8 ps
for hold. In ``shift`` both clocks run at 100 MHz and ``scan_en`` and
``scan_mode`` are 1 by case analysis. The paths between the two clocks are
those of the APB toggle handshake, the toggles and the address, data and read
data that they qualify. They are bounded by a maximum delay rather than cut.

Registers that load under a common enable are clocked through clock gates
(ICGx1 behind the ``clock_gate`` wrapper), whose test enable is ``scan_en``.
The wide registers (miss-table data slots, victim-buffer entries and the two
entries of the AXI write queue) have one gate for each 32-bit word, 239 gates
in all. A gate that drives a few hundred flip-flops needs several buffer
levels below it, so it is clocked that much earlier than the registers that launch its enable, and the
gating check loses the difference (run clock-tree-1). The enables are therefore kept short. A free
miss-table data slot takes the data of every access in P3 that may join a waiting list, before the
second ID compare decides whether it joins, and the victim buffer's poison limit is held in a
register, set from the next state of each entry.

The fill slot's valid decides the pick, and the pick selects the data of
the P1 registers, 224 bits wide. The slot's valid is therefore made from
registers of the victim buffer and the fill queue through a few gates.
Whether an access in P1 to P3 holds the entry offered for
return is registered one cycle ahead, from the offer's next state and the
matches that those stages will hold. The pick's data is chosen as if no
fill were valid, and the slot's valid selects between that and the fill's
line last.

The P1 registers load whenever a source of the pick waits, whether or not
it is picked, so that the enable of their clock gates is made from registers
and not from the pick. Nothing reads them while ``p1_valid`` is 0.

The clk tree is built from the clock pin at the centre of the north edge. The
macros' clock pins are joined to the register tree after it is built, so that
a macro is not clocked earlier than the flip-flops around it. Gated branches
are balanced with the free ones. The pclk tree is local to the west end.

The tree is built in these steps, with the sizes below.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - step
     - size
     - reason
   * - each clock gate moved to the middle of its registers, and cloned by
       location where they spread
     - 64 registers or 60 um a clone
     - a gate with a shallow branch is clocked only about 90 ps ahead of its
       registers, and no gated branch crosses the die
   * - a tree buffer every 40 um, leaves of at most 30 um, and gates
       clustered four to a net within 20 um
     - 40, 30 and 20 um
     - no leaf net runs round a macro, so global route changes the estimate
       little
   * - registers more than 40 um from their driver get a buffer of their own
     - 40 um
     - clock pin slew at TT under 60 ps
   * - delay buffers ahead of the free registers taken out while those arrive
       later than the gated ones
     - 10 ps early
     - global route slows the free tree's long nets about 15 ps more than the
       gated branches
   * - a port register more than 35 ps from the mean arrival moved to a
       nearer leaf of its branch
     - 60 um, three to a leaf
     - port budgets count from the mean arrival, and the port skew limit is
       56 ps

Floorplan
=========

The outline is a 3:1 rectangle with its long edges north and south, sized for
52% utilization (cells, taps and macros over the core) at the floorplan, and
was fixed at RTL freeze from the frozen netlist (run first-pass): the die is
393.660 x 131.220 um (51,657 um\ :sup:`2`) and the core 380.700 x 126.900 um
(48,311 um\ :sup:`2`), which 25,060 um\ :sup:`2` of cells, taps and macros
fill to 52% at the floorplan. The floorplan script takes these figures as
fixed (470 rows of 0.27 um and 7,050 sites of 0.054 um, with margins of 6.48
and 2.16 um), so later synthesis changes move the utilization and not the
outline. The layout check reports the starting utilization that each netlist
gives in this outline. The figures were derived once from the cell area
:math:`A_{cells}` counted at synthesis (with scan flip-flops and taps) and the
macro area :math:`A_{macros}`:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   H = \sqrt{A_{core}/3}, \qquad W = 3H

The figures below are the frozen outline of run first-pass, except the macro
sizes, which are the kit's. Sizes marked as derived are computed from them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - size
     - value
   * - fakeram_256x128
     - 16.72 x 84.0 um, 1,404.5 um\ :sup:`2`
   * - fakeram7_256x34
     - 8.93 x 42.0 um, 375.1 um\ :sup:`2`
   * - macro area, 8 + 4 macros
     - 12,736 um\ :sup:`2`
   * - die, W x H
     - 393.660 x 131.220 um, 51,657 um\ :sup:`2`
   * - core, W x H
     - 380.700 x 126.900 um, 48,311 um\ :sup:`2`
   * - utilization at the floorplan
     - 52% (run first-pass, 25,060 um\ :sup:`2` of cells, taps and macros)
   * - macro row
     - x = 82.0 to 311.6 um, 229.6 x 86.2 um
   * - band above the row
     - 40.7 um (derived)
   * - each end beside the row
     - 75.5 um (derived)

The twelve macros stand in one row flush with the south core edge, across the
middle of the block. From west to east they are the low data macros of ways 0
to 3, the four tag macros in two stacks of two (ways 0 and 1, then 2 and 3),
and the high data macros of ways 0 to 3. The two macros of a tag stack stand
2.16 um apart, so that the router can reach the top pins of the lower one
(run route-trial), and a stack is 2 x 42.0 + 2.16 = 86.16 um tall, 2.16 um
more than a data macro. The kit's macros have their pins on the west
edge, so the western macro of each pair is mirrored (MY) and both pin edges
open onto a common channel, in which the first level of the way select is
placed. The row holds five pairs and is

.. math::

   W_{row} = 8 \cdot 16.72 + 2 \cdot 8.93 + 5\,c + 4\,g
           = 151.6 + 5\,c + 4\,g \ \mathrm{um}

wide, with a channel :math:`c` of at least 14 um, so that its rows receive tap
cells and hold the first select level, and a gap :math:`g` between the backs of
neighbouring pairs. With c = 14 um and g = 2 um the row is 229.6 um wide. Each
macro has a halo of 1 um. The macros block M1 to M4 only, so M5 to M7 signals
pass over them.

The band above the row holds P0, P3, the line store, the request skid buffers
and the response registers, under the north pins. The request and response
data pins are interleaved bit by bit over the centre of the north edge
(``req0_data[i]``, ``req1_data[i]``, ``rsp0_data[i]``, ``rsp1_data[i]``), so
that the merge and response logic of each bit is local. The north edge carries
1,026 pins (both request and response ports, ``clk`` and ``rst_n``) on about
7,290 M5 tracks. The 896 data pins at a pitch of four tracks (0.192 um) span
172 um, and ``clk`` and ``rst_n`` are placed among them at the centre.

The west end holds the APB slave, the register file, the miss table, the
waiting pool, the fill queue and the AXI read channels. The APB pins, ``pclk``
and ``presetn`` are on the west edge, and the 338 AXI read pins (AR and R) on
the south edge west of the row. The east end holds the victim buffer and the
AXI write channels, with their 372 pins (AW, W and B) on the south edge east of
the row, and the scan pins on the east edge. North and south carry 1,736
signal pins together.

Power grid
==========

The standard-cell rails on M1 and M2 are strapped on M5 and M6, and straps on
M7, M8 and M9 carry the current across the block. Signals stay on M1 to M7, so
the M7 straps take 0.544 um of every 10.8 um of that layer. Every pair of
neighbouring strap layers is joined by its own vias. A stack from M5 straight
to M8 leaves M6 and M7 pads as tall as the M8 strap, which break the kit's
width and enclosure rules (run route-trial). Above M6 the via arrays are drawn
at a cut pitch of 0.078 um (0.114 um between M8 and M9), because the default
arrays break the cut spacing of the kit's rules. The block's supply pins are
its M9 straps, where the chip grid joins it. The macros' M4 supply stripes are
crossed by the M5 straps of a macro grid.

The requirements assume 6 mW for each fakeram_256x128 and 2 mW for each
fakeram7_256x34 at full rate, 56 mW in all. Sign-off adds each macro's Liberty
clock power to that figure. The Liberty gives 1.345 pJ for each clock edge,
2 x 1.345 pJ x 893 MHz = 2.4 mW a macro, so the macros count as about 85 mW and
the block as about 150 mW. These figures rest on abstract SRAM models and are
estimates.

The static drop must stay within 3% of the supply on each rail. At the
typical corner (0.7 V) that is 21 mV at about 214 mA, so the grid must present
an effective resistance of no more than about 0.1 ohm from the M9 pins to the
farthest cell.

Scan and test
=============

All flip-flops but those of the reset synchronizers are scan flip-flops. After
placement they are chained by location into 16 chains: 15 in clk on
``scan_in[14:0]`` and ``scan_out[14:0]``, and one in pclk on ``scan_in[15]``
and ``scan_out[15]``. No chain ends on the first stage of a synchronizer. The
kit's scan flip-flop (SDFH) has only an inverted output, so a chain inverts at
every stage, and a chain of odd length ends on an inverter, so that
``scan_out`` equals ``scan_in`` delayed by the chain length. The first scan
input of each chain is ``scan_in`` gated with ``scan_en``, and so is each
chain's output, so ``scan_out`` reads 0 whenever ``scan_en`` is 0.

In the placed run with ``DEPTH`` = 16 the clk chains hold about 1,060
flip-flops each and the pclk chain 87, so a load takes about 10.6 us at
100 MHz. The budgets of the scan ports in both modes are given in the
ctx_cache interface, section Scan ports.

The ERRINJ register flips chosen bits of the next array write, so that
single-bit and double-bit errors in data and tags can be tested from the ports
and from APB.

Sizing
======

``DEPTH``, the number of victim-buffer entries, is the sizing parameter. It is
set after the first synthesis to the value in 12 to 24 that brings the cell
count nearest the estimate of 50,000.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - synthesis run
     - ``DEPTH``
     - cells
   * - first synthesis
     - 16
     - 82,424
   * - after the first timing fixes
     - 16
     - 88,365
   * - after the first timing fixes
     - 12
     - 80,528
   * - RTL freeze (one clock gate per word)
     - 12
     - 82,045

An entry costs about 1,960 cells (derived from the two later counts), so every
allowed depth is far above the estimate, and ``DEPTH`` is 12, the smallest
allowed. The count stays within the specification's ceiling of 100,000 cells.

A victim-buffer entry is held from the edge at which its victim enters the
buffer until its write response is in, about one host round trip
:math:`T_{rt}` (200 cycles in the workload). An entry merged into after its
write data left is held until its return is picked, at most four cycles longer
while no miss entry replays, because accesses to its ID are held while it is
offered (rule 12). A context that stays active therefore holds an entry no
longer than that, and one written back again while an eviction read waits
holds it for one more round trip. A return whose victim is a poisoned line
kept at the limit is written back again too, so a context of a set whose ways
all hold such lines holds an entry for as long as it stays active. A fill
whose victim is such a line holds an entry for about one round trip, clean or
not. The buffer absorbs a burst of ``DEPTH`` back-to-back dirty evictions from
empty, and sustains

.. math::

   r_{max} = DEPTH / T_{rt}

dirty evictions per cycle, 0.06 (one every 16.7 cycles) at ``DEPTH`` = 12.
The eviction read of eviction ``DEPTH`` + 1 of a back-to-back burst waits for
the first write response of the burst, about :math:`T_{rt} - DEPTH` cycles
(188 cycles). In the workload, one packet in sixteen has a dirty victim, one
every 48 cycles, which needs about 200 / 48 = 4.2 entries. The round trip at
which ``DEPTH`` entries still sustain that rate is :math:`48 \cdot DEPTH`
cycles, 576 cycles (645 ns).

Poisoned entries count against ``DEPTH`` until they are released, so the
limit on them is set by the entries that the workload needs. Counted from the
pick of its eviction read to the registered write response, an entry is held
for about :math:`T_{hold} = T_{rt} + 6` cycles, 206 cycles. The goal of 333
packets per 1,000 cycles, with one packet in sixteen evicting a dirty line,
asks for 333 / 16 = 20.8 dirty evictions per 1,000 cycles, which need

.. math::

   n \ge 0.0208 \cdot T_{hold} = 4.3

entries, so five. The buffer therefore keeps at most ``DEPTH`` - 5 poisoned
entries, and five entries also cover the four eviction reads that P0 to P3
can hold at once. At that limit the five entries sustain
:math:`5 / T_{hold}` dirty evictions per cycle, one every 41 cycles, which
bounds the workload at 16 x 5 / 206 x 1,000 = 388 packets per 1,000 cycles,
and they sustain one every 48 cycles up to a round trip of
5 x 48 - 6 = 234 cycles. Four entries would bound it at 311 packets per
1,000 cycles, below the goal. The workload of the testbench, run in a scratch
copy with poisoned entries made ahead of its packet phase, gave 361 packets
per 1,000 cycles with 7 and 295 with 8 under the former limit of
``DEPTH`` - 4 (record buffer-review). The bench runs do not measure it. Fills
whose victims are poisoned lines kept at the limit also take entries, and
no run measures the rate with such lines in the array.

The miss table is sized the same way. One packet in eight missing gives a miss
every 24 cycles, so about 200 / 24 = 8.3, or 9, misses are pending on
average. Nine pending misses with a lookup and an update each, plus four
accesses in flight, need 22 waiting-pool entries and 13 data entries. The
pool has 32 entries, 16 of them with data space, and the miss table 16
entries, which leaves room above that mean for bursts of misses. With the
frozen RTL the workload does not depend on the difference: cut to 24 entries
(16 with data space) the pool gave 362 packets per 1,000 cycles, against 363
with 32 entries (run pool-trial).

Protocol model
==============

The rules of section Ordering and hazards were checked in two Murphi models
before the RTL of the pipeline and its tables was written. ``make model`` runs
them with rumur outside CI.

Models and sizes
----------------

Both models are at the smallest size at which requests collide. Three context
IDs are used, of which 0 and 1 map to set 0 and ID 2 to set 1. There is one way
per set, and a context has two words of one bit each. The miss table, the
victim buffer and the line store have two entries. An update inverts one word
as it stands when the request is accepted, so that a lost update shows in the
data.

The message model holds the messages between the pipeline, the miss table with
its waiting pool, the victim buffer and host memory. The AXI channels are
explicit messages (AR, R, AW with W, B) with ARID the miss index and AWID the
buffer index, and a message that arrives in a state that does not expect it is
an error. An access takes effect atomically when it is picked. The model covers
both ports, fills with clean and dirty victims, merges into the buffer,
returns of buffered contexts to the array, a refetch racing a write-back,
WBINV, flush, poisoned entries with their limit and release, poisoned lines
that stay in their ways at that limit with the fills and returns that meet
them, and AXI error responses.

The pipeline model runs the pipeline cycle by cycle. It holds P1 to P3, the
pick with its priority and port alternation, the write cycle of the access in
P3, the set compare and bypass, the line store with its P0 rule, the set
interlock, the entry reservations, the miss table, a waiting pool of three
entries (two with data space), the fill queue, the victim buffer with pins
and returns to the array, the flush start condition and a walk of two steps. It also holds the tag and
data errors with the cancel of rule 13. A cancelled port access joins the
miss-table entry of its ID, or takes an entry that is ready without a fetch,
and is replayed from there. A cancelled replay goes back to the head of its
list, a cancelled fill stays at the head of the fill queue, and a cancelled
flush step makes the walk run again. The set is held while a cancelled access
is in P3 and for two cycles after. Entries are drained as in rule 9, and a
port access waits while an access to its ID that joined an entry is in P1 to
P3. The compares in P3 see an entry as drained or not as it was before the
pick of the same edge, as the RTL's registers do. No stall or bypass is added
beyond those of this specification.

Both models start with the limit of poisoned entries reached, so that a dirty
line whose codeword becomes uncorrectable stays in its way. With one way per
set, such a line fills its set as four of them fill a set of the RTL, and every
fill or return into that set meets it. When the error appears, each model
chooses whether software will write POISON_RELEASE later or never, so that
progress is also checked without a release.

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - property
     - check
   * - ownership
     - A context is held in at most one of a valid way, a buffer entry and a
       miss entry that waits for its read data.
   * - data
     - Every response returns the latest update in effect order, and the home
       of every context (way, buffer entry, else host memory) holds that
       value.
   * - poison
     - A context whose dirty line became uncorrectable is answered with the
       error status until its entry is released or the line store rewrites
       the line.
   * - order
     - Per port and per ID, requests take effect in the order of acceptance.
   * - flush
     - When a flush ends, host memory holds every update and no way is dirty,
       except for poisoned lines and ways with a two-bit tag error.
   * - progress
     - From every state, a state is reachable in which every accepted request
       is answered and no flush runs (rumur liveness), with or without a
       later release. The message model also checks for deadlock.

Order is checked per ID because requests to different contexts can be
answered out of order, which the response's ID and opcode allow for.

Runs
----

``make model`` runs the message model once and the pipeline model at three
sizes. Each verifier is generated with three threads and compiled with
``-O2 -mcx16``. The flush run updates word 0 only, which keeps each run well
within its limit of five minutes. The figures are from run model-set, in
which ``make model`` took 4 min 31 s with generation and compilation. Every
run reported no error. The verifier of the message model peaked at 192 MiB
of resident memory, and no process of ``make model`` went above 217 MiB.

.. list-table::
   :header-rows: 1
   :widths: 22 44 18 16

   * - run
     - workload
     - states
     - time
   * - messages
     - 3 requests, one flush, one error
     - 2,923,318
     - 80 s
   * - pipeline-traffic
     - 3 requests
     - 739,535
     - 26 s
   * - pipeline-flush
     - 3 requests, one flush, updates of word 0
     - 1,588,898
     - 73 s
   * - pipeline-errors
     - 2 requests, one flush, one ECC error
     - 973,396
     - 43 s

The requests are spread over both ports in any order and at any time, and host
memory answers after any delay. An error is an uncorrectable data codeword, a
one-bit or two-bit tag error, or an AXI error response (message model only),
at any time.

``make model-faults`` runs each model with one fix switched off and passes
only if each variant stops with its expected error. In run model-set it
took 5 min 29 s. A search stops at its first error, so the count of states
before it, and for fault-flush-start which of the two checks of a flush's end
fails first, varies with the timing of the threads.

.. list-table::
   :header-rows: 1
   :widths: 22 20 42 16

   * - variant
     - run size
     - error found
     - states
   * - fault-line-store
     - pipeline-traffic
     - response data is not the latest update
     - 20,127
   * - fault-flush-start
     - pipeline-flush
     - flush done with a dirty context, or without every update in host
       memory
     - 14,529
   * - fault-reservations
     - pipeline-traffic
     - update data has no waiting-pool entry
     - 174,092
   * - fault-poison
     - pipeline-errors
     - flush never ends (liveness)
     - 907,218
   * - fault-tag-double
     - pipeline-errors
     - access replayed forever (liveness)
     - 1,052,553
   * - fault-tag-write
     - pipeline-errors
     - array read and tag correction on one edge
     - 83,369
   * - fault-cancel-order
     - pipeline-errors
     - effect order differs from acceptance
     - 19,989
   * - fault-replay-reopen
     - messages
     - replay missed
     - 15,973
   * - fault-poison-keep
     - pipeline-errors
     - poisoned context answered without an error
     - 24,249
   * - fault-message-poison-keep
     - messages
     - poisoned context answered without an error
     - 15,266
   * - fault-kept-set
     - pipeline-errors
     - fill never completes (liveness)
     - 948,230
   * - fault-message-kept-set
     - messages
     - deadlock
     - 12,049

Counterexamples
---------------

The first five variants are the four cases of rows SR-1 to SR-4 of the
ctx_cache design review, the last of which has two parts. With its fix
switched off each model shows the failing case, and with every fix in force
the runs above find no error.

* Line store. An update from the store merged into the store's line, which
  did not yet hold the word of an older update in P1, and wrote after it, so
  the older update was lost. Fixed by rule 6.
* Flush start. An update that was to miss was in P1 when the flush was asked.
  The tables were still empty, so the walk passed its set, and the fill and
  the replayed update dirtied the context behind the walk. Fixed by the start
  condition of section Flush.
* Reservations. A third update to a pending context was picked because a pool
  entry was free, but that entry had no data space. Fixed by rule 8. The same
  rule for the buffer entries of WBINV and flush steps is in the model, but
  its failing case needs more requests than the run size allows and is not
  shown.
* Poisoned entry. A poisoned victim of a flush step never got a write
  response, so the flush waited for ever. Fixed by holding poisoned entries
  until POISON_RELEASE and leaving them out of the flush's test.
* Two-bit tag error. The rewritten tag was still wrong, so the access was
  cancelled again, ahead of every port, for ever. Fixed by answering a
  two-bit tag error with the error status and no replay.

The next three variants are faults of the plan that the models found. The
last four restore former rules of a poisoned victim at the limit, one in each
model: its drop (row PC-16 of the ctx_cache design review), and the cancel of
a fill or return whose victim it is.

* Tag correction write. A lookup cancelled for a one-bit tag error writes the
  corrected tag at the end of its P3. A lookup makes no write, so a read
  could be picked into that edge, and the single-port macro would be read and
  written at once. Fixed by rule 3, under which a cancelled access in P3
  counts as a write. The cancel is known one cycle ahead, at the end of P2.
* Cancel order. Lookup L and then update U of context 0, which was in the line
  store, were accepted on one port. L met a one-bit tag error and was
  cancelled in P2. U came from the line store, read no tag and was not
  cancelled. It was picked before L's miss-table entry existed, so it took
  effect before L's replay and was answered first. Fixed by cancelling the
  younger accesses to the set with L, which then join L's entry behind it,
  and by holding the set until they have (rule 13).
* Replay that misses. An update, a WBINV and a lookup waited on one miss
  entry. After the fill the WBINV moved or dropped the context, and the
  lookup's replay found it nowhere, for which there was no rule, because a
  replay ignores its own entry. Fixed by rules 9 and 10. The replay reopens
  its entry, and a replay keeps its pool entry and pins its miss entry until
  it leaves P3.
* Poisoned victim dropped. With the limit of poisoned entries reached, a
  flush step (pipeline model) or a fill (message model) dropped a poisoned
  dirty line, and a later WBINV or lookup of its context was answered without
  an error. The data check does not see it, because the drop makes the host
  copy the latest value, so both models check that a context whose dirty line
  became uncorrectable is answered with an error until its release. Fixed by
  keeping the line in its way (section ECC and error handling).
* Fill over a kept line. A dirty line in set 0 became uncorrectable with the
  limit reached and no release to follow, while a fill of another context of
  set 0 was queued. The fill was cancelled because its victim stayed, and with
  one way per set each later pick met the same victim, so the fill queue's
  head never retired. The waiting request was never answered (pipeline
  model), and in the message model the flush waited for the miss table and
  no rule was enabled. Fixed by putting the fill's line in the buffer entry
  that the fill reserved and answering its waiting requests from there.

The testbench cases of these counterexamples are named in the ctx_cache
design review, rows SR-1 to SR-4, MC-1 to MC-3 and PC-16. The fill over a
kept line is covered by testbench cases ``tables_poisoned_set_fill`` and
``tables_poisoned_set_return``.

Decisions taken in the models
-----------------------------

The models had to settle points that the plan left open. These are now rules
of this specification.

* A request takes effect at P3, and a waiting request at the P3 of its replay
  (rule 1).
* A line-store update takes the store's line when it is picked. Under rule 6 no
  write to that line can land before P1, so this is the same as taking it in
  P1.
* A waiting lookup or WBINV takes a pool entry without data space while one is
  free, so that it cannot take the data space that an update has reserved
  (rule 8).
* A flush step whose own way has a two-bit tag error leaves that way as it is,
  and the steps of the other ways of the set go on. The context in that way
  stays out of the flush's guarantee until the tag is cleared.
* POISON_RELEASE frees a poisoned entry once nothing pins it, and the host copy
  is then the context's content.
* A write response with an error on a marked entry returns its context to the
  array. On any other entry it frees the entry, and the update is lost and
  logged.
* A marked entry goes back to the array once no access in P1 to P3 pins it,
  ahead of the fill queue and one at a time, and the walk of a flush starts
  only when no entry is marked or on its way back (rule 12).
* A WBINV that hits a marked entry, or one whose context is to go back to
  the array, sends the entry out again as a write-back instead (rule 12).
* A poisoned victim that finds the limit of poisoned entries reached stays in
  its way, valid and dirty, and answers the error status to every access until
  it enters the buffer and is released.
* A fill whose victim stays completes without installing. Its line takes the
  buffer entry that the fill reserved, unpoisoned, and its waiting requests
  are answered from that entry. A return whose victim stays is written back
  again. Neither waits for another way, so a set whose every way holds such a
  line holds no fill, return or flush.
* A WBINV of a line with an uncorrectable codeword is answered with the error
  status. A dirty line goes to the buffer poisoned and a clean one is dropped.
* An update from the line store writes the whole line, which would clear a
  flagged codeword. A line with an uncorrectable codeword, or from a set with
  an uncorrectable tag, is therefore never loaded into the store.

What the models leave out
-------------------------

* The pipeline model does not have the update forwarding of rule 5, the
  three-cycle line bypass by ID of rule 4 (it takes the array content at P3
  instead), or the hold of write-only picks for a blocked read.
* The pipeline model stands in for the epoch bit of rule 10 with a simpler
  step. When a replay reopens its entry, the later replays of that list are
  taken out of P0 to P3 at once and put back at the head of the list in their
  order, where the RTL lets them run on without effect. They therefore stop
  pinning entries and reserving write cycles two cycles early.
* A cancel in the pipeline model cancels every younger access of the set in
  P1 and P2, while the RTL cancels only those that read the array. An access
  answered from the victim buffer or waiting on a miss entry is not in the
  array, so this changes no outcome that the model checks.
* The pipeline model replays the lists of several entries interleaved,
  while the RTL replays one entry's list before it chooses another. This
  covers more orders than the RTL allows.
* Tag errors are a state of the set, which an access sees when it is picked.
  The bypass of tag words in P2 is not modelled, so a double-bit error under a
  clean bypassed word (section ECC and error handling) is checked only by the
  testbench (case ``ecc_tag_bypass``). The hold of rule 13 behind an access
  that meets an uncorrectable word, and the line-store drop with it, are not
  modelled.
* Both models use one way per set, so victim choice, the round-robin counter
  and a tag error in another way of an access's set are not checked.
* Larger workloads exceed five minutes, so the pipeline model runs with at
  most three requests, and with two when an error is injected. At these sizes
  it does not reach the case that the hold of rule 9 covers, which needs two
  waiting requests, a write that holds the second replay back, an update
  that joins and a later request of its port (testbench case
  ``review_join_order``). The fault of review row PC-6, a list kept busy by
  endless traffic to one context, lies beyond any bounded request count. The
  flush run updates word 0 only, so merges of two words around a flush are
  checked in the message model and the traffic run, not together with the
  walk.
* The message model makes every access atomic, so pins, bypass and
  reservations are checked only in the pipeline model.
* Neither model has TAG_CLEAR, single-bit data errors (which are corrected
  without any effect on the protocol), the error-injection register, APB
  timing or resets. Errors appear in the array at any time rather than
  through a write.
* AW and W form one message in both models. In the RTL they are loaded into
  the write queue together and leave on their own handshakes, but both carry
  what the entry held at the load, and host memory takes the write only when
  both have arrived, so the one message stands for the pair. The one-cycle
  register of the write response is a longer host delay, which the message
  model allows. The pipeline model has no AXI error responses. A write-back
  may be issued from any waiting buffer entry, not only in the order of rule
  12, which covers more cases than the RTL allows.
* With two buffer entries the models keep at most one poisoned entry, where
  the RTL keeps ``DEPTH`` - 5. With one error in a run the limit is reached
  only through poisoned entries of contexts outside the model, which both
  models hold from reset and free at the first release. With one way per set,
  a kept line always fills its set. A fill or return into a set in which
  another way can take it, and the advance of the replacement counter past a
  kept way, are not modelled. Nor are CORRECTED_COUNT, UNCORRECTED_COUNT and
  POISON_COUNT, and the models do not check HIT against MISS, so the MISS
  status of a request answered from a fill's buffer entry is not checked by
  them.
* A return that moves a dirty victim to the buffer needs four requests, and a
  return that meets a tag error needs three requests and an error, both
  beyond the run sizes. The swap of a dirty victim into the returning entry
  and the cancelled return, or one written back for a tag error, are checked
  only by the testbench (+test=tables, +test=random). A return written back
  again over a kept line is reached by the errors run and the message model.
  The message model puts a dirty victim in any free entry.
* The pipeline model offers a return in the first cycle in which no access in
  P1 to P3 pins its entry. The RTL offers the entry one cycle after its
  response, holds new port accesses to its ID from then on and picks the
  return once the accesses in flight have left, so it goes up to three cycles
  later.
* Both models send a marked entry that a WBINV hit out again as a
  write-back, but no run reaches it. It needs an update, a WBINV that moves
  the context to the buffer, an update after the write data left and a
  second WBINV, four requests. Neither model writes a marked entry back
  again while an eviction read waits, which needs a full buffer of marked
  entries, or holds accesses to an offered entry, and both free an unmarked
  entry without that hold. These rules are checked only by the testbench
  (+test=tables).

Measured figures
================

The workload run of the testbench prints these figures, which the sign-off
goals read. Its host model answers reads and writes after 200 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - figure
     - measured as
     - goal
     - measured
   * - ``hit_latency_cycles``
     - edges from request handshake to response sample, uncontended hit
     - at most 5
     - 5 (runs rtl-checks-3 and rtl-checks-4)
   * - ``access_rate_per_kcycle``
     - accepted accesses per 1,000 cycles, all-hit lookups offered on both
       ports every cycle
     - at least 1,000
     - 1,000 (runs rtl-checks-3 and rtl-checks-4)
   * - ``packet_rate_per_kcycle``
     - lookup-and-update pairs per 1,000 cycles, both ports saturated, one
       packet in eight missing, half of those with a dirty victim
     - at least 333
     - 363 (runs rtl-checks-3 and rtl-checks-4)
