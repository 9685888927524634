Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who reported
only faults that they could show with a failing case. A second reading of the plan and the requirements added cases
C1 to C6. Each row gives the fix that the specification now carries and the bench run or layout run that covers it.
Bench runs are named by their plusargs (``+test=NAME``) and described in the testbench's README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A whole-word write of the transmit state at a response's end erased a fenced send appended during the response,
       or lost a completed-count increment
     - One read-merge-write pipeline per transmit bank for every writer, with connection compare and forwarding, and
       completions ordered against appends inside it
     - ``ordering``; pipeline model in ``make model``
   * - R2
     - high
     - A last payload beat needing four output beats (1,437 bytes 52 bytes past a marker, MSS 1460) gave its CRC at 11
       to 12 cycles
     - First output beat at 7 stages, CRC fold and insertion at the output, tail beats back to back with priority
     - ``contexts``, ``workload``
   * - R3
     - high
     - ``ack_ready`` low for 2 cycles behind a 2-entry skid buffer lost descriptors, and a backlog never drained
     - Output queues deep enough for the round trip, ready crossing in one registered hop, inputs closed until the
       queue holds at most one entry
     - ``stalls``
   * - R4
     - high
     - A second beat of one context in the next cycle saw no residue and got a second FPDU header
     - Control state and residue in one self-feeding stage with a same-context forward
     - ``contexts``
   * - R5
     - high
     - The DMA could not tell when a context or a connection was free, so a second response was dropped whole
     - ``pay_done_valid`` and ``pay_done_tid`` return each context, and the DMA's rules are stated against them
     - ``contexts``
   * - R6
     - high
     - A rejected first beat made the next beat of the tid a new first beat with a zero descriptor
     - Per-tid discard flag through ``pay_tlast``, tids at or above ``NUM_CONTEXTS`` rejected, short responses padded
       and marked bad, drops counted as completed
     - ``violations``
   * - R7
     - high
     - BIST started under traffic, and a TAP reset mid-March returned all-ones words to live state
     - BIST enable is the start bit AND the instruction decode, entry drains the ports, every exit clears the state and
       reruns the sweep
     - ``bist``
   * - R8
     - high
     - Mixed ``clk`` and ``tck`` chains could not shift, and their junctions had no hold check
     - In shift ``tck`` is pulsed with ``clk`` and both are timed as one pair, lockup latches at junctions
     - scan shift simulation, shift-mode timing
   * - R9
     - high
     - A zero-window probe advanced ``rcv_nxt``
     - Data longer than the window changes nothing and gets a duplicate ACK
     - ``window``
   * - R10
     - high
     - Static drop about 3.4% at about 2 W/mm2 with one feed point per bump
     - Bumps feed the M9 straps under a 16 um pad, straps through every bump column, more M8 and M9 over the register
       files
     - IR run at the workload
   * - R11
     - medium
     - About 1,850 SRAM inputs each 25 to 35 ps short of hold, and macro pins facing another macro's back
     - SRAM clock pins on the register tree, a channel of at least 10 um at every pin edge
     - first run through hold repair
   * - C1
     - high
     - A released send took sequence space that the engine never counted, so the next response reused it
     - Every send and terminate passes as an ordered operation with its wire length, and its release allocates the
       range and returns its start
     - ``ordering``
   * - C2
     - high
     - A terminate for a rejected read request waited forever for a response that would never come
     - The DMA sends a null response in the rejected request's place, which counts as completed
     - ``ordering``
   * - C3
     - high
     - A retransmitted read request was counted twice, so a later fenced send waited forever
     - The read-request count increments only for a segment accepted in order that advances ``rcv_nxt``
     - ``ordering``, ``window``
   * - C4
     - high
     - BIST entry during a response closed ``pay_tready``, so the context never finished and BIST never started
     - ``pay_tready`` stays open until every context finishes, and new first beats are dropped meanwhile
     - ``bist``
   * - C5
     - high
     - A last beat accepted one cycle after another context's expanding beat gave a CRC latency of 12
     - Each context's next output-beat count is known ahead, ``pay_tready`` falls after an expanding beat, and the
       input reopens only with the segment queue empty
     - ``contexts``
   * - C6
     - high
     - After a core reset the rest of a cut response was taken as a new response with a garbage descriptor
     - First-beat flag in ``pay_tuser``, beats without it on a free tid dropped, and every tid returned after reset
     - ``resets``
   * - C7
     - high
     - A sink stall in the cycles just before a last payload beat is accepted delays its CRC beat by the stall, which
       the limit does not discount: one context with a four-beat tail gives 11 for a stall at the acceptance edge and
       13 for a stall of three edges ending there
     - The east register of ``seg_tready`` closes ``pay_tready`` directly, two edges after a stall begins. A last beat
       with more than one output beat is held until it reaches the control stage the cycle after the input register,
       by passing another context's beat that waits there behind a first beat, and one with three or four output
       beats also until the input has been idle for n - 2 of the 6 cycles before it. Still open: the only beat of a
       one-beat response with two output beats, accepted while another beat waits in the middle input register,
       gives 11 under a stall in the two cycles up to its acceptance (D5)
     - ``stalls`` and ``random``; unit runs ``long_tail_stall1``, ``long_tail_stall2``, ``r2_stall2``,
       ``overlap_stall2`` and ``workload_stall2``; ``workload`` for the rate

Review of the C7 change
-----------------------

The fix for C7 changed the segmenter's input (the two-edge ready crossing, the short path past the middle input
register, passing, and the hold ahead of a last beat), so the changed plan was reviewed again in the same way. Each
finding became a unit run. The fixes of D2 and D4 to D9 came with the redesign of the segmenter's input reviewed in
the next section, and every run below now passes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - A hold cycle after a beat with extra output beats was counted as an idle slot ahead of a last beat, which
       could give 11 or 12 under a stall in the two cycles up to its acceptance
     - None needed: the port holds longer than the review assumed, and the three cases give 10
     - unit runs ``held_slot_chain_stall2``, ``held_slots_idle_stall2``, ``gaps_in_chain_stall2`` (pass)
   * - D2
     - high
     - One response at a time, with no interleave: each last beat follows its own beat in the middle register and is
       held a cycle, and the next first beat leaves an empty output slot. Segment rate 0.9928
     - The transmit word is read in the first beat's port cycle, so that first beats never wait (rate 1.0000)
     - unit run ``serial``; bench ``serial``
   * - D3
     - high
     - Beats 2 to 5 of a new response are accepted before their counts exist
     - None needed: the port closes for three cycles after a short first beat; the cases give 8 and 10
     - unit runs ``short_two_beat_stall2``, ``early_split_stall2`` (pass)
   * - D4
     - high
     - A response started on a connection whose released fenced operations still occupy its transmit bank waits for
       its transmit word: CRC beat 65 cycles after a one-beat response, and the port closed for 60 cycles
     - The context is returned on ``pay_done_valid`` only after the end, head check and releases of its connection
       have left the transmit state (CRC latency 7)
     - unit run ``late_word_fence``; bench ``fence_start``
   * - D5
     - high
     - A one-beat response with two output beats, accepted while any beat waits in the middle register, gives 11
       under a stall in the two cycles up to its acceptance
     - With D2: no first beat waits, and the ready crossing takes one edge (CRC latency 7)
     - unit run ``one_beat_chain_stall2``
   * - D6
     - medium
     - The padding of a short response is not paced: a last beat of another context waits 128 cycles behind it, and a
       sink stall during the padding overflows the segment queue (272 of 304 beats arrive)
     - The port closes for a cut response, and its padding beats start only while the segment queue has room
       (every beat arrives, other contexts' CRC latency 7)
     - unit runs ``padding``, ``padding_stall_burst``; bench ``padding``
   * - D7
     - medium
     - A held-back last beat with three or four output beats, or an unknown count, throttles every context: segment
       rate 0.69 to 0.84 while it is held back
     - The port no longer holds ahead of last beats, and the counts are taken again when a segment's sizes arrive
       (rate 1.0000 while the beat is held back)
     - unit runs ``held_last_unknown``, ``held_last_three``
   * - D8
     - low
     - The look-ahead is one count short when beats wait, so a one-beat tail reads as unknown and is held a cycle:
       segment rate 0.9928
     - With D2 and D7: no beat waits and no hold precedes a last beat (rate 1.0000)
     - unit run ``serial_single_tail``
   * - D9
     - low
     - ``pay_tready`` stays 1 for up to 4 edges and ``hdr_ready`` for 3 after ``rst_n`` falls, and a last beat and a
       header taken there are lost
     - Both ready registers are cleared asynchronously by ``rst_n`` (no transfer taken in reset)
     - unit run ``reset_ready``; bench ``reset_offered`` and ``resets``

The same work found one more miss with no review finding: three contexts interleaved at MSS 128 gave a segment rate
of 0.9741, because the port reserved three output beats for beats that make one or two (unit run
``mss128_contexts``, fixed with the redesign below).

Review of the segmenter input redesign
--------------------------------------

The redesign that reads the transmit word in a first beat's port cycle, moves the CRC fold west of the field, takes
``seg_tready`` straight into the ``pay_tready`` register and clears both ready registers from ``rst_n`` was reviewed in
the same way, from the requirements, the interface and the changed plan. Each row gives the change to the plan or the
interface, or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A stall two edges before a last beat with four output beats, after a beat that held the port for one edge,
       reopens the port before the queue level shows the stall: the last beat is accepted behind a backlog of one
       beat, and with a second stall at its acceptance its CRC beat leaves at 11
     - The west flop set by the stall keeps the port closed at the first, second and third edges after it, and reads
       the queue level only once that was sampled after the stall
     - unit run ``stall_gap_stall2``
   * - E2
     - medium
     - Short responses are counted as unsized, so one-beat and two-beat responses leave the segment port idle in half
       or more of the cycles
     - A response of at most 104 bytes is one segment, so its beats are counted from the descriptor at the first
       beat, with room for one marker. The interface states the cycle that the unused room costs
     - unit run ``short_responses``
   * - E3
     - medium
     - A transmit-state update of another connection in the same bank in every first beat's port cycle costs a cycle
       a response: segment rate 0.9925 for 4,096-byte responses
     - None in the design: keeping the bank free for starts while the port is open would starve the other writers.
       The interface states the rate without such updates
     - engine unit run ``start_collision``
   * - E4
     - medium
     - A ``rst_n`` pulse shorter than a cycle clears the ready registers but is never captured by the synchronizer, so
       the core is not reset, and a release in the registers' recovery window can leave ``pay_tready`` metastable
     - The interface asks for ``rst_n`` low for at least three cycles of ``clk``
     - engine unit run ``reset_short`` (three cycles)
   * - E5
     - low
     - The sizing results were timed against an undefined header window, and one reading gives the first segment's
       MPA length a cycle late
     - The plan gives the sizing results in the pipeline's own edges (3, 4 and 5 for a first beat)
     - every segmenter and bench run, which check each segment's MPA length, CRC and length
   * - E6
     - low
     - With the 1.2 ns allowed for ``rst_n`` into the synchronizer, an output valid can still be 1 after the third
       edge of a reset
     - The interface gives the fourth edge after the fall of ``rst_n``
     - none: a zero-delay simulation cannot place the path's delay
   * - E7
     - low
     - The ready's fall takes up to 1.2 ns to reach the pin, and the DMA samples it through its own 540 ps budget, so
       the DMA can count a beat that the engine did not take
     - The interface gives the window (1.74 ns on ``pay_*``, 1.8 ns on ``hdr_*``) and states that such a beat is lost
       with the traffic that the reset cuts
     - none: the window lies in the pins' analog timing
   * - E8
     - low
     - The port-to-SRAM budget left out the 30 ps lead of the SRAM clocks, and the crossings' wires were given as
       buffered over the field, which has no rows
     - The plan subtracts the lead (548.7 ps) and gives the wires' length at the freeze (132 um, 96.9 um of it
       unbuffered)
     - timing of the placed design

With the redesign in the RTL, the runs of D2 and D4 to D9 pass and have left the list of misses, as have the runs of
the findings above. The miss without a finding, ``mss128_contexts`` (0.9741), passes at 1.0000 since the look-ahead
count waits a cycle for the sizes of a segment opened by the counted beat.

Review of the release 1.2 clock gates
-------------------------------------

The clock gates that release 1.2 puts on storage written one entry at a time (the plan, section Clocks) were
reviewed before the RTL was written, from the requirements, the interface and the changed plan. The review read no
RTL and ran no simulation. Each row gives the change to the plan, or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - With a write-back store entry's valid bit behind its gate, an entry written to the macro never frees: three
       configuration writes fill bank 2's store, and a first beat for a fourth connection in that bank is requested
       again forever. With the drain in the enable but no reset term, a store word written just before ``rst_n``
       survives the reset and the sweep.
     - Only data fields without a reset (address and word) go behind the gates. The valid bits stay on the free
       clock, so the drain and the reset clear them as before.
     - ``ordering``, ``resets``; the transmit-state unit bench
   * - G2
     - medium
     - The plan's "word sequence" was undefined. Read as the running sequence, the per-segment advance is lost. Read
       as a load on every start response, a first beat on a busy tid overwrites the live response's word.
     - The plan names ``word_seq`` and ``word_cen`` (send sequence of the first byte and CRC enable, loaded from the
       start response) and gives each gate the entry's release 1.1 write condition, which the busy-tid check already
       governs
     - ``workload``, ``contexts``, ``violations``
   * - G3
     - low
     - If the queue's enables read ``seg_tready``, the pin's tight budget would also have to reach 13 gates.
     - The plan states that every beat reaching the queue is written at the write pointer, so the enables read only
       the fold stage's valid and the pointer, and ``seg_tready`` moves only the pointers
     - ``stalls``; clock-gating setup in func at SS
   * - G4
     - low
     - Scan cannot see a stuck enable of a new gate, because ``test_mode`` holds every gate open in capture.
     - None. Every gate's test enable is on ``test_mode`` by the block's clocking rules, and the specification sets no
       stuck-at coverage. The plan states the escape.
     - none: listed as a test escape

Spare cells and the metal-only change
-------------------------------------

The plan's sections on spare cells and on the metal-only change of release 1.3.1 were read against the requirements
and the interface specification by a reviewer who had only those and the plan, before any patch or ECO script was
written. Rows S1 to S5 are the findings of the architecture's own reading, and E1 to E5 those of this review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A spare flop with a tied clock is an unclocked register, which the flow's constraint check at placement and
       after the tree fails on. Kept by ``dont_touch`` it stops the tree builder, and used later it adds a tree sink
       that is outside the chains.
     - The groups hold no flop. The change needs none, and a later change that needs a register uses base layers.
     - the flow's constraint check at placement and after the tree; the floorplan check's chain balance (16 chains
       of 1,408 to 1,409 cells)
   * - S2
     - medium
     - The header ingest's unit bench draws random scales and shifts by the raw value, the model keeps the old rules,
       and IDCODE keeps version 1, so the two releases look alike through JTAG.
     - The patch in ``eco/`` covers the unit benches, the model and its tests, the scoreboard, and IDCODE
       0x20E70001, and the SVF procedures are made again from the patched package.
     - the patched unit benches; the new directed bench on the patched RTL and on the final netlist; the BIST replay
       on the final netlist
   * - S3
     - high
     - The patch's routes on M2 to M7 make the router move neighbours and clock trunks, and a frozen table that names
       no layers compares cells, not wires.
     - Only the changed nets are routed, every other net keeps its wires, and the frozen table holds every layer that
       the change does not use. The touched layers come from a shape comparison of the two layouts.
     - the ECO's wire comparison; the ECO sign-off's frozen check with its held layers
   * - S4
     - medium
     - A cap on the configuration data register also changes bits 11:8 of a transmit-state write, and a cap on the
       bank's write data comes after the forward taps.
     - The cap is on the compute stage's leg that carries a written receive word.
     - the new directed bench (scale 15, headers 1, 2 and 3 cycles later, read-back within three cycles, a
       transmit-state write with bits 11:8 at 0xF)
   * - S5
     - high
     - No released base is committed, so the ECO would be compared only with its own rebuild.
     - Release 1.3 commits the checksum of its final DEF, and the ECO stage compares the rebuilt one with it before it
       patches.
     - the ECO stage's own comparison (seen to fail on a wrong checksum); the ECO sign-off's ``rebuilt`` check
   * - E1
     - high
     - A repair that swaps one base cell in place adds, removes and moves no cell, and a touched-layer list taken only
       from the comparison would then free a base layer.
     - The frozen table holds the base layers and placement, and the ECO's goals allow no resized cell either. The
       held metal layers are written into the table, not taken from each run.
     - the ECO sign-off's frozen check, seen to fail on a copy with one base cell resized
   * - E2
     - medium
     - The interface specification says that a receive-state write replaces the word, so a model written from it
       expects a scale of 15 to read back as 15.
     - The patched specification states that a scale above 14 is stored as 14, that every later record and read
       sees 14, and that the field holds 0 to 14, and gives the new ID and IDCODE values.
     - the patched model's tests; the new directed bench
   * - E3
     - medium
     - A cap on the bank's write data passes equivalence with a wrong RTL and no existing run writes scale 15 before
       headers of the same connection.
     - New directed tests of the cases named in S4, plus a SCRATCH write of 0x0000_0F00 and a write of scale 7.
     - the new directed bench, seen to fail on release 1.3's RTL
   * - E4
     - low
     - With XOR inputs tied low, a group's tie-low net has 18 loads against the plan's 16.
     - XOR and XNOR inputs are tied high, giving 16 and 16, and a freed base input goes to the tie net of the group
       whose spare the change used.
     - the spare report, which fails on a tie net over 16 loads
   * - E5
     - low
     - After the change the spare report would fail on the used spares, and two cells of one kind had one name.
     - Spares are named after their cell, and the report reads the change's list of used spares.
     - the spare report on the ECO's layout

Hand-off constraints and the two engines' test chain
----------------------------------------------------

The plan's section on release 1.3.2 was read against the requirements with the integration notes, the constraints,
the TAP and BIST specification, the clock gate wrapper, the view read-back and the hand-off scripts. Rows T1 to T5
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - Case values put on the loads of ``test_mode`` one pin at a time must follow the inversions of its buffer tree.
       One inverted select times the macro leg of its wrapper and not the bypass leg that capture uses, while every
       register keeps its clock. A free test enable also adds paths from the ``test_mode`` port that no mode timed.
     - The hand-off capture and shift files give ``test_mode`` no case value and a false path from its port, because
       it is set before the first shift and held through the test. Both multiplexer legs are then timed, and every
       gated register keeps its clock. The sign-off's own constraints stay as they are.
     - ``make sta-icg-case`` (the timer's behaviour on one gate and one flop); the read-back's sdc section, seen to
       fail on release 1.3.1's capture file, on ``test_mode`` cased at 0 and on one select cased inverted; the scan
       simulation's assertion on ``test_mode``, seen to fail on a bench that changes it
   * - T2
     - high
     - The protocol gives one ``clk`` pulse after shift, with ``scan_en`` changing 1 ns after the last shift edge, so
       a tester either launches from the last shift edge with ``scan_en`` untimed or applies no at-speed launch.
     - Capture is launch-off-capture. ``scan_en`` falls in a slow cycle, two ``clk`` pulses 1.2047 ns apart launch
       and capture, and ``scan_en`` rises again in a slow cycle.
     - the protocol view and the scan simulation with two capture pulses and the X check after the second, seen to
       fail with one pulse and with an unknown captured; the read-back's timing of ``scan_en`` at 10 ns
   * - T3
     - high
     - BIST status holds until the next start or a core reset. A chain procedure for one engine whose control scan
       puts the other engine's BYPASS bit at the wrong end loses the start bit and reads the last run's pass.
     - Each chain procedure scans the control register again and compares its start and select bits for the target
       engine, and 0 from the other engine's BYPASS bit, before it reads status. The chain simulation resets the core
       between procedures.
     - ``make chain-sim``, clean and with a fault in each engine, each named for its own engine alone; ``make
       chain-sim-damaged``, whose procedures with the BYPASS bit at the wrong end fail at the read-back
   * - T4
     - medium
     - Worst slack and an endpoint count match even when one wrapper is timed on the wrong leg, because the worst
       path is elsewhere.
     - The read-back compares the modes endpoint by endpoint, checks that both legs of every test-mode multiplexer
       are timed, and compares each mode's worst setup and hold at SS and FF with the sign-off's within a tolerance
       measured once and stated with its cause.
     - the read-back's sdc section, seen to fail on release 1.3.1's capture file (25,737 of func's register
       endpoints untimed) and, through its check of both legs, on a copy with one select cased inverted; release
       2.0's gaps traced to their cause by ``make trace-view-gaps`` (run record views_gap_01)
   * - T5
     - medium
     - The committed checksum was release 1.3's base, not release 1.3.1's final layout, and the GDS was written with
       timestamps, so two merges of one layout differed.
     - The checksums of release 1.3.1's final DEF, from a build of its commit, and of its GDS written without
       timestamps are committed, and the change's final checks compare a rebuild with them.
     - ``make eco-layout-compare`` in the change's final checks, seen to fail on a copy with one spare moved
       (``eco-layout-compare-case``); a layout XOR against the build of d260b09

The 900 MHz speed grade
-----------------------

The plan's section on the speed grade, first written for 1.0 GHz, was read against the requirements with both
limits files, the sign-off and release records of releases 1.3 and 1.3.2, the header ingest, payload input and
receive SRAM RTL, the constraints and the locked testbench. The grade then moved to 900 MHz with the cycle at every
port held, for U1 and U3. Rows U1 to U5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - Four payload paths close in the cycle in which a beat is offered, and registering any of them moves a port
       cycle: a registered first-beat read delays every response, and a registered ``seg_tready`` lets a last beat
       of four output beats with a stall reach 11 cycles.
     - The grade is 900 MHz. Each of the four stays in its cycle and is met by its logic (the port start's read
       select chosen last at each macro pin, the look-ahead's counts formed a cycle early, the late port inputs
       brought into ``pay_tready`` last), then by cell choice and placement repair.
     - The first placement at 1.1111 ns with the four paths reported by name (run record grade 01), and the same
       report at every later stage (``flow/report_paths.tcl``); the sign-off's slack check
   * - U2
     - high
     - The CRC path's derived worst case already uses all 10 cycles, and the ACK path has one cycle in hand, not two.
       No bench run reaches either worst case, so a stage added on a bench count would pass at 10 and fail at 11.
     - No stage is added or moved at any port, and the latencies stay those that the interface specification
       derives.
     - The locked testbench and the unit benches unchanged; the directed latency bench, which reaches the CRC beat
       of a last beat of four output beats with a stall at its acceptance edge (10 cycles) and an ACK with one
       descriptor ahead (6 cycles), and is seen to fail with its figures one cycle high (``make directed``,
       ``make directed-damaged``, and an extra bench of the sign-off)
   * - U3
     - high
     - The locked testbench checks each port's cycle edge by edge, so a retimed or deeper pipeline cannot pass it.
     - Time is won inside the stages. Registers added by the grade hold values formed a cycle ahead from registered
       state and never delay a result.
     - The sign-off's bench check on the locked testbench
   * - U4
     - medium
     - Input registers already sit beside their pins and still miss hold at FF by about 16 ps, since the derates take
       about 20 ps and a port path gets no common-path credit, so the plan's claim that they remove the input hold
       cells is false.
     - Every input path is budgeted at SS with its delay cell. The ECO stage steps each delay cell down to the
       smallest that keeps 10 ps of hold in every scene.
     - The hold report of the final layout (``flow/hold_report.tcl``) and the delay cells by cause
       (``scripts/count_buffers.py``), with the delay cells on each named port path (run record grade 05)
   * - U5
     - medium
     - The outline of 42,034 um2 was derived at 54% from 12,261.1 um2 of synthesized cells, so any growth starts the
       layout above 54%.
     - The grade's synthesized cell area stays at or below 12,261.1 um2, what faster logic adds being recovered by
       clock gates on the segment queue's head and the header ingest's side queue. The outline does not move.
     - The first synthesis at 1.1111 ns (12,382.1 um2, run record grade 01) and the frozen RTL's (run record
       grade 05); the pin and outline check against release 1.3's table (``make check-pins``)
