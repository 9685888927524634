Directed benches after release 2.0, and the defects they found
==============================================================

The locked top-level testbench leaves parts of the interface specification unexercised: the TAP's pause states, read
responses longer than 16 KB, ordered operations of the reserved kind 3, releases that fall due while the ACK port is
stalled, an MSS written outside 128 to 9000, and first beats offered while their transmit-state bank is busy. Four
directed benches of ``toe_engine`` were written for them from the specification, each with a damaged run that must
fail (``make directed``, ``make directed-damaged``, ``tests/directed/README.rst``), and each is an extra bench of the
sign-off. Two of them found defects that release 2.0 and releases 1.3.1 and 1.3.2 carry.

Results
-------

Each bench was run with ``tests/directed/run_bench.sh NAME [--test TEST] --design-root DIR`` of commit ``fea2040``,
which builds the bench against the RTL and ``design.json`` of another tree: a clone of ``0754f51`` for release 2.0, a
worktree of ``f5ac3e5`` with release 1.3.1's RTL patch applied for release 1.3.1 and 1.3.2 (at 830.08 MHz), and the
present tree.

============================= ========================================== =============== ============ ==========
Bench and test                What it reaches                            Release 1.3.1   Release 2.0  Present
============================= ========================================== =============== ============ ==========
``tap_states``                Pause-DR, Exit2-DR, Pause-IR, Exit2-IR,    --              pass         pass
                              capture states left at once, MBIST_CTRL
                              updated during a run
``long_response``             responses of 17,811 to 41,340 bytes, the   --              pass         pass
                              sizing stage's carry
``ordered_kinds``             kind 3 held as a fenced send, four         --              pass         pass
                              releases due under an ACK stall
``ordered_kinds``,            eight releases due under an ACK stall      fails: ACK      fails: ACK   pass
``release_burst``                                                        FIFO full       FIFO full
``mss_contention``            MSS 64 to 127 used as 128, 9001 to 16000   --              pass         pass
                              as 9000, 324 responses on a busy bank
``mss_contention``,           a response more than 40 cycles after a     --              fails, 5     fails, 5
``write_latency``             transmit-state write of its connection                     errors       errors
============================= ========================================== =============== ============ ==========

A dash means not run. The run of ``release_burst`` on release 2.0's RTL stops at its first check::

   [599000] %Error: toe_ack_build.sv:335: Assertion failed in ordered_kinds_tb.dut.u_ack: ACK FIFO full

ACK queue overflow (fixed)
--------------------------

Eight ordered operations held behind a response fall due when the response ends, while ``ack_ready`` is 0. The ACK
builder put every release into an empty slot of its output queue whatever the queue held, so the queue overflowed.
With the assertion's stop turned off, one ACK was lost and a release was sent twice, once ahead of the releases
before it. The interface specification states that the output queue holds every descriptor in flight, so none is
lost or repeated (section Back-pressure). Configuration responses and error descriptors took the same path.

Commit ``8803d0a`` lets a release, configuration response or error descriptor into the queue only while the queue
and the output register hold at most one descriptor, the condition that already admits headers, so a stalled sink
bounds the side descriptors as it bounds the ACKs. Nothing changes while the sink is ready: the queue is then empty
and open. ``release_burst`` passes, with each of the eight releases once and in order and every ACK in order, the
last release 37 cycles after ``ack_ready`` returns. The unit benches (88 segmenter runs and the others), the
top-level bench and every directed bench pass on the fixed RTL.

Transmit-state write later than 40 cycles (open)
------------------------------------------------

The interface specification lets only a first beat accepted within 40 cycles of a transmit-state write read the old
word (section Meeting on one resource). In ``write_latency``, with short responses starting and ending on one
transmit-state bank every few cycles, responses of connection 26 offered 40 to 141 cycles after the write of its
word are framed with the old send sequence. A transmit-state write leaves the header ingest only after every ordered
operation ahead of it in the stream has left the ordering unit's input queue, and that queue's transmit-state reads
take the bank last (after retried starts, configuration and response ends) and only while the bank's write-back
store has two free slots. A probe of the bank's arbitration in this test, not kept, saw one ordering read wait 446
cycles, so ordered operations miss the 40 cycles that the same table gives them as well.

This is not fixed here. A bound needs the ordering reads to get the bank within a fixed time, which changes the
arbitration in front of the first beat's transmit-state read, one of the four port paths that close in the cycle in
which a payload beat is offered (``runs/grade_01.rst``), and calls for a timing run of its own. ``make directed``
keeps ``write_latency`` as a listed miss: it must fail with its ``ERROR`` line, so that the list has to change once
the design meets the bound.

The same bench printed, without judging them, how often ``hdr_ready`` is 0 while transmit-state writes arrive back
to back on one bank: about one record in three cycles is taken in its sparse phase and fewer than one in fifty in
its bursts. The specification gives no rate for transmit-state configuration records; its statements that
``hdr_ready`` stays 1 are about ACK latency and the ordered-operation queue.

Sign-off's function checks with the new benches
-----------------------------------------------

``signoff run signoff/toe_engine_900mhz.toml --only lock,design,bench,coverage,mutants`` of commit ``fea2040``:

================================ ================= ====================== =====================
Figure                           Release 1.3.1     Release 2.0            ``fea2040``
================================ ================= ====================== =====================
lines, all benches               99.2%             99.0%                  99.1% (2,474 of 2,497)
branches, all benches            96.0%             95.2%                  97.0% (945 of 974)
lines, own bench alone           99.2%             99.0%                  98.9%
branches, own bench alone        96.0%             95.2%                  94.9%
mutants, all / control           26 of 30 / 20     26 of 30 / 20 of 20    26 of 30 / 20 of 20
                                 of 20
================================ ================= ====================== =====================

The own bench alone reaches three points fewer than on release 2.0's RTL (in the segmenter's control stage and
input register), because the fixed ACK builder moves the timing of the locked bench's random runs; the directed
benches reach them. At a release the sign-off counts the own bench alone, so on that measure coverage stays below
release 1.3.1's, and lines stay below it on both measures (``runs/coverage_01.rst``).
