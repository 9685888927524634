Hedonic-TOE integration notes
=============================

``toe_engine`` is the acknowledgment and credit engine of one port of the NIC, so the chip carries two of them. Each
is one hard block on ASAP7, 167.400 x 251.100 um, with its own clock, resets, TAP and scan chains. Headers and read
payload enter on its west edge, ACK descriptors and segments leave on its east edge, and the clock, reset and test
pins are on its south edge. Its behaviour at the ports and registers is specified in the Hedonic-TOE interface, and
its floorplan, clocking and test are described in the Hedonic-TOE plan. These notes give you what you need to place
it, feed it, time it and test it.

Release 2.0 is release 1.3.1's function with ``clk`` at 900 MHz (1.1111 ns). It was built again from its RTL in
the outline, pins and M9 straps of releases 1.2 to 1.3.2, so its netlists, layout and views are new. Release 2.0.1 is
release 2.0 with one fix in the ACK builder, release 2.0.2 is release 2.0.1 with the repair of ten defects against
the Hedonic-TOE interface, release 2.0.3 is release 2.0.2 with the repair of four more, release 2.0.4 is release
2.0.3 with the repair of two more, and release 2.0.5 is release 2.0.4 with the repair of one more (section Known
limits), each built again the same way. The timing, power and test figures in these notes come from release 2.0.5,
from its sign-off run (the run record Sign-off 12, commit ``27b1821``), and the view figures from the views that
``make handoff`` wrote from its routed layout, unless a figure names another release. Release 2.0.5's sign-off gives setup at +29.7 ps at SS, hold at +13.7 ps at FF, 89.2 mW,
1.43% of static drop on the worst rail and the port registers within 40.6 ps of the mean clock arrival. Release
2.0.4's sign-off (run record Sign-off 11) failed its clock check on the port registers' spread at SS (56.9 ps against
55.6 ps), and its views were not written, so it was never a hand-off.
The 830.08 MHz part stays release 1.3.2, whose figures are in the run record Release 1.3.2. Against release 2.0.2,
the sign-off of release 2.0.3 gives 88.2 mW instead of 88.9 mW, the same static drop of 1.43% on the worst rail,
setup at +27.9 ps instead of +22.9 ps and hold at +12.8 ps at FF, as before.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into ``build/flow/handoff/``, and builds the layout
first if the build folder has none. Each timing view and each SPEF is written in a session that loads its corner
alone, because with both corners loaded the fast view would take the slow clock-to-output delays and hide hold
misses at the chip. ``make check-views`` then reads the views back, as described in the README.

=================================== ==========================================================================
File                                Content
=================================== ==========================================================================
``toe_engine.gds``                  the layout, merged with the cells' layouts. The 14 SRAMs are empty cells
                                    named after their masters, for you to replace with the real memories.
``toe_engine.lef``                  the abstract: outline, signal pins on their edges and layers, the M9 supply
                                    straps as VDD and VSS pins, and obstructions over M1 to M9
``toe_engine_slow.lib``,            timing models at SS (0.63 V, 100 C) and FF, each with the clock insertion
``toe_engine_fast.lib``             delay in its arcs
``toe_engine_slow.spef``,           extracted parasitics of the routed block at each corner. ASAP7 has one set
``toe_engine_fast.spef``            of extraction rules, so the two are nearly the same.
``toe_engine.v``                    the flat netlist without taps and fillers, for timing and simulation
``toe_engine_physical.v``           the flat netlist with taps, fillers and supply connections, for LVS and
                                    power
``toe_engine_func.sdc`` and         one constraint set for each mode (func, capture, mbist, shift), with every
``_capture``, ``_mbist``,           value resolved, so that each reads on its own. ``clk`` is 1,111.1 ps in
``_shift``                          func, capture and mbist, and 10 ns in shift.
``toe_engine_scan.def``             the scan chains as a DEF SCANCHAINS section
``toe_engine_scan_chains.txt``      the same chains as a table, with each cell's clock and edge
``toe_engine_scan_protocol.txt``    the scan test protocol: signal values, shift and capture timing, sequence,
                                    chain lengths, inversions and lockup latches
``toe_engine_tap.txt``              the TAP: instruction register, opcodes, data registers and their bit maps,
                                    and the failing-macro bit of each macro instance
``toe_engine_bist_all.svf``         the BIST procedure for all 14 macros as SVF, and ``.vec``, the same
                                    procedure as a table of TCK vectors
``toe_engine_bist_macro_NN.svf``    the same procedure for macro NN alone, with its ``.vec`` table
``toe_engine_chain.txt``            two engines in one JTAG chain: padding and the bit layout of every scan
``toe_engine_chain_*.svf``          the chain's IDCODE and BIST procedures, each with its ``.vec`` table
=================================== ==========================================================================

Placing the block
-----------------

Place both instances unmirrored (R0), one above the other, with the second origin 302.40 um above the first. Both
west edges then face the DMA and both east edges the MAC side, and the 51.30 um between the blocks carries the second
block's clock, reset and test pins. Nothing is placed or routed over the block. Its abstract obstructs M1 to M9 over
the whole outline, and its north edge has no pins.

Each origin must stand on a point where the block's rows and its M4 to M7 tracks continue yours, which with the
kit's track pitches (0.048 and 0.064 um) and rows (0.054 x 0.27 um) means x at a multiple of 1.728 um and y at a
multiple of 8.64 um. The 302.40 um between the origins is 35 such steps.

Keeping both instances in the same orientation keeps their M9 straps at the same x offsets, so one bump grid serves
both. Put the first origin on that grid as near as you can to 12.5 um left of and below a VDD bump, so that the bumps
meet the straps as the IR analysis assumes. The second instance then meets the bump grid 2.4 um higher than the
first, because 302.40 um is 2.4 um more than six bump pitches. Both offsets leave each bump column's strap under
its 16 um pad, but the IR analysis was run with the bumps exactly in place.

The signal pins sit on the edges, each interface in one half of its edge:

========================= ========== ============== ===== ======== ============== ===============
Interface                 Ports      Edge           Pins  Layers   Input, ps      Output, ps
========================= ========== ============== ===== ======== ============== ===============
header stream             ``hdr_*``  west, north    130   M4, M6   600            600
read payload and context  ``pay_*``  west, south    440   M4, M6   540            540
return
ACK descriptors           ``ack_*``  east, north    98    M4, M6   480            480
segments                  ``seg_*``  east, south    354   M4, M6   660            660
clocks, resets, TAP, test other      south          42    M5, M7   25% of period  25% of period
========================= ========== ============== ===== ======== ============== ===============

The west edge carries 570 pins and the east edge 452. Expect one pin about every 0.24 um along the payload half of
the west edge and every 0.23 um along the segment half of the east edge, on two layers, so route the buses straight
into the edge. ``clk`` sits within 2 um of the middle of the south edge.

Ports, budgets, drivers and loads
---------------------------------

The delays in the table above are your side of each budget, counted from the mean arrival of ``clk`` at the block's
registers. An input delay is the latest time after the clock edge at which your logic delivers the input to the pin,
and an output delay is the time that your logic needs after the pin before the next edge. Minimum delays are 0. The
test pins take a quarter of their own clock's period (``tms``, ``tdi``, ``tdo`` and ``tdo_en`` of ``tck``, the others
of ``clk``). In scan shift every port takes a quarter of the 10 ns period. The budgets apply in func, capture and
mbist. ``hdr_ready`` and ``pay_tready`` come straight from registers, and ``ack_ready`` and ``seg_tready`` are used by
the block's output stage within their input budget, so each interface can be timed as a whole.

The block was closed with each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF. Your drivers
must be as strong, and your loads no larger, for the budgets to hold.

=================================== ============================================================================
Item                                Value in the timing views
=================================== ============================================================================
input pin capacitance               0.01 to 15.5 fF at SS (``test_mode``), ``clk`` 3.8 fF
input slew limit                    280 to 320 ps
largest output load                 92 fF, for the output buffer's own limit, not the budget
clock insertion delay               about 360 ps on ``clk`` at SS, inside every arc
=================================== ============================================================================

The constraint files carry the port budgets against a register clock pin (``-reference_pin``) near the mean clock
arrival, and read on their own with the netlist, in any timer. For chip timing, use the Liberty views, or read the
netlist with its SPEF flat into the chip's timing run. The setup and hold arcs of the Liberty views' inputs
include the block's derate on the paths inside (5% on cells and nets, 10% on the SRAMs), because a chip's derate
cannot reach into a view. The clock-to-output arcs carry none and take the chip's derate as any cell's arcs do.
Neither carries clock uncertainty. Apply the chip's own derate, at least the block's 5%, and at least 36 ps of setup
and 8 ps of hold uncertainty. Against the flat netlist with its SPEF and the same derates, release 2.0.5's views read
the slack of each port lower by up to 26.5 ps at SS and 13.3 ps at FF, and never higher by more than 0.2 ps, so they
are safe and slightly pessimistic. The largest gaps are in hold on ``tms`` and in setup on ``pay_tkeep``.

Constraints for capture and shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the netlist ``test_mode`` drives only the clock gates' test enables and the read-data multiplexer selects of the
14 SRAM wrappers. The hand-off capture and shift files give it no case value and a false path from its port, because
it is set before the first shift and held to after the last capture. Both legs of each multiplexer are then timed
(the macro leg closes in func at the same period), and every register behind a clock gate keeps its clock, in
OpenSTA too, which passes no clock through the kit's gate once its test enable is a constant 1. ``scan_en`` keeps its
case value in each mode (0 in capture, 1 in shift). Take capture and shift from these files as you take func and
mbist. The block's own sign-off times these two modes with ``test_mode`` held at 1 and its own model of the gate, so
its figures differ slightly from what your timer reads on these files, by at most the tolerance that the
read-back of the views states.

``scan_en`` is held by case analysis in every mode, so its own paths are timed apart from them: the read-back times
it from its port with the shift file and the case lifted, at the 10 ns shift period, to every scan-enable pin. That
covers the slow cycles in which it falls before the launch pulse and rises after the capture pulse.

Clocks
------

============ ====================================================== ================================================
Clock        Functional and BIST                                    Scan
============ ====================================================== ================================================
``clk``      900 MHz (1.1111 ns)                                    100 MHz in shift, 900 MHz in capture
``tck``      up to 25 MHz, asynchronous to ``clk``, may be stopped  100 MHz in shift, on the same edges as ``clk``,
                                                                    held in capture
============ ====================================================== ================================================

The block's timing assumes 36 ps of setup uncertainty and 8 ps of hold uncertainty on both clocks, and your clock's
jitter must stay within them. The block builds its own tree from ``clk``, the SRAM clock pins included, with about
328 ps of insertion delay and 50 ps of skew at its registers at SS. In shift you must pulse ``tck`` with ``clk``'s
waveform, because one chain passes from ``tck`` flops to ``clk`` flops.

Resets and start-up
-------------------

``rst_n`` (core) and ``trst_n`` (TAP) are low active and asynchronous, and either may be used alone. ``rst_n`` is
sampled by ``clk`` in a two-stage synchronizer and the core reset inside is synchronous, so ``clk`` must run while
``rst_n`` is low. ``trst_n`` acts at once, with ``tck`` running or not.

=================== ========================================================== =======================================
Reset alone         Clears                                                     Leaves as it is
=================== ========================================================== =======================================
``rst_n``           pipelines, contexts, queues, fence lists, global           the TAP, and the state tables until the
                    registers, the BIST status and a running BIST              sweep rewrites them
``trst_n``          TAP controller, instruction register (to IDCODE) and the   traffic, when BIST is not running
                    BIST request, so a running BIST ends
=================== ========================================================== =======================================

#. Power up with ``rst_n`` and ``trst_n`` low and ``clk`` running, with ``test_mode`` and ``scan_en`` at 0.
#. Hold ``rst_n`` low for at least three ``clk`` cycles.
#. Release ``rst_n``. The block writes every word of its state tables (256 cycles), and ``hdr_ready`` rises about
   260 cycles after the release.
#. The block then returns every tid on ``pay_done_valid`` and ``pay_done_tid``, one a cycle, and ``pay_tready``
   rises after the last. Your DMA takes all of them as free.
#. Release ``trst_n`` when you want to use the TAP. You may keep it low in mission mode, which also holds BIST off.

A transfer offered in the first cycle in which a ready is 1 is taken like any other. A core reset alone in traffic
discards everything in flight and returns every tid again. Payload beats of a response cut by the reset carry no
first flag and are dropped and reported as errors (code 6), so your DMA should abandon a response in progress when it
resets the engine. After a BIST run, or after ``trst_n`` ends one, the block reruns the sweep and returns every tid
as a core reset does.

DMA and transmit-side rules
---------------------------

The DMA's rules are in the Hedonic-TOE interface, section DMA rules. In short, your DMA starts a read response only on
a free tid, and from the cycle after ``pay_done_valid`` names it. A connection has one response in progress at a time,
and its responses start in the order of their read requests. For a read request that the host will not answer, the
DMA sends a null response in its place. After a core reset every tid is free again.

Your transmit side passes every send and terminate of a connection through the header stream as an ordered
operation with its wire length, unfenced sends included, and sends it only when the release descriptor arrives. The
release carries the first sequence number of the operation, because the engine allocates the sequence space of
read responses and operations alike.

The ACK and segment sinks may stall at any time. Cycles in which a valid is held against a low ready do not count
toward the latency limits (7 cycles from header to ACK descriptor, 10 from a response's last payload beat to its CRC
beat). After a stall the block keeps its input closed until its output queue has drained.

Known limits
~~~~~~~~~~~~

Releases 1.3.1, 1.3.2 and 2.0 overflow their ACK output queue when many ordered operations fall due while
``ack_ready`` is 0: with eight releases due in one stall an ACK is lost and a release is sent twice. Four in one stall
were seen to pass. Release 2.0.1 fixes it. With an earlier release, keep ``ack_ready`` from staying low while more than
four ordered operations of the block can fall due.

Release 2.0.2 repairs the defects below, which releases 2.0 and 2.0.1 carry. Release 1.3.2 was not run against
their tests, so keep to the same limits with it. With an earlier release, keep to the limit given for each.

* A transmit-state write or an ordered operation can take longer than its 40 cycles when short responses keep one
  transmit-state bank busy (every fourth connection), or when several fenced operations are held, so a response
  started after those 40 cycles can still read the old word. Where a response must see a new transmit-state word,
  read the word back after the write and start the response only once that read's configuration response has
  arrived, because the read leaves after the write in stream order.
* Two responses that end short (``pay_tlast`` before the stated length, or a first beat on a busy tid) within three
  cycles of each other can leave one of them never padded nor returned, and its connection busy until a core reset.
  Keep such ends at least four cycles apart.
* A first beat on the tid of a response that has reached its stated length without ``pay_tlast`` sends an extra empty
  FPDU for the old connection. Always end a response with ``pay_tlast`` at its length.
* The input queue of ordered operations closes ``hdr_ready`` for two cycles after every four operations taken back to
  back.
* Below an MSS of 224 the segment rate falls short of 32 bytes a cycle (92% at MSS 200 and 67% at 128), and at MSS 128
  some payload beats leave a cycle late. A first beat whose transmit read waits, or the beats after a busy-tid first
  beat, can leave a cycle or two later than the CRC latency allows.
* ``seg_tdata``, ``seg_tkeep``, ``seg_tid`` and ``seg_tuser`` can hold a beat for one cycle with ``seg_tvalid`` at 0
  after a core reset or a BIST exit. Qualify them with ``seg_tvalid``.
* With ``NUM_CONTEXTS`` at 16 every tid is called bad, and ends that pile up on one busy bank overflow the end queue.
  The releases were built at 8 contexts, where the overflow needs a run of bad-tid first beats behind eight ends on a
  busy bank.

Release 2.0.3 repairs the defects below, which release 2.0.2 carries. Releases 2.0.1 and 1.3.2 carry the third as
well (the output-clear bench's ``bist_entry_beat`` test fails on both). Their runs of the other three tests show
none of those defects, and fail only on the 40-cycle bound and the input queue's intake listed above and on the ID
register's version field. Release 2.0 was not run against them. With an earlier release, keep to the limit given for
each.

* A stream of ordered operations at one per four cycles or faster holds back every release of held operations, every
  head check that a completion owes and, once four of those wait, every completion and tid return, until the stream
  stops. Keep ordered operations below one per four cycles on average, so that the input queue empties between them.
* After a first beat on a busy tid that cuts a response short, a beat of another response taken at the third edge
  can leave 7 or 8 cycles after it instead of 6. Send no first beat on a tid before its ``pay_done_valid``.
* A first beat taken in the cycle in which BIST entry finds the engine empty lets March C- start while that beat's
  tid is still dropped, with ``pay_tready`` open during the run and the tid returned in it. Keep the payload stream
  idle from the BIST start until the run ends.
* In a simulation of the RTL in scan shift, the functional checks read shifted state and can stop the simulation.
  The netlist has no such checks.

Release 2.0.4 repairs the defects below, which release 2.0.3 carries; release 2.0.2 carries the first as well. With
an earlier release, keep to the limit given for each.

* A transmit-state write waits until every ordered operation ahead of it in the header stream has been checked, so
  behind operations queued during an ACK-port stall, or served slowly as in the next item, it reaches the transmit
  state after its 40 cycles, and a response started after those 40 cycles reads the old word. Read the word back and
  start the response only once that read's configuration response has arrived, as above.
* The input queue of ordered operations is served at about one operation per 4.7 cycles while a release walk runs
  and at about one per 5.5 to 5.9 beside one-beat responses of the queue head's transmit bank, so an operation can
  reach the transmit state more than 40 cycles after it is taken, and a response of its connection that starts after
  those 40 cycles then starts ahead of it. No byte is wrong: the operation then waits for that response's end.

Release 2.0.5 repairs the defect below, which release 2.0.4 carries. Releases 2.0.3 and earlier carry it within
the first defect of the list above, since there a write waits for every operation ahead of it. With release 2.0.4,
keep to the limit given.

* A transmit-state write that waits for an ordered operation of its own connection still in the input queue holds
  back every ordered operation and transmit-state record behind it in the header stream, those of other connections
  included. During an ACK-port stall the sends stay in the input queue, so a write of another connection reaches the
  transmit state after its 40 cycles. A response of that connection started after those 40 cycles reads the old
  word, and its end then sets the send sequence, so the written word is lost. Read the word back and start the
  response only once that read's configuration response has arrived, as above.

Release 2.0.5 keeps these limits:

* A transmit-state write waits for the ordered operations of its own connection still in the input queue, so that
  those see the old word, and for a transmit-state read of its own connection ahead of it that waits for a response
  slot. Either wait lasts as long as an ACK-port stall, and the write then reaches the transmit state after its 40
  cycles. Read the word back as above where a response must see it. Records of other connections are not held back
  by such a write.
* The header ingest holds four ordered operations and transmit-state records between the header port and their
  consumers, and about eight together with the input queue. A write that waits, the later records of its
  connection and the operations queued during an ACK-port stall count against that room, and ``hdr_ready`` stays
  low once it is full. With eight sends of a connection queued in a stall and its write waiting, one more record of
  that connection kept the header port closed until the stall ended, in a probe run of the directed bench
  ``ordered_bound`` that is not one of its tests. The 40 cycles of a record count from its acceptance, so no bound
  is broken, but records of other connections wait at the port meanwhile. Where they must get through during a
  stall, send no further record of a connection behind its waiting write.
* Beside one-beat responses of the queue head's transmit bank starting every four cycles, the queue is served at
  about 5.5 cycles an operation, and an operation was released up to 51 cycles after it was taken (directed bench
  ``ordered_bound``, test ``queue_service_responses``). Each start and end of such a response takes a read and a
  write-back cycle of that bank, which leaves the checks less than one cycle in four. A response of the operation's
  connection that starts within that time can start ahead of it, and the operation then waits for its end.

Power
-----

The block has one supply rail pair, VDD and VSS at 0.7 V, with its pins on the M9 straps. Each strap is 1.6 um wide
and runs from y = 3.231 to 247.869 um.

====== ============================================================ ================================================
Rail   Strap centres, x in um from the block's origin               Bumps over the block
====== ============================================================ ================================================
VDD    12.500, 55.802, 62.500, 74.162, 112.500, 162.500             20, columns at 12.5, 62.5, 112.5 and 162.5 um
VSS    37.500, 41.442, 78.162, 87.500, 137.500                      15, columns at 37.5, 87.5 and 137.5 um
====== ============================================================ ================================================

The straps at 12.5 um plus multiples of 50 um carry the bump columns. The others stand over the register-file
columns, which draw the most. The IR analysis assumes this feed:

* a bump for each rail on a 50 um grid, VDD from (12.5, 12.5) um of the block's origin and VSS offset by half a
  pitch (25 um) in both directions,
* each bump feeding the M9 straps of its rail that cross under its pad, taken as 16 um across, as ideal sources.

If your bump pitch or pad size differs, the block's IR result does not hold.

============================================ ==================== ===============================================
Figure                                       Value                Source
============================================ ==================== ===============================================
power on the workload                        88.2 mW              the sign-off of release 2.0.3
current per rail at the workload             126 mA               88.2 mW at 0.7 V
current per rail at 1.25 x the workload      158 mA               the IR limit's reference load
static drop at the workload                  1.28% VDD, 1.43% VSS the sign-off of release 2.0.3
static drop at 1.25 x the workload           1.60% VDD, 1.79% VSS drop scales with current
share of the 3% IR budget                    53% VDD, 60% VSS     the rest is yours, from package to bumps
============================================ ==================== ===============================================

The workload is back-to-back 4 KB read responses with an ACK every cycle. The power counts each SRAM at no less than
2.71 mW (2.5 mW x 900 / 830.08, or 37.9 mW for the 14), because the SRAM views are typical only, so power and drop
are estimates. The register files' views give 4.98 mW each, above that floor, so the 14 SRAMs count 56.1 mW. The
block's drop and yours add at the block's cells, so keep the package-to-bump drop within 1.38% of VDD and 1.21% of
VSS at 1.25 times the workload. If the block's share has to shrink, its IR analysis must be run again against the
smaller limit.

Test
----

======= ============== ============ ============ ============ ==========================
Mode    ``test_mode``  ``scan_en``  ``trst_n``   ``clk``      ``tck``
======= ============== ============ ============ ============ ==========================
func    0              0            as you need  900 MHz      up to 25 MHz, or stopped
mbist   0              0            1            900 MHz      up to 25 MHz
shift   1              1            0            100 MHz      pulsed with ``clk``
capture 1              0            0            two pulses   held
                                                 1.1111 ns
                                                 apart
======= ============== ============ ============ ============ ==========================

Scan
~~~~

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 8 hold 1,410 cells and chains 9 to 15
hold 1,409. Chain 0 starts with the 52 ``tck`` cells of the TAP and passes to its ``clk`` cells through one lockup
latch, which adds no shift cycle. Each cell's scan input takes the previous cell's inverted output, so the data
inverts at every stage, and the chains of odd length invert from input to output. The scan DEF, the chain table and
the protocol file give the order, lengths, inversions and timing, and ``make check-views`` confirms them against the
netlist's connections.

A pattern loads in 1,410 shift cycles at 100 MHz, with ``scan_en`` and ``test_mode`` at 1, ``trst_n`` at 0 and
``rst_n`` at 1. The scan inputs change 1 ns into each cycle, the outputs are strobed at 4 ns, and ``clk`` and ``tck``
rise together at 5 ns.

Capture is launch-off-capture:

========= ============================ ======================================================================
Cycle     Length                       What happens
========= ============================ ======================================================================
enable    10 ns                        ``scan_en`` falls at 1 ns, no clock pulse
launch    1.1111 ns                    one ``clk`` pulse, high for the first half
capture   1.1111 ns                    one ``clk`` pulse, high for the first half
disable   10 ns                        ``scan_en`` rises at 1 ns, no clock pulse
========= ============================ ======================================================================

Shifting then resumes, and the response unloads while the next pattern loads. ``tck`` stays at 0 from the last
shift edge to the next, and ``scan_en`` changes only in a slow cycle without a clock edge. The launch and capture
edges are the pair that the capture constraints time at 1.1111 ns with ``scan_en`` at 0, and the settling of
``scan_en`` in each slow cycle is timed by the read-back of the views (section Constraints for capture and shift).
Set ``test_mode`` to 1 before the first shift and hold it until the last capture has been unloaded, because the
hand-off constraints check no timing arc from it.

No unknown reaches a scan output after capture. Every SRAM's read data comes from a bypass register while ``test_mode``
is 1, the TAP's reset flops are held by ``trst_n``, and each synchronizer's first stage is shifted from a known value.
The scan simulation of the final netlist shows it from an all-X start, with the kit's cell models and the SRAM outputs
held unknown through capture. It applies the capture cycles read from the protocol view and asserts that ``test_mode``
never changes and that each capture has exactly two pulses 1.1111 ns apart. It checks every chain's flush and load,
that no cell holds an unknown after the second pulse, and that every unloaded bit is known and equals the captured
state, so your pattern generator needs no X masking for this block. Captured values are not compared with a logic
model's responses, and the simulation has no delays.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. IDCODE (0x20E70001 from release
1.3.1, 0x10E70001 before) is the instruction after a TAP reset, and every code not listed selects BYPASS. ``tdo``
changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR, where ``tdo_en`` is 1.

============ ====== ======= ===========================================================================
Instruction  Code   Length  Data register
============ ====== ======= ===========================================================================
IDCODE       0x1    32      0x20E70001
MBIST_CTRL   0x8    15      0 start, 14:1 macro select (bit k+1 for macro k, all 0 for all 14)
MBIST_STATUS 0x9    16      0 done, 1 pass, 15:2 failing-macro map (bit k+2 for macro k), read only
BYPASS       0xF    1       also every code not listed
============ ====== ======= ===========================================================================

``toe_engine_tap.txt`` names the instance of each macro with its select and fail bits. Macros 0 to 7 are the receive
state banks, 8 to 11 the transmit state banks, and 12 and 13 the fence queue banks.

The SVF procedures reset the TAP, check IDCODE, load MBIST_CTRL, write the start bit with the select, scan the
control register again and compare the start and select that come back, wait 120 ``tck`` cycles in Run-Test/Idle
and read MBIST_STATUS, expecting done and pass with an empty map. The status holds the last run's result until the
next start or a core reset, and neither ``trst_n`` nor an instruction scan clears it, so the read-back is what shows
that the run started. A procedure whose start was lost fails there instead of reading an old pass. Before you start
one, the block must be out of core reset with ``clk`` running and ``hdr_ready`` at 1. A run takes 2,568 ``clk``
cycles once the engine is idle, about 2.9 us (2,568 x 1.1111 ns), and closes the block's inputs while it runs. On a
faulty memory the status read misses its expected value in the pass bit and in the map bit of each failing macro.
``make bist-sim`` replays these procedures on the final netlist, from the vector tables, with a stuck data bit in one
macro's model.

Two engines in one JTAG chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip most often puts both engines on one JTAG chain: your TDI drives engine 0's ``tdi``, engine 0's ``tdo``
drives engine 1's ``tdi``, and engine 1's ``tdo`` drives your TDO, with ``tck``, ``tms`` and ``trst_n`` shared. Pass
each ``tdo`` on through a buffer enabled by that engine's ``tdo_en``, which is 1 in Shift-IR and Shift-DR.
``trst_n`` must reach both blocks, since holding it low keeps BIST off in mission mode. Scans shift least
significant bit first, so the first bits of every chain scan belong to engine 1, the engine nearest TDO.

An engine in BYPASS adds 4 bits to an instruction scan (it loads 0xF and captures 0001) and 1 bit to a data scan
(it captures 0). To run a one-engine procedure on the chain, pad it as the table gives. The data padding holds only
once an instruction scan has put the other engine into BYPASS. A TAP reset selects IDCODE in both engines, 32 bits
each, so load an instruction before the first data scan.

========= ===== ===== ===== =====
Target    HIR   TIR   HDR   TDR
========= ===== ===== ===== =====
engine 0  4     0     1     0
engine 1  0     4     0     1
========= ===== ===== ===== =====

The hand-off also carries procedures written for the chain at its full length, as SVF with their TCK vector tables,
and ``toe_engine_chain.txt`` with the bit layout of every scan. Each BIST procedure checks both IDCODEs after its TAP
reset and reads the control register back (start 1 and the select of each target engine, 0 from a BYPASS bit) before
it waits and reads the status. A failing macro k of an engine clears that engine's pass bit and sets its status bit
k+2, and a procedure for the other engine alone still passes.

===================================== ====================================================== =======================
Procedure                             Scans (engine 1's bits first)                          A good chain gives
===================================== ====================================================== =======================
``toe_engine_chain_idcode.svf``       IDCODE 64 bits, instruction 8 bits (0x11), IDCODE 64   0x20E7000120E70001
                                      bits                                                   twice
``toe_engine_chain_bist_all.svf``     instruction 0x88, control 30 bits (0x00008001) and its status 0x00030003
                                      read-back, instruction 0x99, status 32 bits            (both engines)
``toe_engine_chain_bist_engine0.svf`` instruction 0x8F, control 16 bits (0x0002) and its     status 0x00006
                                      read-back, instruction 0x9F, status 17 bits            (BYPASS bit 0)
``toe_engine_chain_bist_engine1.svf`` instruction 0xF8, control 16 bits (0x0001) and its     status 0x00003
                                      read-back, instruction 0xF9, status 17 bits            (BYPASS bit 16)
===================================== ====================================================== =======================

``make chain-sim`` plays these procedures on two instances of the final netlist in one bench, each with its own SRAM
models, with the core reset between procedures. It runs them clean, with a stuck data bit in macro 10 of engine 0,
and with one in macro 3 of engine 1, and also plays the one-engine procedure for all macros with each engine's
padding. Each fault must be named for its own engine and no other. ``make chain-sim-damaged`` moves the other
engine's BYPASS bit to the wrong end of the start scan and plays the procedure after a faulty run with no core
reset, and it must fail at the read-back.

SRAMs
-----

The 14 SRAMs are the kit's abstract masters (``fakeregfile_128x64`` for the receive state, ``fakeram_256x128`` for
the transmit state, ``fakeram_256x64`` for the fence queue). Their Liberty views are typical only, so every path into
or out of an SRAM was timed with a 10% derate on the macro, and power counts each SRAM at no less than 2.71 mW
(2.5 mW at 830.08 MHz). These paths, the power and the IR drop are estimates until the real memories' views at SS and
FF replace them.

The real memories must keep each abstract's outline, pin positions and layers. The register file was placed and
routed with its M4 supply stripes starting 100 nm from its pin edge instead of the kit's 48 nm, because the kit's
abstract left 78 of its pins within a stripe's end-of-line keep-out. The register file that replaces it must leave
its pins that room too.

Spare cells
-----------

From release 1.3 the block carries 90 groups of spare cells in its base layers, so that a later change of a few gates
can be made through metal and vias alone. Each group holds 16 LVT cells: ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``, ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``, ``XOR2x1``,
``XNOR2x1``, and its own ``TIEHIx1`` and ``TIELOx1``. An unused spare's inputs are tied to the group's tie cells and its
output is open. Release 1.3.1 uses seven of them. Releases 2.0 to 2.0.5 carry the same 90 groups and use none,
because release 1.3.1's change is in their RTL. 64 groups stand on a lattice over both logic bands and 26 more at the
registers of the header ingest (8), the ACK builder (6), the ordering tracker (6), the configuration decoder (3) and the
TAP and BIST controller (3). No logic cell is more than 39 um (Manhattan, between cell origins) from the nearest
spare of any kind, against about 25 um in releases 1.3 to 1.3.2. The cells are named ``spare_gNN_CELL``
(``spare_g09_nor3x1``) and the tie nets ``spare_gNN_hi`` and ``spare_gNN_lo``. They are in the netlists and the GDS,
and count in the placed cells. ``make spare-report`` gives the table of spares by kind and region with those
distances.

A change on the spares is a netlist patch applied to a released layout. Release 1.3.1's change was made that way, as
the notes Metal-only change of release 1.3.1 describe, with the patch flow of release 1.3.2's tree (``f5ac3e5``):
``make eco-layout`` checks the rebuilt base against the checksum that the release committed, applies the patch and
routes only the changed nets, and ``make signoff`` then signs the change off with its own configuration, whose frozen
table holds the base layers and every metal layer that the change did not use. Release 2.0's tree does not carry that
flow, so a metal-only change of release 2.0 needs it brought back with release 2.0's own base checksum.

Releases and version fields
---------------------------

Software reads the engine's version from the ID register (address 0x000, bits 15:8), and a tester from the TAP's
IDCODE (bits 31:28). Release 1.3.1 differs from release 1.3 in its metal and via layers only. Release 2.0 is
release 1.3.1's function built again from its RTL for 900 MHz, in the same outline and pins, so it keeps both
version fields. Releases 2.0.1 to 2.0.5 keep them too, because the testbench that the releases share checks them, so
software cannot tell them from release 2.0 by them: take the limits in section Known limits unless you know the part.

========= =========== ============== =========== ====================================================
Release   Commit      ID register    IDCODE      Change
========= =========== ============== =========== ====================================================
1.2       ``47962a6`` 0x70E1_0108    0x10E70001  the release before spare cells
1.3       ``831af94`` 0x70E1_0108    0x10E70001  spare cells in the base layers, nothing else changed
1.3.1     ``d260b09`` 0x70E1_0208    0x20E70001  a window scale above 14 is stored as 14, version 2
2.0       ``0754f51`` 0x70E1_0208    0x20E70001  ``clk`` at 900 MHz (1.1111 ns), release 1.3.1's function
2.0.1     ``fea2040`` 0x70E1_0208    0x20E70001  side descriptors enter the ACK queue only while it is open
2.0.2     ``95f1fba`` 0x70E1_0208    0x20E70001  ten defects against the interface repaired
2.0.3     ``9ee2f7a`` 0x70E1_0208    0x20E70001  four defects of release 2.0.2 repaired
2.0.4     ``533f660`` 0x70E1_0208    0x20E70001  two defects of release 2.0.3 repaired; not signed off
2.0.5     ``27b1821`` 0x70E1_0208    0x20E70001  one defect of release 2.0.4 repaired
========= =========== ============== =========== ====================================================

What is signed off, and what is not
-----------------------------------

Release 2.0.5 is signed off: the sign-off command gave SIGNOFF PASS on it with the configuration of the 900 MHz
grade (the run record Sign-off 12, release 2.0.5), and the project's own checks on its final netlist and layout
passed, 9 of 9, among them the pins and outline against release 1.3's pin table. ``signoff/pending`` lists what stays
open, with its figure: the cell count, 96,502 placed in release 2.0.5 with 1,440 spare cells against the
specification's 48,000, the synthesized cell area, 12,658.1 um2 against the 12,261.1 um2 from which the outline was
derived, neither of which changes the views, and the input queue's service beside responses of its bank (run record
Repair 03). Setup at SS is +29.7 ps against the grade's 22.2 ps. Releases 2.0.3, 2.0.2, 2.0.1, 2.0 and 1.3.2 stay
signed off, with the defects in section Known limits. Release 2.0.4 is not signed off: its sign-off failed the clock
check on 13 port registers of ``clk`` 1.3 ps past the spread allowed at SS (run record Sign-off 11).

The read-back of release 2.0.5's views passes all 8 of its sections (``make check-views``), and each of its nine
damaged copies fails for its own reason (``make check-views-damaged``). In func each constraint file read alone in
OpenSTA with the hand-off SPEF gives setup at +27.9 ps at SS, against the sign-off's +29.7 ps and 5.7 ps above the
grade's 22.2 ps, and hold at +14.3 ps at FF against the sign-off's +13.7 ps. In shift at FF the hand-off files read
0.9 ps more setup slack than the sign-off, within the check's 4 ps. Release 2.0.3's views failed that comparison by
6.8 ps. Keep the 1.8 ps of setup at SS in mind where the chip's timing uses the hand-off SPEF.
The hand-off SPEF comes from the flow's extraction and holds no coupling capacitance, which the sign-off's own
extraction does. On release 2.0 that makes the hand-off SPEF read hold in shift from ``scan_in[0]`` into its ``tck``
register 7.4 ps better than the sign-off's parasitics do, and recovery from ``trst_n`` at FF 3.9 ps worse, both on
``tck``'s trunk (the run record Read-back gaps of release 2.0's views). Where the chip's timing uses the hand-off
SPEF, keep that much margin on the paths into the TAP's registers, or extract the block again with coupling.

The SRAM paths, the power and the IR drop rest on typical-only SRAM views and stay estimates until the real memories'
views replace them. The sign-off command does not judge the hand-off views themselves. ``make check-views`` reads
them back, and the README says what that check covers.
