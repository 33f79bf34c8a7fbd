=======================
ctx_cache specification
=======================

ctx_cache is one slice of the connection-context staging cache of the DPU.
It holds 1,024 contexts of 224 bits for the packet pipelines of one 200 Gb/s
port, and it fetches contexts from host memory and writes them back over an
AXI4 master with 256-bit data. Two request ports and two response ports face
the pipeline cluster. An APB4 port on its own clock holds the enable, the flush
control, the context base address, the counters and the error logs.

The block is built flat on ASAP7 at 893 MHz (1.120 ns) with about 50,000
standard cells and twelve SRAM macros. The clock is three times the 297.6 Mpps
packet rate of a 200 Gb/s port, so a minimum-size packet has three cycles: a
lookup, an update and a slot for a fill or an eviction. The ports, their timing
and the registers are specified in the ctx_cache interface.

Function
========

A context is named by a 24-bit ID. The store is four-way set-associative over
256 sets, with the set index in id[7:0] and the tag in id[23:8]. A lookup
returns the context. An update merges up to seven 32-bit words into it under a
word mask, marks it dirty and returns the result. A write-back-and-invalidate
(WBINV) moves a dirty context to host memory and drops a clean one.

A request that misses allocates one of 16 miss-table entries, which reads the
context from host memory at ``ctx_base + id * 32``. Requests that arrive for a
context while its fetch is pending wait in a waiting pool of 24 entries, of
which 16 can hold update data. The fill installs the context in a way of its
set. A dirty victim of the fill goes to the victim buffer, which writes it back,
merges later updates into it and answers the accesses to it until its write
response is in.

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
macros of one way.
The macros have no write mask, so a write replaces whole macro words and an
update of part of a line needs the old line.

After ``rst_n`` is released, an initialization pass writes the invalid tag into
the four tag macros, one set a cycle, and the request ports are
not ready for those 256 cycles. The data macros are not initialized, because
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
       which read at edge 1. ID compare against all victim-buffer,
       miss-table and line-store entry. Set compare against the accesses in
       P1 to P3.
   * - P1
     - 1 to edge 2
     - Macro read data (clock to output 218 ps, an estimate from the abstract
       model). Raw tag compare and way hit, with the tag syndromes computed
       beside it. 4:1 way select of 256 raw bits. Pre-select of the matching
       victim-buffer entry. Merge of an update whose line is in the line
       store.
   * - P2
     - 2 to edge 3
     - SEC-DED correction of the four codewords. Tag syndrome check. Victim way
       of a fill.
   * - P3
     - 3 to edge 4
     - Priority pick of the newest in-flight write to the set, then the victim
       buffer, then the array. Masked merge of an update that read the array.
       ECC encode. The response register and the macro write are clocked at
       edge 4.

The response is valid in the cycle after edge 4 and is sampled at edge 5, so
the hit latency is 5 cycles. Each cycle that a request waits in its skid
buffer adds one cycle. The way select and the forwarding pick sit in separate
stages, so the wire from the far macros meets only the raw tag compare and a
4:1 select in P1. That path is expected to be the critical one.

Slot accounting and throughput
==============================

The arbiter picks one access a cycle (a pick slot). The array does one read of
all twelve macros or one write of one way per clock edge (an array cycle). A
read uses the array cycle at the end of its P0. A write uses the one at the
end of its P3, three cycles after its pick, and reserves it when it is picked.
No read is picked into a reserved cycle, only an access that writes without
reading.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - access
     - pick slots
     - array cycles
   * - LOOKUP
     - 1
     - read
   * - UPDATE whose line is in the line store
     - 1
     - write
   * - UPDATE whose line is not in the line store
     - 1
     - read and write
   * - WBINV, fill, flush step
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
therefore keeps both its pick slot and its array cycle for a fill or an eviction. A
dirty victim costs no array cycle, since it leaves through the AXI write
channel.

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
the goal of 333 packets per 1,000 cycles with one packet in eight missing. Hits alone are accepted at one access a
cycle, 1,000 accesses per 1,000 cycles over both ports.

Line store
==========

The line store holds eight entries (ID, set, way, state, line) of the lines
most recently returned from the array by hits. An update whose ID matches an
entry in P0 takes its old line from the entry, merges in P1 and only writes,
which saves the array read. The entries are kept current by each write to
their set and way. An entry is dropped when its way is written with another ID
or invalidated.

A lookup loads its line at the end of its P3, so an update finds the line when
it is picked at least four cycles after its lookup and before eight other
lines have been loaded. At the full packet rate one new line is loaded every
three cycles, so the eight entries cover 24 cycles (about 27 ns) from the
lookup's pick to the update's pick. A packet pipeline that sends its update
after the lookup's response, five cycles after acceptance, has about 19 cycles
for its work. An update beyond that distance is still correct and costs one
more array cycle, because it reads the array first.

Ordering and hazards
====================

These rules form the protocol of the pipeline and its tables. Two Murphi
models check them at tables of two entries: a message model of the exchanges
between the pipeline, the tables and host memory, and a pipeline model that
follows the stages cycle by cycle.

#. Requests take effect in the order in which they are picked, and a request
   that waits for a fill takes effect at its replay. Each port's requests are
   picked in the order of acceptance. The arbiter alternates between the ports when
   both hold a request, so two requests to one ID accepted on the same edge on
   both ports take effect one after the other, in either order.

#. The pick goes to a replay, then a fill, a tag clear, a flush step and the
   ports, in that order. No fill is picked while a miss entry is replaying.

#. An access that writes the array reserves its write cycle when it is picked,
   and no read is picked into a reserved cycle.

#. A read picked while an older write to its set is in P1 to P3 takes that
   write's tags and line, found by the set compare in P0. P3 picks the newest
   such write ahead of the victim buffer and the array.

#. A line-store match is ignored while an older write to the same set is in P1
   to P3. The update then reads the array and takes the bypass of rule 4.
   Otherwise it would merge into the line that the store held before that
   write and erase it.

#. While an eviction read (of a fill, a flush step or a WBINV) is in P1 to P3,
   no access to its set is picked, because the victim is then in neither the
   array nor the victim buffer.

#. Table entries are reserved at the pick, beyond those already reserved by
   accesses in P0 to P3, and returned at P3 when they are not used. An eviction
   read reserves a victim-buffer entry. An update reserves a waiting-pool data
   entry. A port access reserves a miss-table entry and a waiting-pool entry.
   An access whose reservation cannot be made is not picked. Replays and fills
   go ahead of the ports, so a full table always drains.

#. A miss is allocated in P3, after a second ID compare, so two misses to one ID
   picked in consecutive cycles share one entry. An access that matches a
   pending entry joins its waiting list in P3. When the fill has been written,
   the waiting requests are replayed in order, and a replay ignores the match
   with its own entry. An entry is freed when its fill has been written, its
   waiting list is empty and no access in P0 to P3 has matched it.

#. A fill is one access. It reads the set, chooses the victim way in P2 and
   writes the new tag (valid, clean) and line into that way at the end of P3.
   A dirty victim enters its reserved victim-buffer entry on the same edge,
   and a clean victim is dropped.

#. A victim-buffer entry holds ID, line, valid, address-sent, data-sent,
   rewrite, poison and a pin count. A lookup of a buffered ID is a hit from
   the entry, an update merges into it, and a WBINV of it is a hit with no
   effect. A refetch that races the entry's write-back is answered from the
   entry, not from host memory. An entry is pinned from the P0 match of an
   access until that access leaves P3. An update merged after the entry's
   write data has left marks it for another write-back. The entry is freed
   when its write response is in, it is not so marked and nothing pins it.
   Entries send their write address and data in the order of allocation.

#. A single-bit tag error cancels its access in P2, together with the younger
   accesses to the same set in P1 and P2. The cancelled accesses are replayed
   in their order ahead of other picks, and no other access to that set is
   picked until they have been. The corrected tag word is written at the end
   of the cancelled access's P3. The error is known in P2, so the arbiter
   picks no read into that cycle.

Replacement
===========

The victim is the lowest-numbered invalid way of the set. With no invalid way,
it is the way named by a 2-bit round-robin counter, common to all sets, that
advances on each fill that replaces a valid line. The choice is made in P2 on
the corrected tags.

ECC and error handling
======================

A single-bit error in a codeword is corrected in the data returned, and
CORRECTED_COUNT counts one for each access that corrects one or more codewords
or tags. The array is not scrubbed, so the error stays until the line is next
written. A single-bit tag error is handled by rule 11 above.

An uncorrectable data codeword is flagged from P2 on. The access gets the error
status, an update is not merged, and the codeword keeps its raw bits. A victim
with a flagged codeword (of a fill, a flush step or a WBINV) enters the victim
buffer poisoned. A poisoned entry sends no write, because AXI4 cannot mark
data as bad. It is counted in POISON_COUNT and logged in ERRLOG when it enters
the buffer, answers the error status to accesses to its ID, and stays until
software writes POISON_RELEASE.

An uncorrectable tag in any way of a set answers the error status to all
accesses to that set, without replay, until software writes TAG_CLEAR for that
set and way. The first such tag is logged in TAGERR_LOG and each access that
meets one is counted in UNCORRECTED_COUNT. A fill into such a set is not
installed, and its waiting requests get the error status. A flush step whose
way has an uncorrectable tag leaves that way as it is, so that the flush
can end.

A fill whose read response is not OKAY is not installed. Its waiting requests
get the error status, the miss entry is freed and the event is counted and
logged. A write response that is not OKAY is counted and logged, and the entry
is freed, so the context may be lost in host memory.

The ERRINJ register flips one or two bits of the next array write of the
chosen macro kind, so that correction and detection can be tested from the
ports.

Flush
=====

A flush is started by a write of CTRL.FLUSH. It holds ``ready`` low on both
ports, so no further request is accepted. Requests already in the skid buffers
are still picked. Once the skid buffers are empty, no port access is picked
until the flush ends. The walk starts when the miss table and the waiting pool
are empty and P0 to P3 hold no port access and no replay. The walk then takes
one step for each set and way, 1,024 steps, each an eviction read that reserves
a victim-buffer entry. A dirty line goes to the buffer and is written back. The
walked ways are left invalid, except a way with an uncorrectable tag. The
flush ends when the walk is done and the victim buffer holds no entry other
than poisoned ones.

With all lines dirty, the walk is paced by the victim buffer, which completes
at most ``DEPTH`` write-backs per host round trip :math:`T_{rt}`. The flush
then takes about

.. math::

   T_{flush} \approx 1024 \cdot T_{rt} / DEPTH

cycles, 12,800 cycles (14.3 us) for ``DEPTH`` = 16 and :math:`T_{rt}` = 200.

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
     - the pclk side of the APB crossing only. The registers and the traffic
       in clk are not affected.

Both resets are asserted asynchronously and released synchronously. The
other flip-flops have a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. Both clocks must therefore run while a
reset is low. In the shift mode ``scan_mode`` bypasses the synchronizers and the
tester drives the resets.

An APB transfer crosses by a toggle handshake. Each side sees the other's
reset through a synchronizer. While the clk side is in reset, a transfer
completes at once with ``pslverr`` and the pclk side sets its request toggle
back to the acknowledge that it holds. On leaving reset, each side loads its
last-seen copy of the other side's toggle from the synchronizer rather than
from a constant, so that no transfer is executed twice or out of turn.

The minimum length of each reset covers the synchronizers, the APB round trip
and the pipeline depth that it must clear. A synchronizer sample takes up to
one cycle to the first edge and two edges through its stages, three cycles in
all.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - reset
     - what must finish before release
     - time
   * - ``rst_n``
     - The clk side's reset reaches the pclk side (3 pclk), which ends a
       pending transfer and sets its request toggle back. That toggle reaches
       the clk side's last-seen copy (3 clk).
     - 3 T\ :sub:`pclk` + 3 T\ :sub:`clk` = 33.4 ns
   * - ``rst_n``
     - The first clk edge after the asynchronous assertion (1 clk), the
       five stages from the skid buffers to P3 cleared (5 clk), and the request toggle loaded through its synchronizer (2 clk).
     - 8 T\ :sub:`clk` = 9.0 ns
   * - ``presetn``
     - A request toggle already sent reaches the clk side (3 clk), the access
       is executed and acknowledged (2 clk), and the acknowledge reaches the
       pclk side's last-seen copy (3 pclk).
     - 5 T\ :sub:`clk` + 3 T\ :sub:`pclk` = 35.6 ns

Each reset must therefore be low for at least

.. math::

   T_{reset} \ge \max(3\,T_{pclk} + 5\,T_{clk},\ 8\,T_{clk})

With the functional clocks that is 35.6 ns. The minimum is stated as 4 pclk
cycles and 8 clk cycles, 40 ns, which leaves 4.4 ns for synchronizer settling
and holds while clk is at least five times faster than pclk. The two release
cycles of each synchronizer are not counted and add margin. With both clocks at
100 MHz the bound is 80 ns.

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

The clk tree is built from the clock pin at the centre of the north edge. The
macros' clock pins are joined to the register tree after it is built, so that
a macro is not clocked earlier than the flip-flops around it. Gated branches
are balanced with the free ones. The pclk tree is local to the west end.

Floorplan
=========

The outline is a 3:1 rectangle with its long edges north and south, sized for
52% utilization (cells, taps and macros over the core) at the floorplan, and it
is fixed at RTL freeze. From the cell area :math:`A_{cells}` counted at
synthesis (with scan flip-flops and taps) and the macro area
:math:`A_{macros}`, the core is

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   H = \sqrt{A_{core}/3}, \qquad W = 3H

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
   * - cell area with scan
     - 8,500 um\ :sup:`2` (estimate before synthesis)
   * - core area at 52%
     - 40,840 um\ :sup:`2` (estimate before synthesis)
   * - core, W x H
     - 350.0 x 116.7 um (estimate before synthesis)
   * - macro row, W x H
     - 229.6 x 84.0 um
   * - band above the row
     - 32.7 um (estimate before synthesis)
   * - each end beside the row
     - 60 um (estimate before synthesis)

The twelve macros stand in one row flush with the south core edge, across the
middle of the block. From west to east they are the low data macros of ways 0
to 3, the four tag macros in two stacks of two (ways 0 and 1, then 2 and 3),
and the high data macros of ways 0 to 3. A tag stack is 2 x 42.0 = 84.0 um
tall, the height of a data macro. The kit's macros have their pins on the west
edge, so the western macro of each pair is mirrored (MY) and both pin edges
open onto a common channel, in which the first level of the way select is
placed. The row holds five pairs and is

.. math::

   W_{row} = 8 \cdot 16.72 + 2 \cdot 8.93 + 5\,c + 4\,g
           = 151.6 + 5\,c + 4\,g \ \mathrm{um}

wide, with a channel :math:`c` of at least 14 um, so that its rows receive tap
cells and hold the first select level, and a gap :math:`g` between the backs of
neighbouring pairs. With c = 14 um and g = 2 um the row is 229.6 um wide. The
macros block M1 to M4 only, so M5 to M7 signals pass over them.

The band above the row holds P0, P3, the line store, the request skid buffers
and the response registers, under the north pins. The request and response
data pins are interleaved bit by bit over the centre of the north edge
(``req0_data[i]``, ``req1_data[i]``, ``rsp0_data[i]``, ``rsp1_data[i]``), so
that the merge and response logic of each bit is local. The north edge carries
1,026 pins (both request and response ports, ``clk`` and ``rst_n``) on about
7,290 M5 tracks. The 896 data pins at a pitch of four tracks (0.192 um) span
172 um.

The west end holds the APB slave, the register file, the miss table, the
waiting pool, the fill queue and the AXI read channels. The APB pins, ``pclk``
and ``presetn`` are on the west edge, and the 338 AXI read pins (AR and R) on
the south edge west of the row. The east end holds the victim buffer and the
AXI write channels, with their 372 pins (AW, W and B) on the south edge east of
the row, and the scan pins on the east edge. North and south carry 1,736
signal pins together.

Power grid
==========

The standard-cell rails on M1 and M2 are strapped on M5 and M6, and a mesh on
M8 and M9 carries the current across the block. M7 holds only the via stacks
between them, and signals stay on M1 to M7. The block's supply pins are its M9
straps, where the chip grid joins it. The macros' M4 supply stripes are crossed
by the M5 straps of a macro grid.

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
and ``scan_out[15]``. No chain ends on the first stage of a synchronizer. With
the estimated 12,800 flip-flops the clk chains hold about 850 each, and a load
takes about 8.5 us at 100 MHz. The budgets of the scan ports in both modes are
given in the ctx_cache interface, section Scan ports.

The ERRINJ register flips chosen bits of the next array write, so that
single-bit and double-bit errors in data and tags can be tested from the ports
and from APB.

Sizing
======

``DEPTH``, the number of victim-buffer entries, is the sizing parameter. It is
set after the first synthesis to the value in 12 to 24 that brings the cell
count nearest 50,000, at about 500 cells an entry. The figures below are for
the planned ``DEPTH`` = 16.

A victim-buffer entry is held from the edge at which its victim enters the
buffer until its write response is in, about one host round trip
:math:`T_{rt}` (200 cycles in the workload). The buffer therefore absorbs a
burst of ``DEPTH`` back-to-back dirty evictions from empty, and sustains

.. math::

   r_{max} = DEPTH / T_{rt}

dirty evictions per cycle, 0.08 (one every 12.5 cycles) at ``DEPTH`` = 16. The
eviction read of eviction ``DEPTH`` + 1 of a back-to-back burst waits for the
first write response of the burst, about :math:`T_{rt} - DEPTH` cycles (184
cycles). In the workload, one packet in sixteen has a dirty victim, one every
48 cycles, which needs about 200 / 48 = 4.2 entries. The round trip at which
``DEPTH`` entries still sustain that rate is :math:`48 \cdot DEPTH` cycles,
768 cycles (860 ns).

The miss table is sized the same way. One packet in eight missing gives a miss
every 24 cycles, so about 200 / 24 = 8.3, or 9, misses are pending. Nine
pending misses with a lookup and an update each, plus four accesses in flight,
need 22 of the 24 waiting-pool entries and 13 of its 16 data entries.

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
     - to be measured by the workload run
   * - ``access_rate_per_kcycle``
     - accepted accesses per 1,000 cycles, all-hit lookups offered on both
       ports every cycle
     - at least 1,000
     - to be measured by the workload run
   * - ``packet_rate_per_kcycle``
     - lookup-and-update pairs per 1,000 cycles, both ports saturated, one
       packet in eight missing, half of those with a dirty victim
     - at least 333
     - to be measured by the workload run
