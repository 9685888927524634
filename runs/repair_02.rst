Repair 02: ordering, padding and test-mode defects of release 2.0.2
====================================================================

Release 2.0.2 broke three rules of the requirements and the Hedonic-TOE interface. A stream of ordered operations
held back every release walk, head check and response end, the first padding beat of a response cut by a busy tid
overtook a beat taken at the third edge, and a functional check fired in scan shift. A fourth defect of the second
kind's pattern, in BIST entry, was found in the RTL while mending it. Each was mended in the RTL, each has a directed
test written from the specification that fails on release 2.0.2 and passes now, and all of them go into one new
layout and sign-off at 900 MHz (release 2.0.3, run record Sign-off 10).

Results
-------

Each test was run with ``tests/directed/run_bench.sh BENCH --test TEST``, once with ``--design-root`` of a worktree of
``95f1fba`` (release 2.0.2) and once on this tree at commit ``9ee2f7a``. The column gives the verdict and the number
of ``ERROR`` lines.

==== ================================================= ============================= =============== ========= ===================
Item Rule broken                                       Bench and test                Release 2.0.2   Present   Commits
==== ================================================= ============================= =============== ========= ===================
1    held sends released and tids returned within a    ``ordered_bound``,            fails, 48       passes    ``14c6790``,
     bound while ordered operations stream in at one   ``stream_release``                                      ``1fe1371``
     per cycle to one per four cycles
2    a payload beat taken at the third edge after a    ``payload_ends``,             fails, 2        passes    ``b736f56``
     busy-tid first beat leaves 6 cycles after it      ``third_edge``
                                                       ``payload_ends16``,           fails, 1        passes
                                                       ``third_edge16``
                                                       ``payload_ends``,             fails, 4        passes
                                                       ``third_edge_random``
2a   every context free when March C- begins, and      ``output_clear``,             fails, 18       passes    ``2ae7fea``
     ``pay_tready`` closed through the run             ``bist_entry_beat``
3    no functional check fires in test mode            ``contexts16``,               fails, 4        passes    ``8b64cc6``
                                                       ``scan_shift``, 16 and 8
                                                       contexts
==== ================================================= ============================= =============== ========= ===================

On release 2.0.2, ``stream_release`` saw tids 0 to 7 returned and the four held sends released 9,303 to 9,325
cycles after their responses' first beats at every offer rate, against at most 33 and 34 cycles now (bound 90). The
stream's sends were released within 37 cycles there and within 41 now (limit 45), and 148 to 150 sends were taken in
the 600 cycles after the responses, against 150. ``third_edge`` saw tid 1's beat of edge 21 leave at 29 instead of
27. ``bist_entry_beat`` failed at the three points of its 75 where the new first beat is taken in the cycle in which
the engine first reads empty, with March C- starting while the beat's tid was still being dropped and
``pay_tready`` open again during the run. ``scan_shift`` saw the segmenter's connection check fire 12 times in four
of its five sessions. On this tree the unit benches, the 14 runs of the top-level bench (``scripts/run_bench.sh``),
``make directed``, ``make directed-damaged`` and ``make model`` pass.

Causes and fixes
----------------

The ordering tracker's one sequencer served its input queue first at every decision and took a release step or a
new completion's head check only when the queue was empty, so a stream at one operation per four cycles or faster
starved both. The transmit state holds back the end of a response whose connection has a head check queued, and with
four queued it holds every end. The tracker now has two sequencers on the one request port: the checker keeps one
check of the queue's head in flight and goes first, and the walker keeps one release request in flight in the
cycles between. Results return in grant order three cycles after the grant, and a shift register of the grants tells
whose result is on the bus. The release queue keeps a slot for every request in flight, and the walker's fence-queue
read waits a cycle while an append writes its bank. Both Murphi models follow the change and pass.

The input stage put the padding beat into the head register when its registers were empty and the control stage
idle, which missed a beat accepted in that cycle. It now waits for a cycle without an accept, with the accept as the
last select after terms formed from registers. The same pattern stood in BIST entry: the emptiness test that closes
the payload port and tells the BIST controller that the engine is idle reads registers only. The port now stays open
in a cycle in which it takes a beat, and the controller reads no idle in such a cycle.

In test mode the clock gates are open, so gated tables load every cycle and the functional checks read state that
the shift puts there. All 15 checks of the RTL, the ordering tracker's new one among them, now hold only with
``test_mode`` at 0, and the input stage takes ``test_mode`` for its one check.

Timing and area
---------------

``make place`` gave a worst setup slack at SS in func of +27.0 ps at ``1fe1371`` (the sequencer change alone), +54.5
ps at ``25fbc0d`` with the padding change and +64.1 ps at ``51bab37`` with the BIST entry change, against +44.1 ps for
release 2.0.2. The ordering tracker is on none of the worst paths, which stay in the payload input stage. A placement
of a changed netlist moves this figure by tens of picoseconds (run records Grade 02 to 04). The sign-off of the new
layout is in the run record Sign-off 10.

Open
----

* The input queue is served at one per four cycles by design, but an end or a walker's request granted ahead of a
  check on its bank costs the check a cycle. ``stream_release`` took 148 sends in 600 cycles at the fastest offer
  rates, and every send of the stream was released within 41 cycles of being taken, against 10 for a lone send.
* The bound of 90 cycles for tid returns and held releases under a stream is the bench's, from the 50 cycles seen
  without a stream and the interface's 40 cycles. The interface gives no figure for either.
* Only the segmenter's connection check was seen to fire in test mode. The other 14 are qualified the same way
  without a case that provokes them, and the RTL simulation has no scan chains, so the test covers open clock gates
  and random inputs, not shifted state.
* ``bist_entry_beat`` infers the start of March C- from the fixed length of the run and the exit, and sweeps one
  response length and one MSS.
