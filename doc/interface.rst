===================
ctx_cache interface
===================

ctx_cache is seen from outside through two request ports and two response
ports toward the packet pipelines, an AXI4 master toward the host-memory NoC,
an APB4 slave for software, and the scan ports. Port *n* of the request side
is answered on response port *n*. The function and the pipeline behind these
ports are given in the ctx_cache specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 893 MHz in func, 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer in clk
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to clk
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously, released through a
       two-stage synchronizer in pclk

Request and response ports
==========================

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - clk
     - request present
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - clk
     - request can be accepted, a flip-flop output
   * - ``req0_op``, ``req1_op``
     - in
     - 2
     - clk
     - opcode
   * - ``req0_id``, ``req1_id``
     - in
     - 24
     - clk
     - context ID
   * - ``req0_data``, ``req1_data``
     - in
     - 224
     - clk
     - update data, word *k* in bits 32k+31:32k
   * - ``req0_wmask``, ``req1_wmask``
     - in
     - 7
     - clk
     - update mask, bit *k* selects word *k*
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - clk
     - response present, with no ready (the receiver always takes it)
   * - ``rsp0_op``, ``rsp1_op``
     - out
     - 2
     - clk
     - opcode of the request
   * - ``rsp0_id``, ``rsp1_id``
     - out
     - 24
     - clk
     - ID of the request
   * - ``rsp0_status``, ``rsp1_status``
     - out
     - 2
     - clk
     - status code
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 224
     - clk
     - context

A request is accepted at the clock edge at which ``valid`` and ``ready`` are
both high (edge 0). While ``valid`` is high and ``ready`` low, the request must
be held. ``ready`` is a flip-flop output, backed by a two-entry skid buffer.
``ready`` is low while ``rst_n``'s logic is in reset, during the 256-cycle
initialization pass that follows it, while CTRL.ENABLE is 0 and while a flush
runs. Because ``ready`` is a flip-flop, it can still be high at the first edge
after ``rst_n`` falls. A request offered at an edge at which ``rst_n`` is
already low is not accepted and gets no response.

Every accepted request gets one response, on the response port with the number
of its request port. The response carries the request's opcode and ID, so a
response that comes late after a fill can be matched. ``rsp_valid`` is high for
one cycle and the response is sampled at the edge that ends it. Without
contention the response of a hit is sampled at edge 5 (hit latency 5). Each
cycle that the request waits to be picked adds one cycle. At most one response
is produced per cycle over both response ports.

One response register drives the op, ID, status and data of both response
ports, and only the two valids are separate. The op, ID, status and data of a
port are therefore valid only while its own valid is high. In other cycles they
may show the response of the other port.

Responses on one port can come out of request order, since a request that waits
for a fill is answered after it, while later hits are answered at fixed
latency. A request cancelled by a one-bit tag error is also answered later,
with its normal status. Requests to one ID are answered in the order in which
they take effect.

Opcodes and status
==================

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - name
     - effect
   * - 0
     - LOOKUP
     - returns the context
   * - 1
     - UPDATE
     - merges the 32-bit words of ``req_data`` selected by ``req_wmask`` into
       the context, marks it dirty and returns the merged context
   * - 2
     - WBINV
     - a dirty context is moved to the victim buffer and written back, a clean
       one is dropped, and the context is returned as it was held
   * - 3
     - reserved
     - answered with BADOP at fixed latency, with no other effect

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - status
     - name
     - meaning
   * - 0
     - HIT
     - The context was in the array, the line store or the victim buffer when
       the request took effect. Fixed latency unless delayed by contention.
   * - 1
     - MISS
     - The request waited for a fill from host memory, and the response
       follows the fill. For WBINV it can also mean that the context was not
       held and nothing was done, with data 0 at fixed latency.
   * - 2
     - ERROR
     - An uncorrectable error in the context's data or in a tag of its set, a
       poisoned victim-buffer entry, or an error response to its fill. The data
       is undefined, and an ERROR request has no other effect (an UPDATE is not
       merged).
   * - 3
     - BADOP
     - reserved opcode, data undefined

A request to an ID whose fill is pending waits and is answered after the fill
with MISS. Its data includes the updates that took effect before it. A request
picked after every waiting request has been picked for replay does not wait
(section Where requests meet).

AXI4 master
===========

All AXI ports are in clk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``axi_awid``
     - out
     - 5
     - victim-buffer entry index
   * - ``axi_awaddr``
     - out
     - 40
     - ``ctx_base + id * 32``
   * - ``axi_awlen``
     - out
     - 8
     - 0 (one beat)
   * - ``axi_awsize``
     - out
     - 3
     - 3'b101 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - 2'b01 (INCR)
   * - ``axi_awlock``
     - out
     - 1
     - 0
   * - ``axi_awcache``
     - out
     - 4
     - 4'b0010 (normal, non-cacheable, non-bufferable)
   * - ``axi_awprot``
     - out
     - 3
     - 3'b010 (unprivileged, non-secure, data)
   * - ``axi_awqos``
     - out
     - 4
     - 0
   * - ``axi_awvalid``
     - out
     - 1
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - write address ready
   * - ``axi_wdata``
     - out
     - 256
     - context in bits 223:0, zero in bits 255:224
   * - ``axi_wstrb``
     - out
     - 32
     - 32'h0FFF_FFFF
   * - ``axi_wlast``
     - out
     - 1
     - 1
   * - ``axi_wvalid``
     - out
     - 1
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - write data ready
   * - ``axi_bid``
     - in
     - 5
     - write response ID
   * - ``axi_bresp``
     - in
     - 2
     - write response
   * - ``axi_bvalid``
     - in
     - 1
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - write response ready
   * - ``axi_arid``
     - out
     - 5
     - miss-table entry index in bits 3:0, bit 4 is 0
   * - ``axi_araddr``
     - out
     - 40
     - ``ctx_base + id * 32``
   * - ``axi_arlen``
     - out
     - 8
     - 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - 3'b101 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - 2'b01 (INCR)
   * - ``axi_arlock``
     - out
     - 1
     - 0
   * - ``axi_arcache``
     - out
     - 4
     - 4'b0010
   * - ``axi_arprot``
     - out
     - 3
     - 3'b010
   * - ``axi_arqos``
     - out
     - 4
     - 0
   * - ``axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - read address ready
   * - ``axi_rid``
     - in
     - 5
     - read data ID
   * - ``axi_rdata``
     - in
     - 256
     - context in bits 223:0, bits 255:224 ignored
   * - ``axi_rresp``
     - in
     - 2
     - read response
   * - ``axi_rlast``
     - in
     - 1
     - expected 1, not checked
   * - ``axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - read data ready

Each transaction is a single beat of 32 bytes at ``ctx_base + id * 32``, taken
modulo 2\ :sup:`40`. ``ctx_base`` is 32-byte aligned, so a burst stays within
one 32-byte block. A read address is captured when its valid is raised, and a
write address when its write-back enters the write queue. Each is held with
the other payload until the handshake, as AXI4 requires, so a write of BASE_LO
or BASE_HI never changes an address being presented.

Reads carry the miss-table index as ARID, so up to 16 reads are outstanding and
the slave may return them in any order. Writes carry the victim-buffer index as
AWID, so up to ``DEPTH`` writes are outstanding and their responses may come in
any order. Write-backs are sent in the order in which they are queued, a
victim when it enters the buffer and a context that is written back again
when its first response has been acted on. A context has at most one write
outstanding. A context
that is in the victim buffer is not read until its write response is in, so a
read of a context returns its last write. ``axi_rready`` and
``axi_bready`` can be low for any number of cycles.

Any response code other than OKAY, EXOKAY included, is an error. A read
response in error leaves the context uninstalled and answers its waiting
requests with ERROR, and it is counted when the fill retires. A request picked
after them sends a new read. A write response in error returns the context to
the array, or writes it back again, if an update has been merged since its
write data left, as an OKAY response would. Otherwise it frees the entry and
may leave host memory with the
older copy. Both are counted in
AXI_ERROR_COUNT and logged in ERRLOG.

From the first clk edge after ``rst_n`` falls until its logic leaves reset,
the valids, ``axi_bready``, ``axi_rready``, the IDs, addresses and data are
0, and the constant fields keep their values. The NoC bridge's port must be
reset with ``rst_n``.

Write channel timing
--------------------

A write-back enters a write queue of two entries. When the queue is empty,
``axi_awvalid`` and ``axi_wvalid`` rise together in the cycle after the
write-back is taken from the victim buffer. Behind another entry, each of its
beats is presented once that entry's beat on the same channel has been
accepted. AW and W leave in queue order, each on its own handshake, in
either order and in the same or different cycles. Up to two write addresses
can be accepted ahead of their data, or two data beats ahead of their
address, and the beats pair in order. While either channel has run two beats
ahead, the queue is full and no further write-back is presented until the
held channel takes a beat. With ``axi_awready`` and ``axi_wready`` held high,
one write address and one data beat are accepted in every cycle for as long
as the victim buffer has write-backs to send.

A write response is registered on its handshake, and the victim buffer acts on
it in the following cycle. An entry merged into since its write data left is
offered at the end of that cycle, for its return to the array or a second
write-back, and any other
entry is freed one edge later at the earliest, in both cases one edge later
than without the register. ``axi_bready`` is set by the first clk edge after
``rst_n``'s logic leaves reset and stays 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - input
     - what it reaches inside the block
   * - ``axi_awready``
     - flip-flops of the write queue and of the write-back counter
   * - ``axi_wready``
     - flip-flops of the write queue
   * - ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - the write-response register

Of the 560 ps that the budget leaves inside the period, these inputs use only
a few gates and a register's setup time, and none reaches a clock gate's
enable. The read channel is unchanged, and ``axi_arready`` still decides in
its own cycle whether the next read address is taken.

APB4 slave
==========

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - not used
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 must be 0
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write strobes, 4'hF required on writes
   * - ``apb_pprot``
     - in
     - 3
     - not used
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error

All APB ports are in pclk. A transfer starts at the setup phase, when
``apb_psel`` is high, and ``apb_penable`` is not used. The registers are in
clk, and a transfer crosses by a toggle handshake, so ``apb_pready`` stays low
for several cycles of the access phase. In the ``+test=reset_sweep`` run of the
testbench a write took 45 clk cycles, about five pclk cycles, from the setup
phase to its end. A read returns the register's value at the clk edge at which
the transfer was executed.

A write with ``apb_pstrb`` other than 4'hF, or any access to an unmapped
address, completes with ``apb_pslverr`` and has no effect. A write to STATUS
completes without error and has no effect, and a read of POISON_RELEASE or
TAG_CLEAR completes without error and returns 0.

Register map
============

All registers are 32 bits, reset by ``rst_n`` and read 0 in unused bits.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - offset
     - name
     - access
     - purpose
   * - 0x000
     - CTRL
     - RW
     - enable and flush
   * - 0x004
     - STATUS
     - RO
     - busy flags and table occupancy
   * - 0x008
     - BASE_LO
     - RW
     - ``ctx_base[31:5]``
   * - 0x00C
     - BASE_HI
     - RW
     - ``ctx_base[39:32]``
   * - 0x010
     - HIT_COUNT
     - RW
     - accesses answered HIT
   * - 0x014
     - MISS_COUNT
     - RW
     - reads started for new miss-table entries, and for reopened ones again
   * - 0x018
     - WRITEBACK_COUNT
     - RW
     - write-backs started (write address handshakes)
   * - 0x01C
     - CORRECTED_COUNT
     - RW
     - accesses that corrected a single-bit error (data or tag), or met a
       double-bit tag error in a word that a write in flight replaces
   * - 0x020
     - UNCORRECTED_COUNT
     - RW
     - accesses that met an uncorrectable error (data or tag), victims
       only when dirty. Requests answered ERROR because their fill was not
       installed, and accesses answered ERROR by a poisoned entry, are not
       counted. A fill, return or flush step that leaves a poisoned line in
       its way is not counted.
   * - 0x024
     - POISON_COUNT
     - RW
     - poisoned dirty victims entered in the victim buffer, whose
       write-backs are withheld
   * - 0x028
     - AXI_ERROR_COUNT
     - RW
     - read or write responses other than OKAY
   * - 0x030
     - ERRINJ
     - RW
     - error injection
   * - 0x034
     - ERRLOG
     - RW
     - first data or AXI error
   * - 0x038
     - POISON_RELEASE
     - WO
     - frees poisoned victim-buffer entries
   * - 0x03C
     - TAG_CLEAR
     - WO
     - writes an invalid tag to one set and way
   * - 0x040
     - TAGERR_LOG
     - RW
     - first uncorrectable tag

Offset 0x02C, offsets above 0x040 and every address with bits 1:0 other than 0
are unmapped. A write of CTRL.FLUSH, POISON_RELEASE or TAG_CLEAR acts in the
clk cycle after the one in which the write is executed.

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 10 10 62

   * - register, field
     - bits
     - reset
     - behaviour
   * - CTRL.ENABLE
     - 0
     - 0
     - Requests are accepted only while 1.
   * - CTRL.FLUSH
     - 1
     - 0
     - Writing 1 starts a flush. Reads 1 while the flush runs. Writing 1 during
       a flush has no further effect.
   * - STATUS.INIT_BUSY
     - 0
     - 1
     - initialization pass running
   * - STATUS.FLUSH_BUSY
     - 1
     - 0
     - flush running
   * - STATUS.BUFFER_USED
     - 12:8
     - 0
     - victim-buffer entries in use, poisoned ones included (at most
       ``DEPTH`` - 5 = 7 of those)
   * - STATUS.MISS_USED
     - 20:16
     - 0
     - miss-table entries in use
   * - BASE_LO
     - 31:5
     - 0
     - ``ctx_base[31:5]``, bits 4:0 read 0
   * - BASE_HI
     - 7:0
     - 0
     - ``ctx_base[39:32]``
   * - counters, 0x010 to 0x028
     - 31:0
     - 0
     - Count up by one per event and wrap. Any write clears. A clear wins over
       an event in the same clk cycle. A read includes every event up to the
       cycle before the read is executed.
   * - ERRINJ.ARM
     - 0
     - 0
     - Arms the injection. Clears itself when the injection is made. A write
       of ERRINJ in the cycle of an injection wins over the self-clear.
   * - ERRINJ.TARGET
     - 1
     - 0
     - 0 data, 1 tag
   * - ERRINJ.DOUBLE
     - 2
     - 0
     - also flip bit BIT + 1 (modulo 64 for data, 24 for tag)
   * - ERRINJ.CODEWORD
     - 9:8
     - 0
     - data codeword 0 to 3
   * - ERRINJ.BIT
     - 21:16
     - 0
     - bit in the codeword (0 to 63) or in the tag word (0 to 23)
   * - ERRLOG.ID
     - 23:0
     - 0
     - context ID of the first event
   * - ERRLOG.KIND
     - 26:24
     - 0
     - 1 uncorrectable data, 2 poisoned write-back, 3 read error response,
       4 write error response. A dirty victim with an uncorrectable codeword
       logs kind 1 with the victim's ID, whichever access evicts it, so kind
       2 is never logged.
   * - ERRLOG.VALID
     - 31
     - 0
     - Set by the first event while 0. Any write clears VALID and leaves the
       other fields as they were. An event in the cycle of the clearing write
       is recorded.
   * - POISON_RELEASE
     - 0
     - 
     - Writing 1 frees every poisoned victim-buffer entry once no access pins
       it. Later accesses to those IDs miss and fetch the host copy. Writing
       0 has no effect.
   * - TAG_CLEAR.SET
     - 7:0
     - 
     - set of the tag clear
   * - TAG_CLEAR.WAY
     - 9:8
     - 
     - way of the tag clear. A write queues one tag-clear access, which writes
       the invalid tag to that set and way. A line held there is dropped
       without write-back. A write made before the last tag clear was
       executed replaces it.
   * - TAGERR_LOG.SET
     - 7:0
     - 0
     - set of the first uncorrectable tag
   * - TAGERR_LOG.WAY
     - 9:8
     - 0
     - lowest-numbered way of that set with an uncorrectable tag
   * - TAGERR_LOG.VALID
     - 31
     - 0
     - Set by the first uncorrectable tag while 0. Any write clears VALID and
       leaves the other fields as they were. An uncorrectable tag in the cycle
       of the clearing write is recorded.

ERRINJ flips the chosen bits in the next array write that holds its target,
whichever access makes it (fill, update, WBINV or flush invalidation, tag
correction or tag clear). The initialization pass takes no injection. One
armed during the pass lands in the first array write that holds its target
after the pass. A data injection lands in
the chosen codeword of the way written by the next data write. A tag injection
lands in the tag word of the lowest-numbered way written by the next tag
write. The injected write drops the line-store entries of its set. A
correctable or uncorrectable error is then seen by the next access that reads
that way.

A read that takes the injected write's tag word from the bypass sees a two-bit
injection as an uncorrectable word and does not see a one-bit injection. The
one-bit error is met by the next access that reads the word from the macro.
Invalidations, tag corrections and tag clears write only tag macros, so a
data injection waits for the next fill or update.

Where requests meet
===================

The rules below give the outcome, or state that the order is free, wherever
requests can meet on one address or resource. "Takes effect" means the point
in the pick order at which a request reads or changes the context. A result
for which the order is free must match one of the allowed serial orders.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Same ID on both ports, accepted on the same edge
     - The two take effect one after the other, in either order (free). Each
       is answered on its own port, in different cycles. If both miss, one
       read is sent and both are answered after the fill with MISS. The order
       is also free for requests of the two ports accepted on different
       edges, except that a request accepted after the response of another
       takes effect after it.
   * - Request to an ID whose fill is pending (lookup, update or WBINV)
     - It waits and is replayed after the fill, in the order of arrival, and
       is answered with MISS. A waiting WBINV then writes back or drops the
       context as it stands after the earlier waiting updates. A request
       picked once the fill has been written and every waiting request has
       been picked for replay does not wait. It takes effect behind the
       replays and is answered at fixed latency, HIT if the context is held,
       so a flow to that ID runs at the rate of hits again. A request to an ID
       for which a request that waits was picked in the last three cycles is
       held until that request is on the list.
   * - Update to the context that a fill evicts
     - The update is held while the eviction read is in flight, then hits in
       the victim buffer and merges there. The merged data is written back.
       No read of that context is sent.
   * - Update right after a fill that replaced a clean line of the same set
     - The update takes effect after the fill and sees the new contents of
       the way. It never merges into the replaced line.
   * - Two updates of one context close together
     - They take effect in pick order and both merges are kept, whether the
       second takes its line from the line store or not.
   * - WBINV of the context that a fill evicts
     - The WBINV is held while the eviction read is in flight. A dirty victim
       is then in the victim buffer and the WBINV is a HIT with no effect. A
       clean victim has been dropped and the WBINV answers MISS with data 0.
   * - Access to a context just after a WBINV of it
     - The access is held for at most three cycles. It then hits in the
       victim buffer if the context was dirty, or misses and fetches it again
       if it was clean.
   * - Update of a context whose write-back is in progress
     - The update merges into the buffer entry and is answered HIT. If the
       write data has already left, or the write response is already in while
       the entry is still held, the context goes back to the array, dirty,
       after the write response, or is written back again in the cases
       below, and a later write-back carries the update. No second write is
       sent while the first is outstanding.
   * - Access to a context whose write response is in while it is merged into
       after its write data left, or while accesses to it are in flight
     - Held while its entry is offered and while its return is in the
       pipeline, at most 7 cycles while no miss entry replays, or 13 when a
       one-bit tag error in its set cancels the return. It is then a hit in
       the array, or a miss that fetches the host copy if the entry was not
       marked, or a hit in the victim buffer if the set has an uncorrectable
       tag or the return's victim is a poisoned line kept at the limit.
   * - Access to a context in the victim buffer whose write response comes in
       marked while a fill, WBINV or flush step waits for a free entry
     - Held until the context has been written back again and its entry
       freed, about one write round trip, then a miss that fetches the host
       copy. The waiting access gets the entry.
   * - Lookup or update of a context whose write-back is in progress
       (refetch)
     - Answered from the victim buffer with HIT. No read is sent until the
       write response is in and the entry is freed.
   * - WBINV of a context in the victim buffer
     - HIT. The write-back already under way completes. If an update was
       merged after its write data left, the context is written back again
       after the first response and is not returned to the array, so host
       memory holds what the WBINV was answered with and a later access
       misses.
   * - WBINV of a context not held and not pending
     - MISS with data 0 at fixed latency, nothing else.
   * - WBINV of a context whose miss is allocated just ahead of it
     - The WBINV joins that miss's waiting list and takes effect after the
       fill, in its order. It is not answered MISS ahead of the miss.
   * - Update, WBINV and lookup of one context waiting on one fill
     - They take effect in their order after the fill. If the WBINV moved the
       context to the victim buffer, the lookup's replay is answered from the
       entry with MISS. If it dropped the context, or the entry's write-back
       completed first, the lookup's replay fetches it again with a new read,
       MISS_COUNT counts again, and the lookup is answered MISS with the host
       copy.
   * - Access to a set whose tag word has a one-bit error
     - The access is cancelled, the tag word is corrected, and the access is
       answered later with its normal status. Younger accesses to that set
       already in the pipeline are cancelled with it. Requests to one ID keep
       their order, and a request to another ID may be answered first (free).
       Later requests to the ID wait behind the cancelled access as behind a
       pending fill, until it and the requests behind it have been picked for
       replay.
   * - Access that reads a tag word with a two-bit error while a write in
       flight replaces that word with a clean one
     - As for a one-bit error: the access is cancelled, the clean word is
       written again, and the access is answered later with its normal
       status. CORRECTED_COUNT counts one. UNCORRECTED_COUNT and TAGERR_LOG
       do not change, because the bad word is already being replaced.
   * - Access to a set with an uncorrectable tag word (after the bypass of
       writes in flight)
     - ERROR, until TAG_CLEAR of that set and way. Younger accesses to the
       set already in the pipeline are answered after the first access that
       meets the word. An access to a context held in the victim buffer is
       answered from the entry. An access whose
       ID has a miss allocated just ahead of it joins that miss and is
       answered after it, in its order.
   * - Update that takes its line from an access in flight, while a write in
       flight gives its own tag word a two-bit error
     - The update writes the clean word over it and is answered with its
       normal status. UNCORRECTED_COUNT and TAGERR_LOG do not change. If a
       read of the set meets the bad word first, that read is answered ERROR
       and logged, and the update is answered ERROR after it, so the word
       stays until TAG_CLEAR.
   * - Any access to a poisoned context in the victim buffer
     - ERROR, until POISON_RELEASE.
   * - Poisoned victim while the victim buffer holds 7 poisoned entries
     - The line stays in its way, valid and dirty, with its uncorrectable
       codeword, and every access to its ID is answered ERROR, whatever the
       number of such contexts. A WBINV or flush step leaves it, and the
       flush ends. A fill that names its way is not installed. Its requests
       are answered MISS from a victim-buffer entry, which is written back,
       and an update among them makes it a return. A return that names the
       way is written back again. A set whose four ways hold such lines
       therefore still answers its misses, at a host read and a write each. The line enters the buffer poisoned, and
       POISON_COUNT counts it, when an access evicts it below the limit, such
       as a flush after POISON_RELEASE.
   * - Requests accepted before a flush starts
     - Executed before the walk, including their misses and replays, so the
       flush writes back their updates. Requests are not accepted during the
       flush.
   * - CTRL.ENABLE cleared during traffic
     - ``ready`` falls after the write has taken effect in clk. Requests
       accepted until then are executed and answered. Fills,
       write-backs and a running flush go on.
   * - BASE_LO or BASE_HI written during traffic
     - A read address is formed from the base in the cycle in which its
       valid is raised. A write address is formed when its write-back enters
       the write queue, which can be many cycles before its valid is raised
       while the queue is full. Contexts held in the block are not moved,
       so a context read under the old base is written back under the new
       one. Software changes the base only while the block is idle and empty.
   * - CTRL.FLUSH written during traffic
     - As the case of requests accepted before a flush. When the flush ends
       the array holds no valid line except in ways with an uncorrectable tag
       word and poisoned lines that stayed in their ways at the limit of 7
       poisoned entries, and the victim buffer holds only poisoned entries.
   * - ERRINJ armed during traffic
     - The injection lands in the first array write of the chosen kind at or
       after the edge at which the write takes effect, whichever access makes
       it (free).
   * - TAG_CLEAR during traffic to that set
     - The tag clear takes its place in the pick order. Accesses after it
       miss on that way.
   * - Second TAG_CLEAR before the first is executed
     - The second replaces the first.
   * - Counter cleared as an event occurs
     - The clear wins in that clk cycle, and the next event counts.
   * - ERRLOG or TAGERR_LOG cleared as an event occurs
     - The log holds that event, with VALID set.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - ports
     - ``rst_n`` alone
     - ``presetn`` alone
   * - request, response
     - ``ready`` and ``rsp_valid`` are low. A request offered at an edge at
       which ``rst_n`` is low is dropped. Accepted requests are discarded
       without response. After release ``ready`` stays low for at least 258
       cycles (2 synchronizer cycles and the 256-cycle initialization pass)
       and until CTRL.ENABLE is written 1.
     - No effect. Traffic continues.
   * - AXI
     - The valids, ``axi_bready``, ``axi_rready``, the IDs, addresses and
       data are 0, and the constant fields keep their values. Outstanding
       transactions are lost on both sides, since the NoC bridge's port is reset with ``rst_n``. IDs
       are reused from the start after release.
     - No effect.
   * - APB
     - A transfer in progress completes by the third pclk edge after the
       assertion, with ``apb_pslverr`` unless it completes normally before
       that. Any transfer while the pclk side sees the clk side in reset
       completes at once with ``apb_pslverr``. That lasts until about three
       pclk cycles after the clk side leaves reset, and such a transfer has
       no effect. All registers return to their reset values.
     - ``apb_pready`` is low from the first pclk edge after the assertion. A
       transfer in progress completes at that edge only if ``apb_pready`` was
       already high before it, and an acknowledge that arrives at that edge
       completes no transfer. It
       takes effect exactly once if its request had crossed to the clk side,
       and not at all otherwise. The registers keep their values. A transfer
       that starts after release waits until an earlier transfer cut off by
       the reset has been executed, and then completes normally.
   * - contexts
     - All are discarded, dirty ones included, with every pending miss and
       victim-buffer entry. Software flushes before a core reset.
     - Not affected.

Both resets may be asserted together. Each reset must be low for at least
40 ns (4 pclk cycles), with both clocks running and clk at its functional
period, and ``rst_n`` for at least 80 ns with clk at 100 MHz. The derivation
is given in the ctx_cache specification, section Resets.

Sizing figures
==============

``DEPTH``, the number of victim-buffer entries, is 12. With a host round trip
:math:`T_{rt}` (from a write address handshake to its response, 200 cycles in
the testbench's workload), the victim buffer absorbs 12 back-to-back dirty
evictions from empty and sustains :math:`DEPTH / T_{rt}` dirty evictions per
cycle (one every 16.7 cycles). Eviction 13 of a back-to-back burst waits for
the first write response of the burst, about :math:`T_{rt} - DEPTH` = 188
cycles. Only accesses that need a victim-buffer
entry wait in that time (fills, WBINV, flush steps), and hits go on while the
miss table and the waiting pool have room for them. A WBINV
that waits holds the later requests of its port behind it. A context updated
after its write data left is picked for its return to the array at most four
cycles after the victim buffer acts on its write response, while no miss
entry replays, and accesses to it are held meanwhile, so contexts that stay
active hold no entry for longer. A fill, WBINV or flush
step that waits for an entry gets one within about two write round trips,
whatever the traffic.

Poisoned entries, at most 7, count against the 12 until POISON_RELEASE, and
further poisoned lines stay in their ways. The
five entries left sustain one dirty eviction every 41 cycles at a round trip
of 200 cycles, so the workload's 333 packets per 1,000 cycles with one packet
in eight missing still hold at that limit (derived in the ctx_cache
specification, section Sizing, where a measurement of 361 is given). A flush with every line dirty then takes
about 41,000 cycles, against 17,100 with no poisoned entry.

An update picked 4 to about 27 cycles after its lookup, at the full packet
rate, takes its line from the line store, and one picked 1 to 3 cycles after
it takes the lookup's line in the pipeline. An update farther from its lookup
gets the same result and costs one more array cycle.

Scan ports
==========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - in
     - 16
     - chain inputs, 0 to 14 in clk, 15 in pclk
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 0 to 14 in clk, 15 in pclk

``scan_out`` reads 0 whenever ``scan_en`` is 0. While ``scan_en`` is 1, each
``scan_out`` bit equals its ``scan_in`` bit delayed by the length of its chain,
without inversion. The chains are described in the ctx_cache specification,
section Scan and test.

In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1.
``scan_in`` and ``scan_out`` have 3.0 ns maximum and 0 ns minimum outside
delay, against clk for indices 0 to 14 and against pclk for index 15. The same
budget applies in ``func``, where ``scan_en`` and ``scan_mode`` are 0. The
functional ports keep their functional delays in ``shift``, against the 10 ns
clocks.

.. list-table:: Functional port budgets
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - outside delay
     - clock
     - driver and load
   * - ``req*``, ``rsp*``
     - 450 ps
     - clk
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``axi_*``
     - 560 ps
     - clk
     - BUFx4_ASAP7_75t_L, 10 fF
   * - ``apb_*``
     - 4.0 ns
     - pclk
     - BUFx4_ASAP7_75t_L, 5 fF
