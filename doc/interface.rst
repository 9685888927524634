Hedonic-TOE interface
=====================

This is what you see at the ports and registers of ``toe_engine``, the transport acknowledgment and credit engine of
one 200G iWARP port. It is written so that a testbench can be built from it alone. Field positions are also kept in
``rtl/toe_pkg.sv``, which the RTL and the testbench share. Bit 0 is the least significant bit of every field, and
multi-byte protocol fields on the wire are in network byte order.

All ports are synchronous to ``clk`` except the TAP pins, which belong to ``tck``, and the two resets.

Ports
-----

============== ===== ===== ===== ====================================================================
Port           Dir   Width Edge  Function
============== ===== ===== ===== ====================================================================
clk            in    1     south core clock, 1.1111 ns (900 MHz)
rst_n          in    1     south core reset, low active, asynchronous to ``clk``
tck            in    1     south TAP clock, 40 ns
tms            in    1     south TAP mode select
tdi            in    1     south TAP data in
tdo            out   1     south TAP data out, changes on the falling edge of ``tck``, 0 when ``tdo_en`` is 0
tdo_en         out   1     south 1 in Shift-DR and Shift-IR and 0 otherwise, changes on the falling edge of ``tck``
trst_n         in    1     south TAP reset, low active, asynchronous
test_mode      in    1     south 1 in scan shift and capture
scan_en        in    1     south 1 in scan shift
scan_in        in    16    south scan chain inputs
scan_out       out   16    south scan chain outputs
hdr_valid      in    1     west  header stream valid
hdr_ready      out   1     west  header stream ready (registered)
hdr_data       in    128   west  header record
pay_tvalid     in    1     west  read payload valid
pay_tready     out   1     west  read payload ready (registered)
pay_tdata      in    256   west  payload bytes, byte i in bits 8i+7:8i
pay_tkeep      in    32    west  byte enables, contiguous from bit 0
pay_tlast      in    1     west  last beat of a read response
pay_tid        in    4     west  context of the beat
pay_tuser      in    140   west  response descriptor, on first beats
pay_done_valid out   1     west  one-cycle pulse: a context is returned
pay_done_tid   out   4     west  the returned context, 0 when ``pay_done_valid`` is 0
ack_valid      out   1     east  ACK descriptor valid
ack_ready      in    1     east  ACK descriptor ready
ack_data       out   96    east  descriptor, 0 when ``ack_valid`` is 0
seg_tvalid     out   1     east  segment valid
seg_tready     in    1     east  segment ready
seg_tdata      out   256   east  segment bytes, byte i in bits 8i+7:8i
seg_tkeep      out   32    east  byte enables, contiguous from bit 0
seg_tlast      out   1     east  last beat of a segment
seg_tid        out   4     east  context of the beat
seg_tuser      out   59    east  segment side band
============== ===== ===== ===== ====================================================================

A transfer takes place on a rising edge of ``clk`` at which valid and ready are both 1. Every output of the ACK and
segment streams, and ``pay_done_tid``, is 0 while its valid is 0. ``hdr_ready`` and ``pay_tready`` come straight from
registers, so they never depend on a valid or on data in the same cycle.

Header stream
-------------

Each accepted ``hdr_data`` word is one record. Bits 127:126 give its type and bits 125:116 its connection (or, for a
configuration record, its address). Reserved bits should be 0 and are ignored.

============= ====== ================================================================================
Type          Code   Result
============= ====== ================================================================================
receive       0      one ACK descriptor
credit        1      one ACK descriptor (window update)
ordered       2      one release descriptor, once the operation may leave
configuration 3      a read gives one configuration response descriptor, a write gives none
============= ====== ================================================================================

Receive header
~~~~~~~~~~~~~~

========= ============================================
Bits      Field
========= ============================================
115:84    sequence number of the segment's first byte
83:68     TCP payload length in bytes
67        the segment carries an RDMA Read Request
========= ============================================

The connection's receive state holds ``rcv_nxt`` (32 bits), the free window in bytes (20 bits), the window scale
(4 bits) and the read-request count (8 bits). A receive header is acceptable when its sequence number equals
``rcv_nxt`` and its length is no more than the window. Then:

* ``rcv_nxt`` advances by the length and the window shrinks by it,
* the read-request count increments by one if the flag is set and the length is not 0,
* the ACK descriptor is sent with the duplicate flag 0.

Any other segment (out of order, a duplicate, or longer than the window, a zero-window probe included) leaves the
state unchanged, is never counted as a read request, and gets an ACK descriptor with the duplicate flag set, as the
Transmission Control Protocol specification (RFC 9293, section 3.10.7.4) asks for an unacceptable segment. A length of 0 at ``rcv_nxt`` is acceptable and changes
nothing.

Credit
~~~~~~

========= ============================================
Bits      Field
========= ============================================
115:96    freed receive-buffer bytes
========= ============================================

The window grows by the credit and saturates at 2^20 - 1. The ACK descriptor has the update flag set.

Ordered operation
~~~~~~~~~~~~~~~~~

========= ============================================
Bits      Field
========= ============================================
115:114   kind: 0 fenced send, 1 send, 2 terminate
111:96    operation handle
95:80     wire length: TCP sequence space the operation occupies
========= ============================================

Every send and terminate that the transmit side puts on a connection is passed through the engine as an ordered
operation, unfenced sends included, because it takes sequence space that later read responses must not reuse. The
operation takes the connection's read-request count at its arrival (it sees every earlier record of the stream). It
may leave when all of the following hold:

* it is an unfenced send (kind 1), or the connection's completed-response count has reached its count, that is
  (completed - count) mod 256 < 128,
* no read response is in progress on the connection,
* no earlier operation of the connection is still held.

Leaving allocates its sequence range: the release descriptor carries the connection's send sequence, which then
advances by the wire length. An operation that can't leave at arrival is held in the fence queue (512 entries) and is
released when the completion of a read response makes it qualify. Operations of one connection leave in their order
of arrival, each exactly once. At most 127 read requests may be outstanding on a connection, because the counts
compare modulo 256.

Up to 8 ordered operations wait in an input queue, which takes one per cycle and is served at one per four cycles
while the ACK port takes descriptors, a release walk running or not. Response starts and ends in the transmit bank
(``conn[1:0]``) of the operation at the head of the queue share that bank with it and slow the queue down: with
one-beat responses of that bank starting every four cycles it was served at 5.5 cycles an operation (55 operations in
301 cycles, each released within 51 cycles of its acceptance; directed bench ``ordered_bound``, test
``queue_service_responses``, run record Repair 03). Only a full input queue closes ``hdr_ready``. With the fence queue full, held operations wait in the input queue.
Kind 3 is reserved and is handled as a fenced send, and its release gives kind 0. The order between a configuration access and an ordered
operation that is still in the input queue is free: a read of FENCE_FREE or of the transmit state may or may not see
it.

Configuration
~~~~~~~~~~~~~

========= ============================================
Bits      Field
========= ============================================
125:116   address: a connection, or a global register
115:114   target: 0 global register, 1 receive state, 2 transmit state
113       1 read, 0 write
95:0      write data
========= ============================================

A receive-state write replaces the connection's word (data bits 63:0, laid out as in the receive-state table below),
except that a window scale above 14 is stored as 14, as the TCP extensions for high performance (RFC 7323, section
2.3) require. Every later record of the connection and every read of its word see 14. The other fields, and every
transmit-state and global-register write, are stored as written.
A transmit-state write replaces only the configurable fields (data bits 56:0). A global-register write uses bits
31:0. A read returns a configuration response descriptor. Configuration records take effect in stream order: every
earlier record of the stream sees the old state, every later one the new. An operation held in the fence queue takes
the send sequence when it is released, so a transmit-state write accepted while it is held is seen by its release.
Configuration responses of one target
leave in the order of their records, and the order between targets is free, because transmit-state reads take a
longer path.

Receive-state word:

======= =====================
Bits    Field
======= =====================
63:32   ``rcv_nxt``
31:12   free window, bytes
11:8    window scale, 0 to 14
7:0     read-request count
======= =====================

Transmit-state word:

======= ========================================================================
Bits    Field
======= ========================================================================
31:0    send sequence (next byte to send)
40:32   marker origin: markers stand where sequence minus origin is 0 mod 512
54:41   MSS in bytes, 128 to 9000
55      markers enabled
56      CRC enabled
64:57   completed-response count (read only)
73:65   fence list head (read only)
82:74   fence list tail (read only)
83      operations held (read only)
84      response in progress (read only)
======= ========================================================================

A configuration read of the transmit state returns bits 64:0. After reset every word of both tables is 0. An MSS
below 128 is used as 128, and one above 9000 as 9000. A configuration record with target 3 is ignored and gets no
response.

Global registers
~~~~~~~~~~~~~~~~

======= =========== ====== ===================================================================
Address Name        Access Content
======= =========== ====== ===================================================================
0x000   ID          RO     31:16 0x70E1, 15:8 version 0x02, 7:0 ``NUM_CONTEXTS``
0x001   STATUS      RO     0 ports open, 1 BIST active, 2 BIST entry in progress
0x002   VIOLATIONS  RW     15:0 payload stream violations, saturating, cleared by a write
0x003   SHORT       RW     15:0 short and long read responses, saturating, cleared by a write
0x004   FENCE_FREE  RO     9:0 free fence-queue entries (512 after reset, see below)
0x005   SCRATCH     RW     31:0 scratch
======= =========== ====== ===================================================================

Other addresses read as 0 and ignore writes. Each held operation takes one fence-queue entry, and each connection
with held operations takes one more for the end of its list. An operation that may have to be held waits in the input
queue until at least two entries are free, so one connection can hold at most 510 operations. A write that clears a counter in the same cycle as a new event leaves
the counter at 1.

ACK descriptors
---------------

Bits 95:94 give the kind and bits 93:84 the connection (for a configuration response, the address).

ACK (kind 0):

======= ================================================================
Bits    Field
======= ================================================================
83:52   acknowledgment number, ``rcv_nxt`` after the record
51:36   advertised window: the window shifted right by the scale, saturated to 16 bits
35      duplicate: the segment was not acceptable
34      update: the descriptor answers a credit
======= ================================================================

Release (kind 1):

======= ================================================================
Bits    Field
======= ================================================================
83:68   operation handle
67:36   first sequence number of the operation
35:34   operation kind
======= ================================================================

Configuration response (kind 2):

======= ================================================================
Bits    Field
======= ================================================================
83:82   target
81:0    data: a global register in 31:0, a receive-state word in 63:0, a transmit-state word's bits 64:0 in 64:0
======= ================================================================

Error (kind 3):

======= ================================================================
Bits    Field
======= ================================================================
83:80   code
79:76   ``pay_tid`` of the response
======= ================================================================

===== ================ ==================================================================
Code  Name             Cause
===== ================ ==================================================================
1     busy tid         a first beat on a context that is in use
2     bad tid          a first beat on a tid not below ``NUM_CONTEXTS``
3     connection busy  a first beat for a connection that has a response in progress
4     short            ``pay_tlast`` before the stated length
5     long             bytes past the stated length
6     no first         a beat without the first flag on an idle context
7     BIST drop        a first beat while BIST entry drains the contexts
===== ================ ==================================================================

The connection of an error descriptor is that of the beat's ``pay_tuser`` when the beat has the first flag (codes
1, 2, 3 and 7), that of the response for codes 4 and 5, and 0 for code 6. Every other field of a descriptor is 0.

ACK descriptors leave in the order in which their records were accepted. Release, configuration response and error
descriptors share the port with them and never delay an ACK of a header already accepted. Error descriptors wait in
a queue of 4. Error descriptors leave in the order in which the errors are found: codes 1, 2, 3, 6 and 7 in the cycle
after the beat is accepted, codes 4 and 5 when the beat is segmented, so an error of a later beat can leave first. When it is full, a new error is counted in its register but gets no descriptor.

Header-to-ACK latency
~~~~~~~~~~~~~~~~~~~~~

A header accepted at a rising edge of ``clk`` has its ACK descriptor valid at most 7 cycles later, not counting cycles
in which ``ack_valid`` is 1 and ``ack_ready`` is 0. With ``ack_ready`` held at 1 and no release, configuration or
error descriptor to send, ``hdr_ready`` stays 1 and the engine takes a header every cycle.

Back-pressure
~~~~~~~~~~~~~

``hdr_ready`` falls at the edge after the output register and the queue together hold more than one descriptor. The output queue holds
every descriptor in flight, so none is lost or repeated. After a stall, ``hdr_ready`` stays 0 until the queue and
the output register together hold at most one descriptor, so that latency returns to its fixed value. With the sink
ready, an ACK descriptor is valid 5 cycles after its header, or 6 with one descriptor ahead of it. A release, a transmit-state configuration
response or an error descriptor takes its slot on the ACK port by holding ``hdr_ready`` at 0 for one cycle; a
global-register or receive-state configuration response takes the slot of its own record.

Read payload stream
-------------------

A read response from host memory arrives on the payload stream tagged by ``pay_tid`` with the context that the DMA
chose for it. Beats of different contexts may interleave beat by beat. The first beat carries the descriptor in
``pay_tuser``, and ``pay_tlast`` marks the last beat. Every beat but the last carries 32 bytes (``pay_tkeep`` all
ones, and the engine takes a beat that is not last as 32 bytes). The last beat carries the rest, at least one byte,
contiguous from byte 0. An empty last beat after the stated length is handled as long.

``pay_tuser``:

======= ==========================================================================
Bits    Field
======= ==========================================================================
9:0     connection
41:10   sink STag
105:42  sink tagged offset
137:106 length in bytes, at least 1 for a response that is not null
138     first: this beat starts a response (0 on every other beat)
139     null: a response with no data (see below)
======= ==========================================================================

``pay_tuser`` is read only on beats with the first flag. A first beat with length 0 is handled as a null response.
The beats of a null response up to its ``pay_tlast`` produce nothing, its tid is returned after ``pay_tlast``, and
its end leaves the send sequence as it is, a written one included.

DMA rules
~~~~~~~~~

* A tid below ``NUM_CONTEXTS`` is free after reset and after each ``pay_done_valid`` that names it. The DMA may start
  a response on a free tid only, and from the cycle after ``pay_done_valid`` names it.
* A connection may have one response in progress. Its next response may start from the cycle after the
  ``pay_done_valid`` of the previous one, and responses of a connection start in the order of their read requests.
  After a first beat dropped as connection busy, the connection's next response starts only after the dropped
  response's ``pay_done_valid`` as well.
* For a read request that will not be answered (the host rejects it and sends a terminate instead), the DMA sends a
  null response in its place: one beat with first, null and ``pay_tlast`` set. It produces no segment but counts as a
  completed response, so that a later ordered operation of the connection is not held forever.
* After a core reset of the engine, every tid is returned (below), so the DMA reclaims all of them. Beats of a
  response that was cut by the reset have no first flag and are dropped.

The engine returns a context on ``pay_done_valid`` and ``pay_done_tid`` once the response's last segment has left
through the segment port and the response's completion has been counted in the transmit state, with every release of
a held operation of the connection that the completion allows. A response that releases held operations is therefore
returned later than one that does not, by the time those releases take. The releases are made between the checks of
queued ordered operations, so a stream of ordered operations does not hold them back. A first beat of a connection
whose held operations are being released by the completion of a dropped response (bad tid, busy tid or connection
busy) waits inside the engine, with ``pay_tready`` at 0, until those releases are made, and its response is exempt
from the CRC limit. After a core reset, once the initialization sweep ends, it returns every tid below ``NUM_CONTEXTS``, one a cycle, before ``pay_tready`` rises.

Checks on the payload stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each violation below sets a discard flag for the tid: the beat and every following beat of the tid are dropped up
to and including ``pay_tlast``. It is counted once in VIOLATIONS and reported in an error descriptor.

* A first beat on a tid in use (busy tid): the response in progress on that context is ended as short (below), and
  the new response is dropped. Both count as completed, and two error descriptors are sent, short (code 4) for the
  old response's connection and then busy tid (code 1) for the new one. ``pay_done_valid`` names the tid once,
  after both. A tid stays in use until its ``pay_done_valid``, so a first beat on a long response's tid before that
  is a busy tid too, and the completed response is left as it was. Busy tid is checked ahead of connection busy.
* A first beat on a tid not below ``NUM_CONTEXTS`` (bad tid): dropped, counted as completed for its connection, and
  no ``pay_done_valid``.
* A first beat for a connection that has a response in progress (connection busy): dropped, counted as completed for
  its connection at the first beat, and ``pay_done_valid`` names the tid after its ``pay_tlast``.
* A beat without the first flag on a free tid, or on a tid not below ``NUM_CONTEXTS`` (no first): dropped, counted as
  no response, error descriptor with connection 0, and no ``pay_done_valid``.

A response whose ``pay_tlast`` comes before its stated length (short) is padded with zero bytes to the length, its
last segment is marked bad in ``seg_tuser``, and it is counted in SHORT and reported. A response whose stated length is
reached on a beat without ``pay_tlast`` is long: bytes past the length are dropped up to ``pay_tlast``, and the
response is counted in SHORT and reported. Its segments and its
completion come when the length is reached, and its tid is returned after ``pay_tlast``. A short or long response
still counts as completed.

Segment stream
--------------

Each read response is cut into segments, one FPDU each, as the Marker PDU Aligned Framing for TCP Specification
(RFC 5044) frames them for tagged messages of Direct Data Placement over Reliable Transports (RFC 5041) carrying a
Read Response of A Remote Direct Memory Access Protocol Specification (RFC 5040). The response's first beat reads the connection's transmit state: send
sequence S, marker origin, MSS, and the two enables.

Segment layout, in wire order:

================== ====== ================================================================
Field              Bytes  Content
================== ====== ================================================================
MPA length         2      ULPDU length = 14 + payload bytes
DDP control        1      0x81, or 0xC1 on the response's last segment (L flag)
RDMAP control      1      0x41 (version 1, opcode Read Response)
sink STag          4      from the descriptor
tagged offset      8      descriptor offset plus the payload bytes of earlier segments
payload            P      the response's next P bytes
pad                0..3   zero bytes, so that 16 + P + pad is a multiple of 4
CRC                4      CRC32c of every byte of the segment before the CRC field
================== ====== ================================================================

A marker is inserted wherever the sequence number of the next byte of the segment is a marker position (sequence
minus marker origin is 0 mod 512) and markers are enabled. A marker is 4 bytes: two zero bytes, then FPDUPTR, the
number of bytes from the segment's first byte to the marker's first byte (16 bits). A marker that would fall where the
segment has no byte left belongs to the next segment, where it stands first with FPDUPTR 0, ahead of the MPA length.
In a segment that begins with a marker, FPDUPTR counts from that marker, as RFC 5044 gives a marker placed
immediately ahead of an FPDU the value 0. Markers are not counted in the MPA length.

The CRC is CRC32c (polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final complement), over every byte of
the segment ahead of the first CRC byte, markers included (a leading marker too). A marker that falls inside the CRC
field splits it and is not covered. Its value goes out least significant byte
first, so that 32 zero bytes give the bytes aa 36 91 8a (the test value of the Internet Small Computer Systems Interface specification, RFC 3720, appendix B.4). With CRC disabled
the four bytes are 0.

Sizing. For a segment starting at sequence s, let m be the number of marker positions in s to s + MSS - 1 (0 with
markers off). The full payload is Pmax = 4 * floor((MSS - 4m - 20) / 4). The segment carries P = min(Pmax, bytes
left), and its length T is 20 + P + pad plus 4 for each marker it holds. The next segment starts at s + T. When the
response ends, the send sequence becomes S plus the lengths of its segments.

Beats. A segment of T bytes takes ceil(T / 32) beats, its first byte in byte 0 of the first beat, every beat full but
the last. ``seg_tid`` is the response's tid on every beat. ``seg_tuser`` is:

======= ====================================================================
Bits    Field
======= ====================================================================
9:0     connection, on the first beat of a segment
41:10   sequence number of the segment's first byte, on the first beat
57:42   segment length T in bytes, on the first beat
58      bad: on the last beat of the last segment of a short response
======= ====================================================================

Bits not given for a beat are 0. Segments of different contexts may interleave beat by beat. The beats of one
segment, and the segments of one response, are in order.

CRC latency
~~~~~~~~~~~

The beat that carries a response's CRC leaves at most 10 cycles after its last payload beat was accepted, not
counting cycles in which ``seg_tvalid`` is 1 and ``seg_tready`` is 0. A short response is exempt from the limit,
because its padding can take many beats, and the latency of a long response counts from the beat that reaches its
stated length. Note that a stall at the edge of the acceptance is counted, because it holds back the beats ahead of
the last one.

With the sink ready, the first segment beat made from a payload beat leaves 6 cycles after the payload beat was
accepted. The other output beats of a payload beat leave back to back after the first, so a last payload beat that
makes n output beats has its CRC beat out 5 + n cycles after its acceptance, and one cycle later when the sink
stalls at the edge of the acceptance. A response's first beat does not wait for the connection's transmit state,
which is read in the cycle in which the beat is offered. When that read cannot be made there (another access, a configuration
read or write, an ordered operation or another response's end, holds the connection's transmit bank in that cycle), the first beat waits one cycle inside the engine and ``pay_tready`` is
0 at the next edge.

Payload back-pressure
~~~~~~~~~~~~~~~~~~~~~

``pay_tready`` falls for these reasons:

* after an accepted beat, for as many cycles as the beat makes output beats beyond the first, or may make when its
  segment is not sized yet (up to three beyond the first for a last beat, two for any other). A response of at most
  104 bytes is counted from its length with room for one marker,
* at the first, second and third edges after an edge at which ``seg_tready`` was 0, and from then until the second
  edge after the last beat in the segment queue has left (a beat can still be accepted at the edge at which ``seg_tready`` is 0),
* at the edge after a first beat whose transmit state could not be read in the cycle in which it was offered, and
  for as long as that read waits,
* while a response that ended short is padded, from the third edge after its ``pay_tlast`` (the fourth after the
  first beat that ended it on a busy tid) until the padding is done, paced by the room in the segment queue,
* while four first beats dropped as bad tid or busy tid, which hold no context, wait for their completion to be
  counted in the transmit state,
* during a core reset, the initialization sweep and BIST, as given under Resets and Memory BIST.

These cycles close the port for every tid. ``pay_tready`` is never held low ahead of a last beat.

Rate. With ``seg_tready`` held at 1 the segment port carries a beat in at least 99.5% of the cycles while responses
are available. Two things cost a cycle each and are not counted in that figure: a transmit-state access of another
connection in the same transmit bank (``conn[1:0]``) in the cycle in which a first beat is offered, such as a
configuration read or write, an ordered operation or another response's end, and a response of at most 104 bytes that holds
no marker but needs the room for one (for example a one-beat response of 9 to 12 bytes).

Meeting on one resource
-----------------------

==================================================== ===============================================================
Case                                                 Outcome
==================================================== ===============================================================
two records of one connection 1, 2 or 3 cycles apart as if handled one after the other in acceptance order
a credit and a receive header of one connection      as if handled one after the other in acceptance order
a configuration write and a header of one connection stream order: earlier records see the old word, later the new
a transmit-state configuration write and a response  the write reaches the transmit state at most 40 cycles after
start of one connection                              its record is accepted; a first beat accepted within that
                                                     window may read the old or the new word. A write behind an
                                                     ordered operation of its own connection still in the input
                                                     queue waits until that operation is checked, and a write
                                                     behind a transmit-state read of its own connection waits until
                                                     that read has a response slot. An ACK-port stall delays both.
                                                     Records of other connections do not wait for such a write
a configuration write to the transmit state of a     the response keeps the values that it read at its start, and
connection with a response in progress               its end sets the send sequence, overwriting a written one
an ordered operation and its connection's response   the operation leaves exactly once, after the response's end,
end in the same cycle                                with the send sequence that the end left
several transmit-state updates in one cycle          all take effect, one a cycle, each seeing the earlier ones:
                                                     an ordered operation's check, configuration accesses and
                                                     response ends in turns (so a write and an end of one
                                                     connection in one cycle take effect in either order), the
                                                     release of held operations, and last the start of a response
                                                     whose first beat is offered in that cycle
a first beat on a busy tid                           see Checks on the payload stream
a tid used again after ``pay_done_valid``            accepted from the next cycle on as a new response
an ordered operation and a response start of one     the operation is ordered against starts when it reaches the
connection                                           transmit-state pipeline, at most 40 cycles after it is accepted
                                                     (5 in the header pipeline, then up to 8 queued operations at 4
                                                     cycles each), not counting the cycles from a stall of the ACK
                                                     port until ``hdr_ready`` opens again, while no responses of its
                                                     transmit bank compete; beside one-beat responses of that bank
                                                     the queue is served more slowly (Ordered operation), and the
                                                     operation may come later. A first beat accepted
                                                     within that window may start before or after it; the release
                                                     and the segments' sequence numbers show which. An operation
                                                     that reached the pipeline first and qualified leaves before the
                                                     start, and otherwise waits for the response's end
==================================================== ===============================================================

Resets
------

``rst_n`` alone (core reset) is synchronized into ``clk`` in two stages, and must be held low for at least three
cycles of ``clk``. ``hdr_ready`` and ``pay_tready`` fall as soon as ``rst_n`` is asserted, without waiting for a
``clk`` edge. The fall reaches the pins within 1.2 ns of ``rst_n`` falling, so the engine takes no transfer at an
edge that comes 1.2 ns or more after the fall. A DMA or parser that sees the ready through its own input budget
(540 ps on ``pay_*``, 600 ps on ``hdr_*``) may still count a transfer at an edge up to 1.74 ns (1.8 ns) after the
fall that the engine did not take. Such a beat or record is lost with the rest of the traffic that the reset cuts.
Both readies stay 0 while ``rst_n`` is asserted and through the initialization sweep that follows (256 cycles). Every
output valid is 0 after the fourth edge from the fall of ``rst_n``, once the synchronized reset has acted.
It clears the pipelines, contexts, queues, fence lists and global registers, aborts a running BIST (a new run needs a
new start), and leaves the TAP as it is. The sweep writes 0 to every word of both state tables, and the engine then
returns every tid. In the first cycle in which ``hdr_ready`` or ``pay_tready`` is 1, a transfer is accepted and handled
like any other.

``trst_n`` alone (TAP reset) resets the TAP controller and instruction register asynchronously and clears the TAP's
data registers. If BIST was running it ends, as below. Otherwise traffic goes on untouched.

Memory BIST
-----------

March C- runs on all 14 SRAMs through the TAP. While the MBIST_CTRL instruction is loaded, an Update-DR with the
start bit set asks for a run (a rising edge of the request, once synchronized into ``clk``). Entry closes
``hdr_ready`` at once and lets the pipelines drain. ``pay_tready`` stays open while any context has a response in
progress, so that each can finish. A first beat on a free tid is then dropped up to its ``pay_tlast`` (error code 7,
no completion counted), counted in VIOLATIONS, and its tid returned. When every context is free and nothing is in flight, ``pay_tready``
falls and March C- runs. BIST overwrites every word, so operations held in the fence queue at entry are discarded.

Every context is free when March C- begins. The exit returns every tid below ``NUM_CONTEXTS`` once more, as a core
reset does, and the DMA takes a return of a tid that it already holds as free as no change. Every exit (the run's end, a change
of instruction, ``trst_n``, or ``rst_n``) clears the contexts, the
ordered-operation queue and the fence lists and reruns the initialization sweep before the ports open again. Records
already accepted still get their descriptors. An exit during the entry clears the contexts at once, as a core reset
does, and cuts a response in progress, so end a run in its entry only while the payload stream is idle.

TAP
~~~

============ ====== ====================================================================================
Instruction  Code   Data register
============ ====== ====================================================================================
IDCODE       0x1    32 bits, 0x20E70001, the instruction after a TAP reset
MBIST_CTRL   0x8    15 bits: 0 start, 14:1 macro select (bit k+1 for macro k; all 0 selects all 14)
MBIST_STATUS 0x9    16 bits, read only: 0 done, 1 pass, 15:2 failing-macro map (bit k+2 for macro k)
BYPASS       0xF    1 bit, also every code not listed
============ ====== ====================================================================================

The instruction register is 4 bits and captures 0b0001. An Update-DR while a run is requested keeps that run's macro
select, and MBIST_CTRL captures the select and start bit in force. An Update-DR with the start bit at 0 ends the run,
as a change of instruction does. The status holds from the end of a run until the
next start or core reset. Because loading another instruction ends a run, you wait for the run to finish before you load
MBIST_STATUS: March C- takes 2,568 cycles of ``clk`` once the engine is idle, so 100 cycles of ``tck`` at 25 MHz
are enough. A status with done at 0 means the run was cut short. Every instruction scan clears the start bit.

========= ========================================
Macro     Store
========= ========================================
0 to 7    receive state, banks 0 to 7 (connection bits 2:0)
8 to 11   transmit state, banks 0 to 3 (connection bits 1:0)
12, 13    fence queue, banks 0 and 1 (entry bit 0)
========= ========================================

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1, ``trst_n`` is 0, and ``tck`` is pulsed with ``clk``. In capture
``test_mode`` is 1, ``scan_en`` is 0 and ``tck`` is held. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``.
Their order and lengths are in the chain definition file that the layout writes. No unknown value reaches a scan
output after capture, because in ``test_mode`` every SRAM's read data comes from a bypass register.
