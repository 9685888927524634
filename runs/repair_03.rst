Repair 03: transmit-state writes and the ordered-operation queue of release 2.0.3
===================================================================================

Release 2.0.3 broke two rules of the Hedonic-TOE interface. A transmit-state configuration write behind ordered
operations still in the input queue reached the transmit state after its 40 cycles (interface, Meeting on one
resource), and the input queue was served slower than one operation per four cycles with the ACK port ready
(interface, Ordered operation). Both were mended in the RTL, each has directed tests written from the specification
that fail on release 2.0.3 and pass now, and all of it goes into one new layout and sign-off at 900 MHz (release
2.0.4, run record Sign-off 11). One part of the second rule, the service beside one-beat responses of the queue
head's transmit bank, is not met and stays open as a listed miss.

Results
-------

Each test was run with ``tests/directed/run_bench.sh ordered_bound --test TEST``, once with ``--design-root`` of a
worktree of ``9ee2f7a`` (release 2.0.3) and once on this tree at commit ``a2cbff9``. The column gives the verdict and
the number of ``ERROR`` lines.

==== ================================================= ============================= =============== ========= ===================
Item Rule broken                                       Test                          Release 2.0.3   Present   Commits
==== ================================================= ============================= =============== ========= ===================
1    a transmit-state write reaches the transmit       ``write_stall``               fails, 16       passes    ``0eca7b3``,
                                                                                                               ``5974649``
     state within 40 cycles of its acceptance, ACK-    ``write_walk``                fails, 30       passes
     port stalls counted
1a   a write keeps the stream order of its own         ``write_own``                 passes          passes    ``5974649``,
     connection's queued operations (configuration                                                             ``6236c56``
     records take effect in stream order)
2    the input queue is served at one operation per    ``queue_service``             fails, 3        passes    ``0eca7b3``,
     four cycles with the ACK port ready, alone and                                                            ``621dd9b``,
     beside a release walk, and a first beat that                                                              ``079c9bb``
     waits is read one cycle later
2a   the same beside one-beat responses of the queue   ``queue_service_responses``   fails, 32       fails, 4  listed miss
     head's transmit bank
==== ================================================= ============================= =============== ========= ===================

On release 2.0.3, write_stall read the old send sequence (2000) at every point without a read ahead and with one,
up to 80 cycles after the write, and write_walk read the old word at 30 of its 108 points. queue_service took 257
cycles for the 55 services beside a walk of 60 or 80 held sends, on the walk's bank or another, against 218 alone and
222 allowed, with sends released within 43 cycles. queue_service_responses took 325 cycles beside the responses and
307 beside the responses and a walk, released sends within 55 cycles, and at 26 of its 56 probe points the response
of connection 680 started ahead of a send taken 41 to 44 cycles before its first beat.

On this tree write_stall and write_walk read the written word at every point, and queue_service takes 218 cycles in
each of its four phases, with sends released within 37 cycles and every first output beat 6 edges after its first
beat. queue_service_responses takes 301 cycles beside the responses (5.47 a service, sends within 51 cycles) and
229 beside the responses and a walk (sends within 40), first output beats leave within 7 edges, and at all 56 probe
points the send is released ahead of the response. On this tree the unit benches, the 14 runs of the top-level
bench (``make bench``), ``make directed`` and ``make model`` pass; ``make service-responses`` fails as listed.

write_own is new in this repair, for the one wait that a write keeps. Its first run failed with 14 errors: the
header ingest's marks of queued operations took each queue offset one bit wider than the pointer, so a size cast of
a difference came out wrong for slots below the head and a write overtook its connection's send in some positions.
The same pattern sat in the marks of waiting reads. Both were mended in ``6236c56``.

CI's mutant check on ``5974649`` caught 24 of 30, below its 85%, with two new survivors beside the four of release
2.0.3: mutant 24 (the start asked again held to the starts' room) and mutant 31 (the queue head's top bit inverted
in those marks). write_own fails on a hand-made copy of mutant 31 (15 errors), and the two new queue_service phases
beside the responses, which judge first output beats alone, fail on a hand-made copy of mutant 24 (37 of 56 first
output beats at 8 edges).

queue_service's check of first output beats is new in this repair. It found the first arbitration tried here, which
put the check ahead of a start asked again: first output beats then left 8 and 9 edges after their first beats beside
the responses, where the interface allows one cycle of wait (7 edges). Release 2.0.3 keeps 7 there.

Causes and fixes
----------------

Header ingest. A transmit-state configuration record was issued only with ``op_empty``, which the ordering unit
raised when its input queue was empty and no check ran. The interface leaves the order between a configuration access
and a queued ordered operation free, so that wait goes for operations of other connections. A write still waits for
the queued operations of its own connection, whose connections the ordering unit now exports, because the locked
top-level bench checks that a queued send sees the word from before a later write of its connection
(``5974649``); a first try without that wait failed the bench's ordering run, and the bench edit made for it was
withdrawn (``f0a395a``, restored in the commit before ``5974649``). A transmit-state read that finds no response slot in the ACK
builder, or reads waiting ahead of it, moves from the side queue to a queue of waiting reads, so no later write or
operation waits behind a read; a write waits only for waiting reads of its own connection. Two assertions check that
an operation waits for room in the ordering unit only with nothing behind it, and that a waiting read always finds
room. The unit bench's stand-in of the ordering unit now models its 8-entry queue, as the first assertion needs.

Ordering unit. Every request in flight kept a slot in the release queue of two descriptors, so a walk request in
flight held the next check back. The queue now holds four, and the walker leaves the last slot to the checker.

Transmit state. The bank arbitration served ends, configuration and a start asked again ahead of a check, and its
write-back store of three words per bank filled with their write-backs. A trial that put the check first served the
queue at 218 cycles in every phase but let first beats wait two cycles. The store now holds four words. The last free
slot is kept for a start asked again, which goes first, so a first beat that lost its port cycle is read in the next
one after any grant. The check comes next and, like port starts, may take the slot before it. Configuration and ends
take turns between them, so that neither a stream of writes nor a stream of ends starves the other, and a
configuration access, end or release step that lost the bank takes a turn that lets it use the starts' slot and holds
port starts back. Without the release step's turn, the one-beat responses of its bank starved a walk of 60 held sends
for over 4,000 cycles (``621dd9b``).

Beside one-beat responses of the queue head's bank every four cycles, each start and end takes a read and a
write-back cycle of the bank's single port, and with the check's own two cycles that is more than the bank has in
four cycles. The queue's service there is the figure that holds, stated in the interface and listed in
``signoff/pending`` (row ``service-responses``), and an operation that reaches the transmit state after a response of
its connection has started then waits for that response's end, with no byte wrong.

Timing. The first layout of the repaired arbitration ended the clock tree's repair at -20.2 ps of setup, on the bank
macros' address pins and the scan bypass registers that observe them, against +12.1 ps for release 2.0.3: the address
multiplexer took its selects from the final grants. It now selects from each request's own want in grant order, the
start asked again outermost, and the rule that put a configuration access or end of the checked connection ahead of
its check was dropped, since that order is free and a check that meets its connection's end holds the operation for
the end's head check (``079c9bb``). The layout of ``a2cbff9`` reached +9.9 ps after the clock tree, +36.3 ps after
detailed routing and after the flow's ECO stage, and +33.3 ps in the sign-off, whose clock check fails on the port
registers' spread at SS, 1.3 ps over (run record Sign-off 11).

Weaknesses
----------

* The bound on a transmit-state write's wait rests on the benches' measurements, not on a proof. Starts asked again
  go first, so on a bank where first beats keep losing their port cycle every other cycle a waiting write is held
  until the starts pause; the contexts free to start bound that run, as they bounded it before this repair.
* The pipelines model follows the new order, store depth and start slot, and checks that a start asked again always
  finds room, but not the turns.
* A write behind a queued operation of its own connection waits for that operation's check, so under an ACK-port
  stall it takes longer than 40 cycles; no test of the interface's 40 cycles covers that case, and the interface now
  states it.
