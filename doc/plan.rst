Hedonic-TOE plan
================

Hedonic-TOE (``toe_engine``) is the acknowledgment and credit engine of one port of a 200G iWARP NIC. It turns
parsed TCP receive headers and host credits into ACK descriptors, one per header, with the cumulative acknowledgment
and the scaled receive window. It cuts RDMA read responses from host memory into MPA-framed segments with markers, pad
and CRC32c, as the Marker PDU Aligned Framing for TCP Specification (RFC 5044) frames them. It holds fenced sends and terminates until every earlier read response of their
connection has left. The block is implemented flat on ASAP7 at 900 MHz (830.08 MHz up to release 1.3.2), with about 102,000 placed standard cells
(48,000 were planned) and 14 SRAM macros. What you see at the ports and registers is specified in the Hedonic-TOE interface. This plan describes
how the block is built to meet it.

Data flows from west to east. The header stream and the read payload arrive on the west edge from the parser and the
DMA. ACK descriptors and segments leave on the east edge toward the transmit scheduler and the MAC. The SRAM field
stands as a band down the middle of the die. The header path runs through the north half and the payload path through
the south half, so each path crosses the field once and in a straight line.

::

       west edge                     SRAM field                      east edge
   +-----------------+-----------------------------------------+-----------------+
   | hdr_*  header   |  receive-state register files   fence   |  ACK builder    | ack_*
   |        ingest   |  (3 columns, pins west)         queue   |  ordering       |
   |                 |                                 (pins   |  tracker        |
   |                 |                                  east)  |                 |
   +-----------------+-----------------------------------------+-----------------+
   | pay_*  segmenter|  transmit-state macros                  |  segment queue  | seg_*
   |        input,   |  (4 columns, pins west)                 |                 |
   |        contexts,|                                         |                 |
   |        CRC fold |                                         |                 |
   +-----------------+-----------------------------------------+-----------------+
           south edge: clock, reset, TAP and scan pins, TAP and BIST controller

Units
-----

======================= ===================== ============== =========================================================
Unit                    Module                Place          Job
======================= ===================== ============== =========================================================
Header ingest           ``toe_hdr_ingest``    west, north    input register, record decode, receive-state
                                                             read-modify-write with forwarding, read-request count,
                                                             side queue for ordered operations and transmit-state
                                                             configuration, waiting transmit-state reads
Configuration decoder   ``toe_cfg``           west, north    global registers, saturating error counters
Read-response segmenter ``toe_segmenter``     west to east,  payload checks, context table, transmit-state requests,
                                              south          segment sizing, realigner, header and marker insertion,
                                                             CRC32c, segment queue, context return
Transmit state and      ``toe_tx_order``      field, south   ``toe_tx_state``: one read-merge-write pipeline per
ordering tracker        (``toe_tx_state``,    and north      transmit bank for every writer. ``toe_order``: 8-entry
                        ``toe_order``)                       input queue, free list, per-connection lists of held
                                                             operations in the fence queue, release on completion
ACK descriptor builder  ``toe_ack_build``     east, north    ACK, release, configuration response and error
                                                             descriptors, output FIFO
Test logic              ``toe_tap``,          south edge,    IEEE 1149.1 TAP, March C- controller and initialization
                        ``toe_mbist``,        beside each    sweep, BIST multiplexers and scan bypass in each SRAM
                        ``toe_sram_*``        macro          wrapper
======================= ===================== ============== =========================================================

The segmenter is split into ``toe_seg_input`` (input registers, payload checks and ``pay_tready``), ``toe_seg_control`` (context load and
control), ``toe_seg_setup`` (segment sizing), ``toe_ctx_table``, ``toe_realign`` and ``toe_seg_fold`` (CRC fold and
segment queue, with ``toe_crc32c``). Clock gates, synchronizers and the reset synchronizer are used only through
``toe_clock_gate``, ``toe_sync`` and ``toe_reset_sync``.

Pipelines
---------

Every count below is in cycles of ``clk`` from the rising edge at which the input transfer takes place (cycle 0).

Header to ACK descriptor
~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 7 cycles from a header accepted to its ACK descriptor valid, not counting cycles in which the sink holds
``ack_ready`` low.

======= ============================== ===========================================================================
Cycle   Stage                          Work
======= ============================== ===========================================================================
0       input register                 the header is captured and decoded, and its connection is compared with
                                       the three records ahead of it
1       read                           the register file of bank ``conn[2:0]`` is read at word ``conn[9:3]``, or
                                       a forwarded word is selected
2       compute                        acceptability, new ``rcv_nxt``, window and read-request count go into the
                                       result register
3       write-back, descriptor build,  the result moves to the write register, and the descriptor, built from
        field crossing                 the result, is registered at the west end of the field crossing
4       output register                the descriptor reaches the east end, and ``ack_valid`` is 1
5 to 7  FIFO                           after a stall, a descriptor waits at most three cycles behind earlier ones
======= ============================== ===========================================================================

The ACK builder opens the header input only while its FIFO and output register hold at most one descriptor between
them, so a header accepted after a stall finds no more than three descriptors ahead. The FIFO has 12 entries for the
descriptors in flight during the round trip from a low ``ack_ready`` to a closed ``hdr_ready``. Release, configuration
response and error descriptors enter under the same condition, because releases can fall due at one per four
cycles for as long as the ordering unit holds qualifying operations; until release 2.0.1 they entered any empty slot,
and eight releases due in one stall overflowed the FIFO.

Last payload beat to CRC beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 10 cycles from the last payload beat of a response accepted to the segment beat that carries its CRC.
The last payload beat can expand to four output beats, the rest of an FPDU with its pad and CRC and then a whole short
FPDU, and a sink stall at the edge of its acceptance is not discounted, so its first output beat must leave at cycle 6.
Here the cycle of a stage is the edge that loads its register, and the port cycle is the cycle that ends at the
acceptance edge.

======= ============================== ========================================================================
Cycle   Stage                          Work
======= ============================== ========================================================================
port    transmit-state read            a first beat offered while ``pay_tready`` is 1 reads its connection's
cycle                                  transmit word from its bank at the acceptance edge, unless the bank is
                                       taken (see below)
0       input register                 the beat is captured and classified, the discard flag and first-beat
                                       checks are applied, the beat's output-beat count closes ``pay_tready``
                                       if it expands, and the bank returns the word, which is merged with the
                                       updates in flight
1       head register                  the beat reaches the control stage's input, with the context table's
                                       row select decoded beside it, and a first beat's transmit word is
                                       registered in the same edge
2       control                        the self-feeding stage: residue count, segment bytes left, marker
                                       distance and bytes left are updated and written back, with a working
                                       copy forwarded to a beat of the same context in the next cycle
3       realign and insertion          the window is shifted and given its header and markers, and a copy of
                                       the state that the beat started from waits for its segment's sizes
4       CRC, fold and count            MPA length and L flag are added, and the window's CRC is folded into the
                                       context's running CRC, which lives beside this stage on the west side.
                                       The fold register is the west end of the field crossing. The look-ahead
                                       output-beat counts of the context's next five beats are computed.
5       field crossing, CRC insertion  the beat crosses the field, its CRC bytes are inserted, and it enters the
        and output register            output register at the east edge, so the first output beat is valid;
                                       the 13-entry segment queue absorbs the round trip of a sink stall
6       first output beat leaves
7 to 9  tail beats                     up to three more output beats of the finishing context, back to back
======= ============================== ========================================================================

Every beat moves from the input register straight to the head register, a first beat too, because its transmit word
is registered at the same edge. The middle input register takes a beat only when the control stage cannot take it
next cycle: behind work beyond the port's reservation, which the counts rule out in normal traffic, behind a first
beat whose word was not read in its port cycle, and behind padding. In each case the port is closed from the next edge on, as described below, so that a beat
accepted while the control stage is free never waits.

The read in the port cycle is granted from the port's own signals (``pay_tvalid``, the registered ``pay_tready``, the
first flag and the connection) after the bank's other writers, whose requests come from registers, so no other
writer waits on a port signal. Every first beat offered is read: the first-beat checks are made in the input register
in the next cycle and kept with the beat, and the start writes its in-progress flag in the merge stage, and returns
its word, only for a beat that passed them. When the bank is taken by another writer in the port cycle, when an update of the same connection is in
flight (see Forwarding), or when the bank's write-back store has no free entry for the start, the start is requested
again from the input register, on a request of its own that goes ahead of the bank's other writers. ``pay_tready`` is then 0 at the next edge, a
decision that the port cycle makes from the same signals, so the first beat's wait of one cycle at the control stage
falls into an empty slot and delays no later beat. The beat carries a flag that the control stage reads, so this
planned wait does not close the port again. That slot is one idle output cycle. The bank is not kept free for
starts, because the port is open in nearly every cycle of a stream and the other writers would starve. A response's
own end and the releases it triggers are over before the DMA may start the connection's next response (see
Forwarding), so only updates of other connections in the same bank meet a start, and the rate is stated without them.

Every context keeps the output-beat counts of its next five beats, counted two cycles after its latest beat's first
window from the state that the beat started from. Every beat but the last is full and the descriptor gives the
length, so the counts are exact once the segment is sized. The copy of the state waits a cycle so that a segment
opened by the beat's first window, or by a window a cycle earlier, takes its sizes from the sizing pipeline in time.
A segment opened in a later window of the counted beat is sized only after the count, so the count sizes the segment
after a known one itself. Below an MSS of 512 that segment holds at most one marker, and unless it is the last it
carries the payload floor, or 4 bytes more when its MSS window holds no marker. Five beats never reach past its end at
an MSS of 128 or more, and a beat whose segment is not sized otherwise is counted at its most, four output beats for a
last beat and three for any other.
The counts of the next five beats reach as far as a context's beats can come, one a cycle, before the next count.

Until the first beat's counts come back, the port counts from the descriptor. A response of at most 104 bytes is one
segment whatever the MSS, so every beat but the last makes one output beat and the last makes the rest of
20 + length + pad + 4 bytes, with room for one marker. That gives one output beat for a one-beat response of up to 8
bytes and two for a longer one. In a longer response the fourth and fifth beats may end a segment at the smallest
MSS, so they are counted at their most until the transmit word is back, a cycle after the first beat. The word then
fixes where the segments end. A response of 105 to 160 bytes takes exact counts of its fourth and fifth beats from the
word's MSS, its marker enable and the place of the first marker (marker origin less the send sequence, modulo 512),
in one segment or two, because above 104 bytes no exemption of the rate covers room kept for a marker that the segment
does not hold. In a longer response the first five beats are full, so the fourth and fifth beats are counted from the
same three fields, as the control stage will count them. The input stage picks the count of the beat
that it has just accepted by the number of the context's beats whose counts are not in yet, which are those in the
input and head registers, a first beat that waits at the control stage for a transmit word read a cycle late, and
those in the two count stages. It holds ``pay_tready`` low for as many cycles as the beat adds, so an accepted beat
never waits for the extra output beats of earlier beats. The port holds for no other reason in normal traffic, in
particular never ahead of a last beat.

The ready crossing closes ``pay_tready`` one edge after ``seg_tready`` falls, because ``seg_tready`` enters the
``pay_tready`` register straight from its pin. A west flop loaded from the same pin keeps the port closed after the
stall until the queue level shows the queue empty. The level comes from the east edge through two registers, so the
flop reads it only from the third edge after the stall on, once it was sampled after the stall, and the port is
closed at least at the first, second and third edges after a stall. No beat is therefore accepted with a backlog in
the queue, and only a sink stall at the acceptance edge itself delays the beats ahead of a last beat. The limit does
not discount that stall. The budget of a last beat with n output beats is therefore:

=============================================== ======= ======= ======= =======
Part                                            n = 1   n = 2   n = 3   n = 4
=============================================== ======= ======= ======= =======
acceptance to first output beat                 6       6       6       6
tail beats                                      0       1       2       3
sink stall at the acceptance edge               1       1       1       1
wait for the transmit word of a first beat      0       0       0       0
CRC latency                                     7       8       9       10
=============================================== ======= ======= ======= =======

Written out, the CRC beat leaves at 6 + (n - 1) + 1 = n + 6 cycles, so a last beat of four output beats has no
cycle to spare. A first beat's word costs nothing in a beat that is accepted, because it is read in the port cycle,
and the only first beat that waits, one whose port read could not be made, has an empty slot behind it. A one-beat
response makes at most two output beats, so even a first beat that waits gives 6 + 1 + 1 + 1 = 9. A last beat of four
output beats never waits, because the counts never fall short of the beats made and no other wait follows an open
port.

Segment sizing (MSS, markers in the segment, payload size) runs in a short side pipeline from the transmit word, so
that the control stage only selects sizes that are ready. A segment holds at least 104 payload bytes, which beats back to
back can bring as early as the second beat after the beat that holds its header window, so the context's slot takes a
segment's sizes at the edge that registers its payload size, in time for that beat. The header window of a segment is sized from
the state that the control stage forms, in the cycle of the control edge c (2 for a first beat). The payload size and
the last-segment flag are registered at c + 1, in time for the MPA length that the fold stage adds at c + 2, and the
marker count at c + 2, from which the segment length for ``seg_tuser`` is formed in the cycle of the output register's
edge c + 3. For a first beat these are edges 3, 4 and 5, so neither the header nor the end of a segment waits.

Padding
~~~~~~~

A response cut short, by an early ``pay_tlast`` or by a first beat on its busy tid, is padded to its length with
padding beats of 32 zero bytes. Each context keeps a flag for the padding it is owed, so short ends of any number of
contexts can meet, and their paddings follow one another. The control stage flags the short beat as work beyond the port's reservation two
edges after it was accepted, and no beat is accepted from the third edge until the padding ends. The empty last beat
that a busy tid makes for the old response takes the slot of the dropped first beat, and the port closes for its
padding from the fourth edge. The input stage
then puts the padding beats into the head register one at a time, each only when the input stages are empty and the
control stage is idle, so the beats accepted before the close are ahead of the padding and keep their budget. A
padding beat also waits for room in the segment queue. The queue level is registered at the east edge and copied
west, so it is two cycles old, and three more output beats can stand in the stages between the idle control stage and
the queue. With four for the padding beat itself, a padding beat starts only while the west copy of the level is at
most 13 - 4 - 3 - 2 = 4, which gives one padding beat every two cycles while the sink is ready. A sink stall during
the padding therefore never overflows the queue. The short response itself is exempt from the latency limit.

Forwarding
~~~~~~~~~~

Both state tables are read early and written late, so a record can meet an older record of the same connection that
has not been written yet. Neither pipeline relies on what a macro returns for an address written in the same cycle.

In the receive-state pipeline, a record in the input register compares its connection with the three records ahead
of it and takes the word of the youngest match:

* one ahead, in the compute stage, whose result register feeds the next compute directly (the one-cycle forward),
* two ahead, whose word waits in the write register,
* three ahead, whose word is written at the edge of this record's read and is kept one more cycle for it.

Without a match the word comes from the register file. Ordered operations and receive-state configuration records use
the same path, so an ordered operation takes the read-request count that every earlier header left, and a
configuration write is seen by the next record.

The transmit-state macros have no write mask, and a write replaces all 128 bits. Every writer (response start,
configuration, response end, ordering) therefore submits a field update to the read-merge-write pipeline of the
bank. The pipeline compares each update's connection with the updates in flight and merges into the newest word, so
no field written by one writer is lost by another's whole-word write. Each update uses one read and one write cycle
of the bank's single port, and every update in flight may leave a word in the bank's write-back store of four
entries. Updates arriving in one cycle take effect one a cycle in this order: a start requested again from the input
register; the check of a queued ordered operation, or a release step that has waited; configuration and response ends, which take turns between them; a
release step; and last a response start read in its port cycle. A start asked again may take the store's last free entry and no other update may, so it
finds room after any grant, and a first beat that lost its port cycle is read in the next one. Checks, port starts
and a configuration access, end or release step that has waited take the entry before it, and the other updates need
two free. A configuration access, end or release step that loses the bank takes a turn in the next cycle, which holds
port starts to the bank back until it is granted, so a transmit-state write reaches the bank within a few cycles unless starts asked again
keep coming; on a bank flooded with first beats that wait is bounded only by the contexts free to start, and the
40-cycle bound of the interface rests there on the directed benches' measurements, not on a proof.

The header ingest's side queue passes ordered operations to the ordering tracker and transmit-state configuration
records to the bank in stream order within each connection. A transmit-state write waits for the ordered operations
of its own connection in the ordering tracker's input queue, whose connections the tracker exports, and for waiting
reads of its own connection. The later records of that connection wait behind it, and records of other connections
pass it, since the interface leaves the order between connections free. No other record waits for operations queued
ahead of it to be checked, and no record waits for a waiting record of another connection. Each of the four entries
keeps its slot until it leaves. An age matrix, and a mark on each entry for every older entry of its connection,
pick the oldest entry that is neither a waiting write nor behind one. A transmit-state read that finds no response
slot in the ACK builder, or reads already waiting, moves to a queue of waiting reads, so that no later record waits
behind it.

The ordering tracker has two sequencers on one request port, each with one request in flight. The checker serves the
input queue's head and goes first on the port. The walker makes the release job's requests and takes the owed head
checks in the cycles between the checks. Every request in flight keeps a slot in the release queue of four
descriptors, and the walker leaves the last slot to the checker, so a walk request in flight never holds a check
back. With the ACK port taking descriptors the queue is served at one operation per four cycles, beside a release
walk too, so a completion that releases a long list holds no queued operation back and a stream of ordered
operations holds no release job back. Starts and ends of responses of the checked operation's bank compete with the
checks for the bank's port: with one-beat responses of that bank starting every four cycles the bank's reads and
write-backs leave the checks less than one slot in four, and the queue is served at about 5.5 cycles an operation
(interface, Ordered operation). Results come back in grant order three cycles after the grant.

A response start or end of a connection waits while that connection's head check is
queued or running, or while an earlier end of it is still in the read or merge stage, so that no response overtakes
the check that would release a held operation. An end for a dropped or null response counts the completion and leaves
the in-progress flag and the send sequence alone, because the connection's live response still owns them.

A context is returned on ``pay_done_valid`` only after its response's end has left the merge stage and the head check
and releases that the end triggers have finished. The end queue in front of the transmit state holds NUM_CONTEXTS + 5 requests: one for each context, and the drops
that hold no context (a bad tid, or the new response on a busy tid), which close the payload port while four of them
wait. The segmenter asks the transmit state about one finished context a
cycle, in turn, whether its connection still has an end, a queued head check or a running release job, and returns
the context once the answer is no. The DMA may start the connection's next response from the cycle
after the return, and that response's first beat then finds no update of its connection in flight, so its transmit
word is read in its port cycle. Both Murphi models check this. Returned at the end's grant instead, a null
response's context let the next first beat meet the end in the merge stage, and a response with a held send let it
meet the queued head check. Other contexts go on meanwhile, and the port stays open (design review D4).

The segmenter's per-context state (residue, residue count, FPDU offset, next marker position, bytes left) is updated
in the control stage that reads it. A working copy of the last context processed is forwarded to a beat of the same
context in the next cycle. The running CRC is read and written in the fold stage, so the next beat of a context
always folds into the current value.

Memories
--------

=============== ====== ====================== ============ ============= ============= ========
Store           Macros Master                 Words x bits Bank          Address       Index
=============== ====== ====================== ============ ============= ============= ========
receive state   8      ``fakeregfile_128x64`` 1,024 x 64   ``conn[2:0]`` ``conn[9:3]`` 0 to 7
transmit state  4      ``fakeram_256x128``    1,024 x 128  ``conn[1:0]`` ``conn[9:2]`` 8 to 11
fence queue     2      ``fakeram_256x64``     512 x 64     entry bit 0   entry [8:1]   12, 13
=============== ====== ====================== ============ ============= ============= ========

The register files have one read and one write port, both clocked from ``clk``, so a header is read and a result
written every cycle. The other macros have one port. The receive-state and transmit-state words are laid out in the
Hedonic-TOE interface. The fence-queue entry is internal:

===== ========================================
Bits  Field
===== ========================================
9:0   connection
25:10 operation handle
27:26 operation kind
35:28 read-request count at arrival
44:36 next entry of the connection's list
60:45 wire length
===== ========================================

Each macro sits in a wrapper (``toe_sram_rx``, ``toe_sram_tx``, ``toe_sram_fq``) that registers the BIST test bus,
selects the macro inputs between the unit and BIST, and compares read data for BIST. The register file's write mask is
tied to all ones.

In ``test_mode`` the wrapper's read data comes from a bypass register instead of the macro. The register is loaded
every cycle from the macro's inputs (write data XORed with a fold of the enables and addresses), so the logic that
drives the macro stays observable, and no macro output reaches a scan flop. The bypass register's clock gate is
enabled by ``test_mode`` and while the BIST controller owns the macro, so it takes no clock power in functional
operation.

Bit i of the bypass register is bit i of the macro's write data XORed with bit (i mod w) of the fold, where w is
the fold's width:

============== ===== =====================================================================
Wrapper        w     Fold, most significant bit first
============== ===== =====================================================================
register file  16    read enable, read address (7 bits), write enable, write address (7 bits)
RAM            10    chip enable, write enable, address (8 bits)
============== ===== =====================================================================

During BIST and the initialization sweep the macro's write data is the test bus's data bit on every bit. After a
sweep the register therefore holds the sweep's last write, zero to address 255, until ``test_mode`` rises or BIST
starts. The register files drop that write as out of range, so both of their enables are 0 in it.

The kit's models of these masters are not usable (the register file's has the wrong ports, and the 1RW model ORs
writes), so the testbench uses its own behavioural models in ``tb/macros``. Each returns X for a word never written, and
fails the run if a word is read before any write has reached it, except in the scan simulation.

Contexts
--------

A context holds everything that a read response in progress needs between its beats:

=================== ======================================================================= ======
Group               Content                                                                 Bits
=================== ======================================================================= ======
descriptor          connection, sink STag, tagged offset, bytes left in the response        138
transmit state      send sequence, marker origin, MSS, marker and CRC enables               57
realigner           residue bytes and their count                                           262
segment in progress segment sizes, FPDU offset, next marker position, window counts, flags  139
CRC                 running CRC32c                                                          32
=================== ======================================================================= ======

That is about 630 bits. The RTL also keeps in each context the next segment's sizes from the sizing pipeline, the
look-ahead counts and the payload checks' state, which bring a context to about 716 flops and 1,170 cells. The
fixed part of the segmenter (input registers, count stage, realigner, CRC, segment queue) is about 46,800 cells, so
the segmenter is about two thirds of the engine.

``NUM_CONTEXTS`` is the area lever. It sets how many read responses may be in progress at once and never the
per-cycle rate. It is planned at 12 and may be set from 8 to 16. The first synthesis counted 93,604 cells at 12 and
87,033 at 8, so the parameter is 8, the value nearest 48,000 placed cells.

Size
~~~~

The plan's 48,000 placed cells are not reached. At ``NUM_CONTEXTS`` 8 release 1.2's synthesis gives 75,611 cells,
and the layout places 90,044 after scan, the clock tree, repair and 1,923 hold cells (run records on the area of
release 1.1 and its recovery, and sign-off 05). The table gives the count of each unit in release 1.1 and release
1.2. Registers, macros and clock gates keep their hierarchical names, and every other cell counts to the unit of the
nearest of them that it feeds (``scripts/count_buffers.py --units``).

=================== ============= ============= ============= ============= ============================================
Unit                Synthesized   Placed        Synthesized   Placed        Content
                    1.1           1.1           1.2           1.2
=================== ============= ============= ============= ============= ============================================
``u_seg``           57,982        64,332        47,075        54,501        segmenter: input stage, contexts,
                                                                            realigner, CRC, queue
``u_txo``           20,576        22,923        18,009        20,503        transmit state, ordering tracker, fence
                                                                            queue
``u_hdr``           6,560         8,474         6,408         8,368         header ingest and receive state
``u_ack``           3,036         3,295         2,998         3,400         ACK builder and FIFO
``u_cfg``           389           420           336           365           configuration registers
``u_mbist``         403           467           381           502           memory BIST controller
``u_tap``           237           271           252           265           TAP controller
``u_reset_sync``    4             4             4             4             reset synchronizer
ports, clock tree   134           1,623         148           2,136         port buffers and clock buffers
total               89,321        101,809       75,611        90,044
=================== ============= ============= ============= ============= ============================================

The segmenter is still three fifths of the block. Release 1.2 puts the storage that is written one entry at a time
behind clock gates (section Clocks), which removes the multiplexer that held each of its bits, and synthesizes at
effort ``high``. The registers stay at 22,555, and with the 8,027 inverters that the kit's QN-only flops need on
their outputs they make 30,582 of the synthesized cells, which is why the plan's figure stays out of reach without
removing storage that the function needs (run record on the area recovery, section What limits the count).

Clocks
------

``clk`` clocks the datapath, the macros and the BIST controller. ``tck`` clocks the TAP and its data registers. There
are no generated or divided clocks.

======= ================= ======================================== =============== ============
Mode    ``clk``           ``tck``                                  ``test_mode``   ``scan_en``
======= ================= ======================================== =============== ============
func    1.1111 ns         40 ns, asynchronous to ``clk``           0               0
shift   10 ns             10 ns, pulsed on the same edges as clk   1               1
capture 1.1111 ns         held                                     1               0
mbist   1.1111 ns         40 ns, asynchronous to ``clk``           0               0
======= ================= ======================================== =============== ============

In shift the two clocks are one synchronous pair, so a chain that passes from ``tck`` flops to ``clk`` flops shifts
one bit per pulse on both sides, and every junction keeps its hold check.

Clock gates are ``ICGx1`` cells inside ``toe_clock_gate``, with the test enable on ``test_mode``, so every gate is
open in scan. They sit on each context table row, each ACK FIFO entry, the ACK output register (``ack_ready`` drives
the gate in place of a hold multiplexer on 96 bits), the release and transmit-state response registers of the ACK
builder, each realigner residue, and each SRAM bypass register.

Release 1.2 moves the storage that is written one entry at a time behind clock gates too, because each of its bits
otherwise holds through a multiplexer on its own output (the area record of release 1.1, candidate 1). Only data
fields without a reset go behind these gates. Valid bits, pointers and counts stay on the free-running clock with
their resets.

===================================== ================== ===================================================
Registers behind the gate             Gates              Enable of entry i
===================================== ================== ===================================================
segment queue entry, data and side    13                 the fold stage's valid (every beat that reaches the
band (``store_data``, ``store_side``)                    queue is written) with the write pointer at i
CRC state of context i                ``NUM_CONTEXTS``   a beat of context i with covered bytes
(``crc_state``)                                          (``kcov`` not 0) in the fold stage, out of reset
first-byte send sequence and CRC      ``NUM_CONTEXTS``   the transmit-state start response of context i
enable of context i (``word_seq``,
``word_cen``)
write-back store entry i, address     4 a bank           a write in the merge stage that hits entry i, or
and word (``cache_addr_q``,                              takes it as the lowest free one
``cache_word_q``)
segment queue head (``head_bits``),   8                  the head's load term of release 1.3.1 for group i,
release 2.0                                              which takes ``seg_tready``
header ingest side queue entry i,     4                  a record entering the side queue with entry i its
release 2.0                                              lowest free slot
===================================== ================== ===================================================

Each enable is the write condition of the entry in release 1.1, so every entry loads on exactly the edges on which it
loaded before, and holds otherwise. The enables come from registers through a compare and an AND, because a gate's
clock edge comes earlier than its flops' and leaves the enable less time than a ``D`` pin. The entries' enables do
not depend on ``seg_tready``, which moves only the pointers and, from release 2.0, the head's gates. The write-back store's valid bits stay outside the gates,
so the drain and the reset still clear them, and its enable passes through the store's address compares, so it is the
deepest of the four. In ``test_mode`` the gates are open, so in capture these entries load their data input on every
edge instead of holding. That input comes from registers and bypassed macros only, so it carries no unknown to a scan
output. None of these registers has a reset or an initialization value, so no gate needs a reset term. Because the
gates are open in capture, scan patterns do not test the new enables themselves. The specification sets no stuck-at
coverage, and the bench runs that fill the queue and the stores exercise each entry's enable.

Signals between the clocks pass through ``toe_sync`` (two stages) as levels. The BIST request crosses from ``tck`` to
``clk``, and BIST done crosses back. The macro select, pass flag and failing-macro map are held stable while the
synchronized flag that qualifies them is read. These paths are bounded by ``set_max_delay -ignore_clock_latency`` of
1.1 ns with no hold check, in func, capture and mbist.

Resets
------

``rst_n`` is asserted by the chip asynchronously and sampled in ``clk`` by the two-stage ``toe_reset_sync``. The core
reset ``rst`` is synchronous, because the ASAP7 scan flops have no asynchronous reset. ``trst_n`` resets the TAP
controller, the instruction register and ``tdo`` asynchronously, as IEEE 1149.1 defines.

The two ready registers, ``hdr_ready`` in header ingest and ``pay_tready`` in the segmenter input, are the exception.
Each is cleared asynchronously by ``rst_n``, so both inputs close as soon as the reset is asserted instead of two or
three edges later, when the synchronized reset arrives. The clear is a new reset crossing, timed like ``rst_n``'s path
into the synchronizer (a maximum delay of 1.1 ns and no hold check). The interface asks for ``rst_n`` low for at least
three cycles of ``clk``, so the synchronizer always captures the reset, and the release then needs no edge relation,
because the synchronized reset holds both registers' inputs at 0 for two more edges after ``rst_n`` rises, and for the
sweep after that.

=================== ========================================================== =======================================
Event               Clears                                                     Leaves as it is
=================== ========================================================== =======================================
``rst_n`` alone     pipelines, contexts, queues, fence lists, global           the TAP, and the state tables until the
                    registers, BIST status, a running BIST (a new run needs    sweep rewrites them
                    the start bit to fall and rise again)
``trst_n`` alone    TAP controller, instruction register (to IDCODE) and its   traffic, when BIST is not running
                    MBIST_CTRL decode, so a running BIST ends even with
                    ``tck`` stopped
BIST exit           contexts, free list, ordering state, fence lists, and      the TAP and the BIST status
                    both state tables through the sweep
=================== ========================================================== =======================================

A BIST exit is the run's end, a change of instruction, ``trst_n`` or ``rst_n``. March C- overwrites every word, so
each exit reruns the initialization sweep before the ports open.

The initialization sweep follows every core reset and every BIST exit. The BIST controller writes zero to every
address of all 14 macros in 256 cycles (the register files ignore addresses 128 to 255). ``hdr_ready`` and
``pay_tready`` stay 0 until it ends. After the sweep the segmenter returns every tid below ``NUM_CONTEXTS`` on
``pay_done_tid``, one a cycle, before ``pay_tready`` rises. From the release of ``rst_n`` to ``hdr_ready`` this takes
about 260 cycles, and ``pay_tready`` follows about ``NUM_CONTEXTS`` cycles later.

Test
----

Scan
~~~~

Every flop is a scan flop except the TAP controller, the instruction register with its MBIST_CTRL decode, ``tdo`` and
``tdo_en`` (all reset by ``trst_n``), the first stages of the three synchronizers, and the two ready registers, which
ASAP7 has no scan flop for because they clear asynchronously. ``rst_n`` is held at 1 in shift and capture, and both
ready registers load from scan flops at every ``clk`` pulse, so they hold no X at capture. The flops are swapped for their
scan twins after the floorplan and stitched after a first global placement, by scripts in ``flow/``.

The 16 chains are ordered by placement. The ``clk`` scan cells are sorted by x into 16 strips of equal count, and each
chain runs up the west half of its strip and down the east half. The ``tck`` scan cells go whole into the chain whose
strip holds their centre, ahead of its ``clk`` cells, and a lockup latch stands at the junction (``DLLx1``,
transparent low, on the launching clock). Falling-edge cells lead their clock's part of a chain. Chains differ by at
most one cell, so the longest is well within 2% of the mean, and the stitching stops with an error otherwise. Each
cell's scan input takes the previous cell's ``QN``, so the data inverts at every stage.

Once the clock tree stands, each chain is ordered again within its own cells, so that shift paths meet hold with few
hold cells. The first and last cells and the lockup latch keep their places. Within each run of one clock and edge,
the cells of one leaf net stay together, and the leaves follow the clock tree depth first, the subtree with the
latest arrival first at each branch. A shift path then joins two leaves that share most of their clock path, which
leaves little derate between them, and is rarely captured later than it is launched. The chain file lists every
chain in its final order.

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, ``trst_n`` at 0 and ``tck`` pulsed with ``clk``.
Capture is launch-off-capture, with ``test_mode`` at 1 and ``tck`` held. ``scan_en`` falls in a 10 ns cycle with no
clock pulse, two ``clk`` pulses 1.1111 ns apart launch and capture, and ``scan_en`` rises again in a 10 ns cycle with
no pulse. The launch pulse is a functional edge, so every path that capture times is launched and captured at speed,
and ``scan_en`` has a whole slow cycle to settle at its 22,539 scan-enable pins each way. ``test_mode`` is set
before the first shift and held until after the last capture.

The response compactor outside the block is a plain signature register that tolerates no unknown, and memory outputs
and uninitialized state are the usual sources of unknowns (An Industrial Case Study for X-Canceling MISR, section 1).
X is therefore bounded at its sources:

* every SRAM's read data comes from its bypass register in ``test_mode``,
* the flops reset by ``trst_n`` are held by ``trst_n`` at 0,
* each synchronizer's first stage is clocked in shift from a known value, so it holds no X at capture.

The scan simulation checks this from an all-X start, with macro models that return X, two capture pulses, and the
check for X on what the second pulse captures. It also asserts that ``test_mode`` does not change from before the
first shift to after the last capture, which is the condition behind the false path from ``test_mode`` in the
hand-off constraints (section Timing).

Memory BIST
~~~~~~~~~~~

One March C- controller runs at the core clock on every selected macro at once, the register files through their
write and read ports. The test bus is registered in each wrapper, and each wrapper compares its own read data and
returns a fail bit, which the controller keeps per macro.

======= ========= ============= ===========
Element Order     Operations    Cycles
======= ========= ============= ===========
M0      any       w0            256
M1      up        r0, w1        512
M2      up        r1, w0        512
M3      down      r0, w1        512
M4      down      r1, w0        512
M5      any       r0            256
======= ========= ============= ===========

A run is 10n operations with n = 256, which is 2,560 cycles or 2.8 us at 900 MHz. The register files skip
addresses 128 to 255 and so see 10n with n = 128 in the same time. Before the March the controller waits at least 16
cycles and until the engine is idle, and it drains for 8 cycles after the last read.

BIST is enabled in ``clk`` by the synchronized AND of the start bit and the MBIST_CTRL decode. The decode is reset
asynchronously with the instruction register, so ``trst_n`` alone ends BIST even with ``tck`` stopped. Entering BIST
closes ``hdr_ready`` at once. ``pay_tready`` stays open while any context has a response in progress, and a new first
beat is dropped (error code 7) with its tid returned. When every context is free and nothing is in flight,
``pay_tready`` falls and the March starts. The instructions and registers are in the Hedonic-TOE interface, section
TAP.

To run BIST on every macro through the TAP, with TDI shifted least significant bit first:

#. Reset the TAP with ``trst_n`` or with TMS at 1 for five TCK cycles. The instruction is then IDCODE.
#. Go to Run-Test/Idle (TMS 0).
#. Load MBIST_CTRL. Go to Shift-IR (TMS 1, 1, 0, 0), shift 0x8 (TDI 0, 0, 0, 1, with TMS 1 on the last bit), then
   Update-IR and Run-Test/Idle (TMS 1, 0). TDO returns the captured 0b0001 during the shift, 1 first.
#. Write the control register. Go to Shift-DR (TMS 1, 0, 0), shift 15 bits with bit 0 (start) at 1 and bits 14:1
   (select) at 0 for all 14 macros, with TMS 1 on the last bit, then Update-DR and Run-Test/Idle (TMS 1, 0). The
   request rises on the TCK edge that leaves Update-DR.
#. Stay in Run-Test/Idle for at least 100 TCK cycles (4 us), or longer if read responses were in progress at the
   start.
#. Read the status as below.

To read the status, load MBIST_STATUS (0x9, TDI 1, 0, 0, 1) as in step 3, then go to Shift-DR and shift out 16 bits:
bit 0 done, bit 1 pass, bits 15:2 the failing-macro map (bit k+2 for macro k). Any instruction scan clears the start
bit, which ends a run that has not finished, so a status with done at 0 means the run was cut short. Run it again
with a longer wait. Once a run is done the engine reruns the sweep and reopens its ports by itself, and the status
holds until the next start or core reset. To test one macro, set only its select bit (bit k+1 for macro k), for
example 0x0011 in the 15-bit register for macro 3.

The test logic's unit bench injects a fault through the macro models, which take a plusarg naming one instance and
then hold one data bit stuck at 1. It runs a passing March on all 14 macros. For a fault in each of macros 3, 10 and
13, a run on all macros must name that macro alone in the map, a run without it must pass, and a run on it alone must
fail. It also pulses ``trst_n`` in the March with ``tck`` stopped, and ``rst_n`` in the March. A script of the
project repeats a passing run and a failing run through the TAP on the final netlist.

Floorplan
---------

Core size
~~~~~~~~~

The outline is fixed at the size that the netlist of the RTL freeze gave, and the die area is held as a goal of the
specification. It was derived from the cell and macro area at 54% utilization, 1.5 times as tall as it is wide:

::

   A_core = (A_cells + A_macros) / 0.54
   W      = sqrt(A_core / 1.5)
   H      = 1.5 W

W is rounded up to the site width (0.054 um) and H to the row height (0.27 um), and ``scripts/derive_outline.py``
does the sum from the netlist that the floorplan stage reads (``make derive-outline``), checking that the SRAM field,
both logic bands and every pin region fit. The layout settings give the die and core as numbers, so a changed
netlist keeps the outline until the RTL is frozen again. Release 1.2's outline comes from the fourth freeze, whose
clock-gated storage and synthesis at effort ``high`` took the cell area from 13,410 to 12,261 um2. The floorplan
check measures utilization from the cells actually placed (standard cells without taps, fill and decaps, plus the
macros, over the core) and passes from the 54% start up to 64%, the growth that scan flops, the clock tree and repair
take. The plan's first estimate was about 7,700 um2 of cells. The bands and edge lengths that follow were derived
from that estimate and scale with the die.

==================== ===================================================== ==================== ====================
Item                 Derivation                                            Fourth freeze        First freeze
==================== ===================================================== ==================== ====================
macro area           8 x 8.36 x 33.6 + 4 x 16.72 x 84.0 + 2 x 16.72 x 42.0 9,270 um2            9,270 um2
cell area            synthesized netlist                                   12,261 um2 (75,611   13,515 um2 (90,300
                                                                           cells)               cells)
core area            (cells + macros) / 0.54                               39,872 um2           42,193 um2
core                 W x H                                                 163.080 x 244.620 um 167.724 x 251.640 um
die                  core with 2.16 um at the sides and 3.24 um above and  167.400 x 251.100 um 172.044 x 258.120 um
                     below
die area             W x H of the die, against the ceiling of 44,410 um2   42,034 um2           44,408 um2
==================== ===================================================== ==================== ====================

The field needs 96.9 um of the 163.08 um core, which leaves two logic bands of 33.1 um. Each half of the core
(122.3 um) holds a register-file column of 104.8 um with its halos, or a transmit-state column of 88.0 um. The
payload half of the west edge, the tightest pin region, gets one pin per 0.53 um on each layer, or 8.3 tracks.

SRAM field
~~~~~~~~~~

The macros form one field down the middle of the core, between a west band and an east band of logic. The split
follows the data flow. Both hard paths start at the west edge and end at the east edge, and each crosses the field
once, between a register at each side (the field crossing stages above). The header path uses the north half and the
payload path the south half, so the two do not compete for the same channels.

============== ============================================== =========== ====================================
Macros         Place                                          Orientation Pins face
============== ============================================== =========== ====================================
transmit state four columns side by side in the south half,   R0          west, toward the context table and
               centred in its height                                      the transmit-state pipeline
receive state  three columns (3, 3 and 2) in the north half,  R0          west, toward the read-modify-write
               from the field's west edge                                 logic
fence queue    one column of two, back to back with the last  MY          east, toward the ordering tracker
               register-file column                                       and the ACK builder
============== ============================================== =========== ====================================

Every macro has its pins on one long edge (M4). Each pin edge faces logic or a channel at least 10 um wide, never the
back of another macro, which is why the fence-queue column stands back to back with a register-file column. Rows in
the channels are narrower than 14 um and are left out, so the channels carry only wires. Each macro has a halo of
2 um.

The field is as wide as the wider half. The south half needs 4 x 16.72 + 3 x 10 = 96.9 um, and the north half
3 x 8.36 + 2 x 10 + 16.72 = 61.8 um. Centred in a 144.8 um core, it leaves a west band of 24.0 um and an east band of
23.9 um, and a crossing wire of about 100 um. The north half (108.5 um) holds a column of three register files
(100.8 um, or 104.8 um with halos), and the south half holds the 84 um transmit-state columns. The TAP and the BIST
controller belong along the south edge next to the test pins.

Pins
~~~~

Pins are placed by interface, with the header and ACK pins in the north half of their edge and the payload and
segment pins in the south half. The west and east edges use M4 and M6, and the south edge M5 and M7. Each region
keeps 3 um clear at the die corners.

========== ======================== ===== ========== ========== =========== ===============
Edge       Interfaces               Pins  Layers     Length, um Pitch, um   Per layer, um
========== ======================== ===== ========== ========== =========== ===============
west       ``hdr_*`` (north half)   130   M4, M6     108.8      0.84        1.67
west       ``pay_*`` (south half)   440   M4, M6     108.8      0.25        0.49
east       ``ack_*`` (north half)   98    M4, M6     108.8      1.11        2.22
east       ``seg_*`` (south half)   354   M4, M6     108.8      0.31        0.61
south      clocks, resets, TAP,     42    M5, M7     143.1      3.41        6.81
           test mode, scan
========== ======================== ===== ========== ========== =========== ===============

The west edge carries 570 pins and the east edge 452. The tightest region is the payload half of the west edge, at one
pin per 0.49 um on each layer, which is about 10 M4 tracks (48 nm) or 7.7 M6 tracks (64 nm). ``clk`` is placed within
2 um of the middle of the south edge. The lengths and pitches follow the die size above and change with it.

Taps
~~~~

A tap cell (``TAPCELL_ASAP7_75t_R``) is placed every 25 um in each row, with end caps where a row meets a macro halo,
so every cell is within the sign-off distance of a tap. Row pieces beside macros that are too short to hold a tap are
removed, and the tap script fails on any row left without one.

Power grid and IR drop
----------------------

The power estimate counts each SRAM at 2.5 mW, as if accessed every cycle, because the macros' Liberty is a typical
view only and gives less. Every figure in this table is an estimate.

=============================== ======================================= ==================
Item                            Derivation                              Value
=============================== ======================================= ==================
SRAMs                           14 x 2.5 mW                             35 mW
logic                           estimate at the workload                about 15 mW
workload power                  back-to-back 4 KB responses, an ACK     about 50 mW
                                every cycle
IR reference power              1.25 x workload                         about 62.5 mW
power density                   over the 0.0314 mm2 core                1.6 W/mm2, 2.0 at
                                                                        1.25 x
current per rail                50 mW at 0.7 V                          about 71 mA
=============================== ======================================= ==================

Static drop is linear in current, so the limit of 3% per rail at 1.25 times the workload power is 2.4% at the
workload power, which is how the sign-off limit states it (about 17 mV at 0.7 V). The sign-off configuration adds
the difference to 2.5 mW to every SRAM whose Liberty gives less.

=========== ========= ============= =====================================================================
Layer       Width, um Pitch, um     Use
=========== ========= ============= =====================================================================
M1, M2      0.018     row           rails along the cell rows
M5          0.12      5.4           mesh, vertical
M6          0.288     5.4           mesh, horizontal
M7          0.544     10.8          mesh, vertical
M8          1.6       12.5          straps, horizontal, with a second set between them over the
                                    register-file band
M9          1.6       50 per rail   straps, vertical, through every bump column, VSS 25 um from VDD,
                                    and one more pair beside each register-file column where it clears
                                    the bump columns
macro grid  0.12      2.16          M5 over each SRAM's M4 supply pins
=========== ========= ============= =====================================================================

The supply bumps stand on a 50 um grid for each rail, VDD from (12.5, 12.5) um and VSS offset by half a pitch in both
directions. The 149.1 x 223.6 um die holds 15 VDD and 12 VSS bumps. The IR analysis feeds each rail only at its
bumps, and each bump feeds the M9 straps of its rail that cross under its pad, taken as 16 um across, at points every
2 um along them. A first estimate with one feed point per bump gave about 3.4% at 2 W/mm2, because M9 is thin. The
straps therefore run through every bump column, and the register-file columns, which draw the most, get extra M8 and
M9. The drop at the workload power, with the worst node in the register-file columns, is left to the IR run and its
record in ``runs/``.

Spare cells
-----------

Release 1.2 has no spare cells, so any change after tape-out would need new base masks. From release 1.3 the base
layers carry groups of spare gates, so that a later change of a few gates can be made through the metal and via
layers alone. Spare cells change nothing at the ports, and the RTL, the testbench, the outline, the pins and the
power straps stay release 1.2's.

Each group holds the common functions in one or two drives, all in LVT, the faster of the two logic flavors, because a
metal-only change cannot swap a threshold flavor later:

================================ ============================================ =======
Kind                             Cells                                        Inputs
================================ ============================================ =======
inverter                         ``INVx1``, ``INVx2``                         low
buffer                           ``BUFx2``, ``BUFx4``                         low
two- and three-input NAND        ``NAND2x1``, ``NAND3x1``                     high
two- and three-input NOR         ``NOR2x1``, ``NOR3x1``                       low
AND-OR-invert                    ``AOI21x1``, ``AOI22x1``                     high
OR-AND-invert                    ``OAI21x1``, ``OAI22x1``                     low
exclusive OR and NOR             ``XOR2x1``, ``XNOR2x1``                      high
tie cells                        ``TIEHIx1``, ``TIELOx1``                     --
================================ ============================================ =======

Every input of a spare gate is tied to its own group's tie-high or tie-low cell, which keeps each tie net at 16 loads
or fewer, and every output is left open. A change that uses a spare moves its inputs from the tie nets to the nets
that it needs, and a base input freed by the change is tied to the nearest group's tie cell.

Number and spread
~~~~~~~~~~~~~~~~~

A group is 16 cells. The groups stand on a lattice of 21.6 x 24.3 um over the core, at the logic cell nearest the
centroid of each lattice cell that holds at least 200 logic cells, so no group falls in the SRAM field or in the
channels. No logic cell is then more than about 25 um (Manhattan) from the nearest spare of any kind, a few gate
delays of wire at this clock. Further groups are placed where a late change is likeliest, at the centroids of the
registers of these units, split into equal parts along the unit's longer extent:

=============================== ================================================ ======
Unit                            Registers                                        Groups
=============================== ================================================ ======
header ingest                   ``u_hdr``                                        8
ACK builder                     ``u_ack``                                        6
ordering tracker                ``u_txo.u_order``                                6
configuration decoder           ``u_cfg``                                        3
TAP and BIST controller         ``u_tap``, ``u_mbist``                           3
=============================== ================================================ ======

The 64 lattice groups and 26 unit groups give 1,440 cells, about 1.6% of the placed cells. The figure follows
from the change that a group must serve. A fix of one field of a pipeline register takes three to six gates for each
bit, and a change of a control condition a few gates more, so a group covers one such change near it, and the dense
units get two to four groups within reach of each register. More than 2% would add placement density and leakage
that no planned change uses.

The groups go in at the end of the placement stage, after global placement, repair and legalization
(``flow/spares.tcl``). Every placed cell is held while the legalizer puts each group into the free sites next to its
point, so the function's placement is exactly what it was without spares. Spare cells are named
``spare_<group>_<cell>`` after their cell (``spare_g07_nand3x1``), and the tie nets ``spare_<group>_hi`` and
``spare_<group>_lo``. Every spare cell and tie net is marked ``dont_touch``, so repair, buffering, resizing,
hold repair and the tree builder leave them as they are. They are never in the synthesized netlist, so synthesis and
its equivalence proof do not see them.

The group holds no spare flip-flop. The planned changes are combinational, and a spare flop would have to be an
ordinary scan flop with its data input tied low, on the clock tree and in a chain, so that the constraint check does
not find an unclocked register and a later use adds no tree sink. That costs tree and hold cells for a register that
no planned change needs. A change that needs a new register therefore needs base layers.

The stage writes a table of spares by kind and by region (west and east band, north and south half) and, for each
kind, the farthest that any logic cell lies from the nearest unused spare of that kind (``make spare-report``). The
report fails if a group misses a kind or a tie cell, if a spare input is on any net but its group's tie nets, if a
spare output is connected, if a tie net has more than 16 loads, or if a kind is farther than 40 um from some logic
cell. After a change it reads the change's list of used spares, which must carry exactly the listed connections,
while every other spare stays tied. It is seen to fail on a layout with one kind taken out.

Cell figures give the placed cells with and without spares. The pending cell row counts every placed cell, spares
included, and states how many are spares. The synthesized cell count, which the size check reads, does not include
them.

Metal-only change (release 1.3.1)
---------------------------------

Release 1.3.1 changes two fields that software and the connection's peer see, through the metal and via layers of
release 1.3 only.

Window scale
~~~~~~~~~~~~

The TCP extensions for high performance (RFC 7323, section 2.3) limit the window-scale shift count to 14 and ask that
a larger value be used as 14. The receive-state scale field has 4 bits, and release 1.3 shifts the window right by 15
for a scale of 15. From release 1.3.1 a scale above 14 acts as 14 in every advertised window.

The cap is applied where a configuration write of a receive-state word enters the compute stage of the header ingest,
on the leg of the result select that takes the written word (``new_word = rd_data_q`` when ``rd_rx_write_q``). A
written scale of 15 is stored as 14:

::

   scale[0] = data[8] & ~(data[9] & data[10] & data[11])

The other three bits pass unchanged. Every later copy of the word, the result register, the write-back register, the
three forward taps, the register-file bank and the configuration read-back, then carries 14, so a header of the same
connection in the next cycle sees 14 as well. Two other points would be wrong. A cap on the configuration data
register would also change bits 11:8 of a transmit-state write (a send sequence of 0x0000_0F00 would be stored as
0x0000_0E00), and a cap on the bank's write data comes after the forward taps, so headers one to three cycles after
the write would still see 15. A cap at the shift in the ACK builder would put two gates on the header-to-ACK path.

Version
~~~~~~~

The ID register's version field (bits 15:8) becomes 0x02, so that it reads 0x70E1_0208 at 8 contexts, and the TAP's
IDCODE version field (bits 31:28) becomes 0x2, giving 0x20E7_0001. Software and the tester can then tell the changed
engine from release 1.3. Nothing else seen at the ports changes, and no register is added, so the scan chains and the
clock tree stay as they are.

Netlist patch
~~~~~~~~~~~~~

The RTL, specification, reference model and test changes are a patch in ``eco/`` that make applies to a copy of the
source tree. The frozen tree's RTL and scripts stay release 1.3's, so make rebuilds the base database from them, and
its final DEF must match the checksum that release 1.3 committed before the change is applied.

The patched RTL is synthesized, and the next state of every register is compared with the base netlist's. Five
registers differ: bit 8 of the header ingest's result word, bits 8 and 9 of the configuration read register (the ID
term moves from one bit to the other), and bits 28 and 29 of the TAP's data shift register (the IDCODE capture term
moves likewise). The patch uses seven spares. The cap is NOR2(qn8, NOR3(qn9, qn10, qn11)) on the QN outputs of the
configuration data register, in place of bit 8 on the written leg. The ID term is cut from bit 8 by an AOI21 and added
to bit 9 by an AOI21 and an inverter, and the IDCODE term is tied off at bit 28 and added to bit 29 by a NOR2 and an
inverter. The patch file in ``eco/`` lists each
disconnect and connect onto named spares near the nets that it touches, with the reason for the spare chosen. The
ECO script applies it on the rebuilt base, ties freed inputs to spare tie cells, routes only the changed nets on M2 to
M4 while every other net keeps its wires, and leaves fill and every base cell where it is. No cell is added, removed,
resized or moved. A base cell that the change leaves without loads keeps its inputs and has its output left open, as
a spare's, so that the nets into it keep their pins.

The header ingest's compute stage ends at the result register, from the configuration data register ``rd_data_q``
one cycle earlier. The cap adds three gates and the wire to the spare group on that leg, which is not the stage's
critical path (the macro read data and the window adder are). The ID and IDCODE changes sit on the read register of
the configuration unit and on the TAP clock.

Checks
~~~~~~

The change has its own sign-off configuration with the same locked limits, a frozen table and its own goals. The
frozen table takes the rebuilt base as its start and keeps the base layers, placement, clock tree, pins, pin order,
outline and ports, and the wires of every metal and via layer that the change does not use, the grid's M8 and M9
among them. The change routes its nets on M2 to M4, and its vias land on M1, so the table holds V5 to M9, written into
the configuration rather than taken from each run. The layers that the change touched are reported from a shape
comparison of the two layouts, net by net. Its goals
allow no added, removed or moved cell. Its equivalence checks compare the final netlist with the patched RTL and with
that RTL's synthesis. The bench, coverage and mutants run on the patched copy, and the scan, reset and BIST
simulations and the new directed tests run on the changed netlist. If the change cannot be made from the spares
within every mode's margin, the record gives the missing spare or the failing path, and the change is made with the
fewest base-layer edits, with no base cell moved.

Hand-off for the chip (release 1.3.2)
-------------------------------------

Release 1.3.2 changes views, procedures and their checks only. The layout, both netlists, the GDS, LEF, Liberty and
SPEF stay release 1.3.1's, and make shows it: release 1.3.1's final DEF, from a build of its commit, and the GDS that
the merge writes from it without timestamps have their checksums committed, and the final DEF and GDS of a 1.3.2
build must equal them.

* The capture and shift constraint files of the hand-off give ``test_mode`` no case value and a false path from its
  port (section Timing), so that a standard timer clocks every register in every mode. The read-back of the views
  fails on any register or port without a clock, compares the modes endpoint by endpoint, and compares each mode's
  worst setup and hold at SS and FF with the sign-off's within a stated tolerance.
* Capture becomes launch-off-capture (section Test), in the protocol view, the integration notes and the scan
  simulation.
* The NIC carries two engines, and a chip most often puts both TAPs on one JTAG chain: TDI to engine 0, engine 0's
  ``tdo`` to engine 1's ``tdi``, engine 1's ``tdo`` to TDO, with ``tck``, ``tms`` and ``trst_n`` shared and each
  ``tdo`` passed on only while its ``tdo_en`` is 1. The hand-off gains SVF procedures and TCK vector tables for that
  chain: both IDCODEs in one scan, BIST on all 28 macros at once, and each engine alone with the other in BYPASS.
  BIST status holds until the next start or core reset, and neither ``trst_n`` nor an instruction scan clears it, so
  each procedure first scans the control register again and compares its start and select bits for the target
  engine, and 0 from the other engine's BYPASS bit, before it reads status. A procedure that lost its start bit then
  fails instead of reading the last run's pass. The procedures run on two instances of the final netlist, each with
  its own SRAM models, with the core reset between procedures, clean and with a fault planted in one macro of each
  engine in turn.

Speed grade at 900 MHz (release 2.0)
------------------------------------

Release 2.0 is the same engine at 900 MHz (``clk`` 1.1111 ns) in release 1.3's outline and pins, with release
1.3.1's function in the RTL, so that it drops into the chip where release 1.3.x sits. Every target of the
specification holds but the core clock's period. The 830 MHz part stays release 1.3.2.

No cycle moves at any port. The interface specification fixes them (an ACK 5 cycles after its header or 6 with a
descriptor ahead, a first beat's first output beat 6 edges after it, ``pay_tready`` closed for exactly a beat's extra
output beats, the CRC beat at 5 + n cycles with no cycle to spare), and the locked testbench checks them edge by
edge, so the time is won inside the stages: first by logic, then by cell choice and placement repair, and last by
an ECO on the routed layout. No multicycle or false path is added inside ``clk``.

Budgets at 1,111.1 ps, at SS, before the 5% derate:

=================================== ==================================== ==========
Path                                Derivation                           ps
=================================== ==================================== ==========
register to register                1,111.1 - 36                         1,075.1
same, after the 5% derate           1,075.1 / 1.05                       about 1,024
header input                        1,111.1 - 600 - 36                   475.1
payload input                       1,111.1 - 540 - 36                   535.1
ACK output                          1,111.1 - 480 - 36                   595.1
segment output                      1,111.1 - 660 - 36                   415.1
payload input to a bank's address   535.1 - 50 setup - 35 clock lead     450.1
``seg_tready`` to ``pay_tready``    415.1 - the AND and setup            about 380
SRAM read to its first register     1,075.1 - 240 (218 ps, 10% derate)   835.1
crossings and asynchronous inputs   ``set_max_delay``                    1,100
=================================== ==================================== ==========

The four payload paths that close in the cycle in which a beat is offered (``pay_tuser`` into the segmenter's
look-ahead and into a transmit bank's address, the payload inputs and ``seg_tready`` into ``pay_tready``) stay in
that cycle. So do the three loops that feed themselves every cycle: the header ingest's window update with its
one-cycle forward, the segmenter's control stage and the CRC fold. Their logic was changed where the first run at
1.1111 ns showed the need (the run records of grades 01 to 04): candidates are formed ahead from registered state and
chosen late by the port bits, and a wide add is split into halves with the upper half formed for both carries.

Cells and margins. Synthesis uses RVT and LVT, and repair may take SLVT on the cones that still need it, within 25% of
the cells. Placement repairs setup with 60 ps in hand for the clock tree and the routes, and the ECO stage on the
routed layout repairs setup up to 25 ps, the grade's margin at sign-off (2% of the period).

Hold. The stream inputs' least delay is 0 from a register near the mean clock arrival, and a port path gets no
common-path credit, so input registers beside their pins still miss hold at FF by about 16 ps. Every input path is
budgeted at SS with its delay cell, and the ECO stage steps each delay cell down to the smallest that keeps 20 ps of
hold in every scene, so that each adds the least setup delay that hold needs.

Area. The outline was derived at 54% from 12,261.1 um2 of synthesized cells, so the grade's synthesized cell area
must stay at or below that figure. Clock gates on the segment queue's head (8) and on the header ingest's side queue
(4) recover what the faster logic adds.

Power. The workload's dynamic power scales by 900 / 830.08, and each SRAM is counted at no less than 2.5 mW x
900 / 830.08 = 2.71 mW. The static drop was expected near 1.45% against 2.4%.

Timing
------

Setup is timed at SS (0.63 V, 100 C) and hold at FF, in all four modes, with derates of 5% early and late on cells
and nets, and 10% on the SRAMs, which have only a typical view. Setup uncertainty is 36 ps and hold uncertainty 8 ps.
Synthesis uses RVT and LVT cells only, which keeps SLVT within 25% of the cells.

Port budgets count from the mean clock arrival at the registers, so the clock tree's insertion delay is not charged
to them, and the registers on port paths are held close to that mean. Inputs are driven by ``BUFx4_ASAP7_75t_R``,
outputs carry 4 fF, and minimum delays are 0.

============ ===================== ===================== =============================
Ports        Input delay, ps       Output delay, ps      Left in the block, ps
============ ===================== ===================== =============================
``hdr_*``    600                   600                   475.1
``pay_*``    540                   540                   535.1
``ack_*``    480                   480                   595.1
``seg_*``    660                   660                   415.1
others       25% of the clock      25% of the clock      797.3 (``clk``)
all in shift 2,500                 2,500                 7,464
============ ===================== ===================== =============================

The budgets bind both directions. ``hdr_ready`` and ``pay_tready`` come straight from registers. ``ack_ready`` and
``seg_tready`` steer the output stage at the east edge (the output register's clock gate and the queue pointers).
``ack_ready`` is registered there before it crosses the field to close the header input. ``seg_tready`` runs from
its east pin straight to the ``pay_tready`` register at the west edge, where it is the last input of a small AND. Of
its cycle, 1,111.1 - 660 - 36 = 415.1 ps remain, and after the AND and setup about 380 ps for the wire across the
core (167.7 um at the freeze). The field has no rows, so 96.9 um of that wire is unbuffered. A copy registered at the east edge crosses to the west in one registered hop with the queue level,
and keeps the input closed after a stall until the segment queue is empty.

A first beat's transmit-state read starts at the ``pay_*`` pins. The first and null flags, the connection and
``pay_tvalid`` reach the transmit-state macros' address and enable pins in the port cycle. The macros' clock leads
the registers' mean arrival by about 35 ps, so 1,111.1 - 540 - 36 - 50 - 35 = 450.1 ps remain for
the bank's grant, the address multiplexer and the wire from the west edge into the field, the macros' setup being
50 ps. The same signals decide whether ``pay_tready`` closes for a start that
could not be read, which joins the port's hold logic as a late input.

Each field crossing is a register at each end. On the header path the wire has the whole cycle less uncertainty,
1,075.1 ps, for clock-to-output, about 100 um of wire with its 5% derate, and setup, and the east register is the ACK
builder's output register, whose slot and FIFO multiplexers take a few gate levels of that cycle. On the payload path
the west register is the fold register and the east register is the output register of the segment queue, so the
same cycle holds the wire, the CRC insertion (one 2:1 multiplexer a byte) and the queue's head multiplexer. At the
freeze the wire runs about 96.9 + 35.4 = 132 um, unbuffered over the field, which adds tens of picoseconds to a
buffered route of that length.

The SRAMs' clock-to-output is 218 ps in the typical view, or 240 ps with the 10% derate. In the receive-state read
stage, 1,111.1 - 36 - 240 = 835.1 ps remain for the bank select, the compare, the window arithmetic and setup. The
typical view gives every SRAM input 50 ps of setup and 50 ps of hold at every corner. These SRAM figures rest on a
typical-only model and are estimates. Of the 1,874 macro input pins, 22 are clocks and 512 are tied write-mask pins,
which leaves about 1,340 data, address and enable pins that need hold margin at FF. The SRAM clock pins are therefore
taken off the macro tree and hung on the register tree, early enough that few hold buffers are needed.

The only exceptions are the clock-domain crossings and the two asynchronous resets, each bounded by
``set_max_delay -ignore_clock_latency`` of 1.1 ns with ``set_false_path -hold``, in func, capture and mbist. In mbist,
BIST mode is set by case analysis on the synchronized BIST enable register. Each exception has its reason beside it
in the constraints.

The sign-off times capture and shift with ``test_mode`` held at 1, with its own model of the clock gate, which
passes the clock while the test enable is 1. OpenSTA passes no clock through the kit's gate once its test enable is
a constant 1, so the capture and shift files of the hand-off differ from the sign-off's in one point. ``test_mode``
gets no case value there, and a false path from its port, because it is set before the first shift and held to
after the last capture. Every gated register then keeps its clock, and both legs of each SRAM wrapper's read-data
multiplexer are timed (the macro leg closes in func at the same period). ``scan_en`` keeps its case value in each
mode. Its own settling is timed from its port in the shift timing with the case lifted, at 10 ns, by the read-back
of the views.

Verification
------------

The reference model (``model/toe_model.py``) is written from the Hedonic-TOE interface in plain Python. Its checks
compare it with figures worked by hand, and it writes the expected outputs of the cases in ``tests/cases``.

The top-level testbench (``tb/toe_tb.sv`` with ``tb/toe_scoreboard.sv``) checks the RTL against its own scoreboard,
written from the specification. A run is chosen with ``+test=NAME`` and a seed. Every run that sends headers or
payload asserts both latency limits on every transaction.

=============== ==========================================================================================
Run             Covers
=============== ==========================================================================================
``workload``    32 back-to-back 4,096-byte responses on four contexts, MSS 1460, markers and CRC on, a
                header every cycle, both sinks ready, and the four figures that sign-off reads
``stalls``      random stalls of 1 to 20 cycles on both outputs at the full input rate
``contexts``    interleaved contexts, beats of one context 1, 2 and 3 cycles apart, tail beats, residues
                of 29 to 31 bytes among three other contexts, back-to-back responses on one connection,
                ``pay_tready`` along responses whose beats make known numbers of output beats, on every
                context, and after first beats whose transmit-state read waits
``violations``  each payload stream violation, the counters and the completed counts
``ordering``    an operation from 8 cycles before to 8 after its connection's last payload beat, fenced
                and unfenced sends, a terminate after a null response, repeated read requests, a
                configuration write mid-response, counts across 256
``window``      zero-window probe, one byte over the window, credits to saturation, scaling, records of
                one connection 1, 2 and 3 cycles apart, configuration of all three targets
``bist``        IDCODE under traffic, March C- through the TAP, BIST started during a response,
                ``trst_n`` in the March with ``tck`` stopped, ``rst_n`` in the March and a header in the
                first ready cycle, every state macro read through its scan bypass register
``resets``      ``rst_n`` and ``trst_n`` alone in traffic, an access in the first cycle after each, a
                response cut by ``rst_n``
``random``      a random mix of records, responses and stalls
=============== ==========================================================================================

The workload run prints ``FIGURE header_rate``, ``FIGURE segment_rate``, ``FIGURE ack_latency_max`` and
``FIGURE crc_latency_max``, whose limits are 0.999, 0.995, 7 and 10. It also gives the activity for the power
analysis. Unit benches in ``tests/unit`` cover the header ingest, the segmenter and the test logic alone.

Two Murphi models check the ordering protocol at the smallest sizes at which requests collide. The message model
(``model/murphi/ordering.m``) runs with two connections, two tids, three fence-queue entries and 2-bit counts, and
again with one connection, 3-bit counts and a DMA that starts a response early. It checks that one response at a time
owns a connection's sequence space, that a release carries the current send sequence, that operations of a
connection leave in order and after their reads, that no fence entry is lost, and that nothing deadlocks. The
pipeline model (``model/murphi/pipelines.m``) follows the receive-state read-modify-write and one transmit-state bank
with its write-back store, head-check blocking and the ordering tracker's sequencer cycle by cycle, with only the
RTL's own stalls and forwards. Its bank grants in the order of Forwarding, with the port-cycle read of a first beat
last, a start asked again first and the in-progress write only for a beat that passed its checks. Both models return
a context only once its connection is settled, and both check that a first beat within the DMA rules then finds no
end, head check or release of its connection in flight. ``make model`` runs both outside CI in about two minutes.
What they found, the decisions they forced and what they leave out are in the models' README, and each
counterexample became a unit or bench case.

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation of every chain on the final netlist, with a flush and a random pattern, from an all-X
  start with macro models that return X, failing on any X at a scan output after capture,
* a four-state reset simulation, failing if any control output (the valids, the readies, ``pay_done_valid`` and
  ``tdo_en``) is unknown after reset,
* March C- through the TAP on the final netlist, one passing run and one with a fault that must name its macro,
* a floorplan check of utilization, aspect ratio, pin sides and layers, macro orientation and keep-outs, chain count
  and balance, lockup latches, SLVT share and routing layers.

Each of them must be seen to fail once on a bad input. The sign-off command checks the rest, and the README's table
carries the results.

Ordering decisions
------------------

These points had to be decided before the ordering tracker was written. The Hedonic-TOE interface states the outcome
of each.

======================= ==================================================== ===========================================
Question                Decision                                             Reason
======================= ==================================================== ===========================================
a read request that is  the DMA sends a null response (first, null and       a fenced operation behind the request would
never answered          ``pay_tlast`` on one beat), which counts as          otherwise wait forever
                        completed and produces no segment
sequence space of sends every send and terminate passes as an ordered        a send that the engine never saw let the
and terminates          operation with its wire length, and its release      next response reuse its sequence range
                        allocates the range and returns its start
what counts as a read   only a segment at ``rcv_nxt``, within the window,    a retransmitted request counted twice held
request                 of nonzero length, with the read-request flag        a fenced send forever
what counts as a        every response that ends, including short, long,     later operations of the connection must
completion              null and dropped ones, a bad tid for its             never be held forever
                        connection, but not a beat without the first flag
comparing counts        8-bit counts, reached when (completed - count) mod   counts wrap, and the half range tells old
                        256 < 128, at most 127 reads outstanding             from new
unfenced sends          leave without waiting for completions, but never     sequence order on the wire must hold
                        while a response is in progress or an earlier
                        operation is held
BIST entry with         ``hdr_ready`` closes at once, ``pay_tready`` stays   closing ``pay_tready`` stranded the
responses in progress   open until every context ends, new first beats are   contexts, and BIST never started
                        dropped (code 7) without a completion, and held
                        operations are discarded
tids after a core reset every tid is returned, one a cycle, after the sweep  beats of a response cut by the reset must
                        and before ``pay_tready`` rises, and beats without   not start a response with a garbage
                        the first flag on a free tid are dropped             descriptor
when a context is       after its response's end has left the transmit       the next response of the connection, which
returned                state's merge stage and the head check and releases  the DMA may start at once, would otherwise
                        that it triggers have finished                       wait for its transmit word while the
                                                                             releases hold the bank
======================= ==================================================== ===========================================
