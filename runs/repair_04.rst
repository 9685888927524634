Repair 04: a transmit-state write held behind another connection's waiting write
=================================================================================

Release 2.0.4 broke the 40-cycle bound of a transmit-state write (interface, Meeting on one resource) in one more
case. With the ACK port stalled behind eight unfenced sends of connection A, a write of A's word waits for A's sends
in the input queue, as the stream order of A asks. A write of connection B taken on the next cycle waited with it,
for as long as the stall lasted, so a response of B started 60 to 100 cycles after B's write read the old send
sequence, and its end then set the send sequence over the written one. The repair is in the header ingest's side
queue, with a directed test and a unit test that fail on release 2.0.4 and pass now, and it goes into one new layout
and sign-off (release 2.0.5, run record Sign-off 12).

Cause and fix
-------------

The side queue issued only its head. A transmit-state write at the head left only with no ordered operation of its
connection in the ordering unit's input queue and no waiting read of its connection, and every record behind it
waited too, writes and operations of other connections included. During an ACK-port stall a check needs room in the
release queue, which the stalled port frees no more, so A's last sends stay queued and A's write stays at the head.
Any record held at the head for its own connection did the same, and the side queue was the one place where a record
waits at a queue head for its own connection. The waiting-read queue waits for the shared response credits, the
input queue's checks for the shared release queue and bank port, and held fenced operations sit in their own lists.

Each side-queue entry now keeps its slot until it leaves, and a new record takes the lowest free slot. An age matrix
orders the four entries, and a mark on each entry records every older entry of its connection, written when the
record enters. The oldest entry that is neither a write waiting for its connection nor behind such a write of its
connection leaves, so records of other connections pass a waiting write, and the later records of its own connection
stay behind it (``b850d2c``). The room rules and the marks of queued operations and waiting reads are unchanged, and
an assertion checks that a record always finds a free slot. The marks' declarations were moved ahead of their first
use after the four-state simulator warned of it (``9c31238``).

Results
-------

Each test ran once with the RTL of a worktree of ``737a20b`` (release 2.0.4) and once on this tree at ``7d2cfa6``,
whose RTL the layout of Sign-off 12 was built from.

============================================ ========================================= =================== ==========
Test                                         Judged                                    Release 2.0.4       Present
============================================ ========================================= =================== ==========
``ordered_bound``, ``write_other``           first beats of B's response at W+41 to    fails, 12 errors    passes
                                             W+100 read B's new word; A's sends
                                             released at A's old word; a read of A
                                             behind B's write reads A's new word
header ingest unit bench, ``side_pass``,     records of other connections leave        fails, 171, 217     passes
seeds 1 to 3, both simulators                within 7 cycles of acceptance while A's   and 221 errors
                                             write waits; per-connection order in
                                             3,000 random records
============================================ ========================================= =================== ==========

On release 2.0.4 every point of write_other with eight sends and A's write ahead reads S 2000, for B in another
transmit bank (701) and in A's bank (704); the controls with six or seven sends, or without A's write, read
S 100175 there too, and a read of A behind B's write is taken only at T+202, once the stall is over. On this tree
every point reads S 100175, and the read of A is taken at T+14 and waits behind A's write. In side_pass, records of
other connections waited 237 to 244 cycles on release 2.0.4 and leave after 3 cycles now, while A's write waits up to
58 cycles for the bench's hold of A's operations. Three copies of the repaired RTL, each with one rule removed (later
records behind a waiting write, the wait for queued operations, the wait for waiting reads), each fail side_pass; two
such copies fail write_other. Those copies were made in a scratch folder and are not kept.

On this tree the unit benches, the 14 runs of the top-level bench (``make bench``) and ``make directed`` pass. CI on
``27b1821`` is recorded in the README.

Weaknesses
----------

* The side queue holds four records, and about eight with the input queue. During a stall, a waiting write, the
  later records of its connection and the queued operations fill that room, and the header port then closes for
  every connection until the stall ends. A probe of write_other with one more record of A behind A's write took B's
  write only at T+202. The 40 cycles of a record count from its acceptance, so no bound is broken, and the
  integration notes, Known limits, state the case.
* A write behind a transmit-state read of its own connection waits until that read has a response slot, which an
  ACK-port stall delays; the interface now states that wait beside the wait for queued operations.
* The header ingest's comment on ``hdr_ready`` says that the side queue, its two stages and the input queue hold at
  most 8 records. The unit bench saw 9 (6 in the input queue and 3 in the side path), with the ninth an operation
  that then waits for room with nothing behind it, as the RTL assertion allows. The comment was left as it is, so
  that the layout's RTL stays that of ``9c31238``.
* write_other runs at 8 contexts only, the configuration of the release build.
* The pipelines model does not model the side queue; its order rules are checked by the two benches above and by the
  RTL assertions.
