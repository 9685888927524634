Repair 01: payload and ordering defects of release 2.0.1
=========================================================

Release 2.0.1 broke ten rules of the Hedonic-TOE interface, the plan and the requirements: two at ``NUM_CONTEXTS``
16 only, and eight at every size, among them the 40-cycle bound of transmit-state writes, the segment rate at small
MSS and the padding of short ends close together. Each was mended in the RTL wherever its pattern occurred, each has a
directed test written from the specification that fails on release 2.0.1 and passes now, and all of them go into one
new layout and sign-off at 900 MHz (release 2.0.2, run record Sign-off 09).

Results
-------

Each test was run with ``tests/directed/run_bench.sh BENCH --test TEST``, once with ``--design-root`` of a worktree of
``fea2040`` (release 2.0.1) and once on this tree at commit ``95f1fba``. The column gives the verdict and the number
of ``ERROR`` lines.

==== ================================================= ============================= =============== ========= ===================
Item Rule broken                                       Bench and test                Release 2.0.1   Present   Commits
==== ================================================= ============================= =============== ========= ===================
1    a first beat is bad tid only at a tid of          ``contexts16``,               fails, 26       passes    ``6e829ba``
     ``NUM_CONTEXTS`` or more                          ``one_response``
2    every end counted, every tid returned, at         ``contexts16``,               fails, 73       passes    ``0808fb0``,
     ``NUM_CONTEXTS`` 16                               ``bank_ends``                                           ``a96e1d2``
3    short ends close together are all padded and      ``payload_ends``,             fails, 21       passes    ``b82d62e``,
     returned                                          ``short_ends``                                          ``abaa210``,
                                                                                                               ``6f63f90``
4    a transmit-state write or ordered operation       ``ordered_bound``,            fails, 11       passes    ``828ed2c``
     within 40 cycles                                  ``held_write``
                                                       ``ordered_bound``,            fails, 2        passes
                                                       ``busy_bank``
                                                       ``mss_contention``,           fails, 5        passes
                                                       ``write_latency``
                                                       ``ordered_bound``,            fails, 54       passes    ``3975899``
                                                       ``release_walk``
5    the input queue takes one operation a cycle       ``ordered_bound``,            fails, 3        passes    ``04c9bbb``,
     until full                                        ``queue_accept``                                        ``0b31797``
6    segment rate of 0.995 and beats at 6 cycles at    ``small_mss``, ``rate``       fails, 35       passes    ``a535ded``,
     small MSS                                         ``small_mss``, ``stream``     fails, 48       passes    ``4707859``,
                                                       ``small_mss``, ``sweep``      fails, 192      passes    ``6f6183a``,
                                                                                                               ``4e02614``,
                                                                                                               ``8fbd16c``
7    two closed edges after a waited first beat of     ``small_mss``,                fails, 16       passes    ``671e22a``
     two output beats                                  ``waited_start``
8    beats after a busy-tid first beat at 6 cycles     ``payload_ends``,             fails, 6        passes    ``671e22a``,
                                                       ``busy_tid_timing``                                     ``282b519``
9    no extra FPDU for a busy tid whose response       ``payload_ends``,             fails, 12       passes    ``5da8c1b``,
     reached its length                                ``done_tid_reuse``                                      ``671e22a``
10   segment outputs 0 while ``seg_tvalid`` is 0       ``output_clear``,             fails, 1        passes    ``68329f9``
     after a core reset or BIST exit                   ``core_reset``
                                                       ``output_clear``,             fails, 1        passes
                                                       ``bist_exit``
==== ================================================= ============================= =============== ========= ===================

``payload_ends`` ``ends_apart``, the same kinds of end kept apart, passes on both, as do ``ordered_bound``
``release_stall``, which checks every release while ``ack_ready`` stalls at random, and ``payload_ends``
``done_tid_timing``, the ``pay_tready`` closures around a first beat on the tid of a response at its length, which
release 2.0.1 fails. On this tree the unit benches,
the 14 runs of the top-level bench (``scripts/run_bench.sh``), ``make directed`` and ``make directed-damaged`` pass.

Causes and fixes
----------------

The tid compares were four bits wide, so ``4'(16)`` was 0 and every tid was bad at 16 contexts. They are five bits
now. The segmenter's end queue had 8 entries whatever ``NUM_CONTEXTS`` was and nothing held requests back; it now has
``NUM_CONTEXTS`` + 5 entries, and the payload port closes while four drops without a context wait (a closure added
to the interface's list).

One padding job was kept for the whole payload port, so a second short end within the closing delay overwrote the
first. Every tid now keeps a flag of owed padding, and the control stage asks for each padding beat. The busy-tid
check ended a response short whenever its stream flag was set, which stays set after the response reached its
length. The input stages now know the beat at which each counted response ends, and cut only when the beats past
the input register do not reach it. A busy tid's forced last beat goes down in its first beat's slot, and a waited
first beat holds the port one edge more.

The ordering unit refilled its reserved fence-queue entries one search per two cycles, and the transmit state
answered a check made without them with a wait, so every held operation was checked twice. The free list now refills
every cycle, the room is read in the merge stage, and on a busy bank a configuration access or ordered operation
that is not granted takes the bank's turn. The sequencer went on with a release walk until the completed response's
list was done, so an operation taken after a completion began releasing 32 held operations waited up to 201 cycles.
It now checks the input queue first and steps the walk only when the queue is empty or its head waits for fence
entries. The header ingest counts the entry leaving its side queue in the same
cycle, and closes ``hdr_ready`` at 8 records including the ordering unit's input queue.

At small MSS the look-ahead counts took the beat that ends a segment not yet sized at its most, and a beat could
reach a segment before its sizes. The sizing slot now fills a cycle earlier, the count stage sizes the segment after
a known one, and the input stage counts the fourth and fifth beats of a response from its transmit word: a response
of 105 to 160 bytes from its MSS, marker enable and first marker place in one segment or two, and a longer one from
the same three fields. The segment port's head loads zeros at the first edge of a clear.

Timing and area
---------------

``make place`` gave a worst setup slack at SS in func of +72.9 ps at ``4b2d713``, before the look-ahead changes of
``6f6183a``, ``4e02614`` and ``8fbd16c``, +53.3 ps at ``0e406cf`` after them, on the payload port path from
``pay_tuser[7]`` to ``u_seg.u_input.hold[0]`` that binds every release at 900 MHz and that their logic does not
reach, and +44.1 ps at ``821d56f`` with the sequencer change. A placement of a changed netlist moves this figure by
tens of picoseconds (run records Grade 02 to 04). The sign-off of the new layout is in the run record Sign-off 09.

Open
----

* A stream of ordered operations at one per four cycles or faster holds a release walk, and the return of its
  response's tid, back until the stream ends. The interface gives no bound for either.
* The bank's turn bounds the wait of a configuration access or ordered operation on a flooded bank by measurement
  (6 cycles at most in the directed benches), not by proof.
* The look-ahead tables of the input stage restate the control stage's framing, and nothing in the RTL checks that
  they agree. The small-MSS bench's sweep and stream tests, and throwaway probes of every MSS from 100 to 256 with
  every first marker place, found no count above or below the output beats made.
* The locked top-level bench alone reaches fewer lines and branches than in release 2.0.1 (run record Sign-off 09),
  because the new RTL handles cases that it never drives. The directed benches reach them.
* The sixteen-context bench runs in ``make directed`` but is no extra bench of the sign-off, because the sign-off's
  mutant runs build every extra bench against a design whose ``NUM_CONTEXTS`` a bench can't set.
* In ``payload_ends``, two ``pay_tlast`` beats can't be taken at one edge, so the plain case starts at one edge
  apart, and the cases at d = 3 and gap 3 print where the second end was taken without judging it. ``output_clear``
  cuts each response at one point. ``small_mss`` allows 1 or 2 closed edges after a waited 12-byte first beat.
