Hand-off 01: views of the signoff_02 layout and their read-back
===============================================================

``make handoff``, ``make check-views``, ``make check-views-damaged`` and ``make bist-sim`` ran on the routed layout of
``runs/signoff_02.rst`` (frozen RTL, commit ``8b56c37`` of the flow). The build folder was a copy of that run's, and
synthesis and the register-file abstract were first rebuilt to the same bytes, so no stage was redone. The views took
35 s, the read-back 5 minutes and the damaged copies 5 minutes, at up to four tool sessions side by side.

Views
-----

=================================== ============= =====================================================
View                                Size          Note
=================================== ============= =====================================================
``toe_engine.gds``                  171.3 MB      merged layout, the 14 SRAMs as empty cells
``toe_engine.lef``                  166 kB        1,064 signal pins, 6 VDD and 5 VSS straps on M9
``toe_engine_slow.lib``             2.84 MB       SS, func constraints without drivers
``toe_engine_fast.lib``             2.89 MB       FF, in a session of its own
``toe_engine_slow.spef``,           92.7 MB each  114,212 nets, the same extraction rules at both corners
``toe_engine_fast.spef``
``toe_engine.v``                    14.4 MB       without taps and fillers
``toe_engine_physical.v``           40.9 MB       with taps, fillers and supplies
four ``toe_engine_MODE.sdc``        477 to 479 kB values resolved, units set
``toe_engine_scan.def``             1.6 MB        16 chains, 22,618 cells and one lockup latch
``toe_engine_scan_chains.txt``      1.8 MB        the stitching's table
``toe_engine_scan_protocol.txt``    2.6 kB
``toe_engine_tap.txt``              2.3 kB
15 SVF procedures and 15 ``.vec``   0.9 kB and    all macros, and each macro alone, 224 TCK vectors each
tables                              4.3 kB each
=================================== ============= =====================================================

The sessions that wrote the timing views reported a worst slack of +29.2 ps setup and +32.1 ps hold at SS, and
+281.8 ps setup and +10.7 ps hold at FF, in func without the input drivers.

Read-back
---------

Every section passed::

   router: 1064 signal pins match the netlist's ports, on their edges, layers and the chip's tracks at both
   instances; VDD straps at x 12.500, 58.124, 62.500, 76.484, 112.500, 162.500; VSS straps at x 37.500, 43.764,
   80.484, 87.500, 137.500
   KLayout: GDS top toe_engine 172.044 x 258.120 um equals the LEF outline; empty cells fakeram_256x128
   fakeram_256x64 fakeregfile_128x64; 1075 LEF pin shapes each covered and labelled in the GDS
   sta: capture constraints read alone against the netlist, clocks and case analysis as the mode wants; check_setup
   lists 3 ports and endpoints that a bounded path covers, and 7151 endpoints that static timing leaves unclocked
   behind clock gates whose test enable is 1
   sta: slow SPEF (114212 nets) read against the netlist; every driver with a load annotated, 165 drivers without
   loads and without wires
   Liberty slow: 2110 port checks, view minus flat slack: setup -48.6 (tms) to -0.3 ps (tdo); hold -53.6 (tms) to
   +0.1 ps (pay_done_tid[3])
   Liberty fast: 2110 port checks, view minus flat slack: setup -24.9 (pay_tuser[119]) to -0.2 ps (tdo_en); hold
   -28.1 (tms) to +0.1 ps (seg_tdata[235])
   scan: 16 chains, 22618 cells; scan DEF, chain table and protocol agree
   TAP: 15 SVF procedures play, each vector table is its SVF's replay
   check_views: PASS, 8 sections in 314 s

The chip DEF of the router's read places the second instance 302.40 um above the first. An earlier draft of the
integration notes put it 299.97 um above, on the rows alone, and the same check then found 1,022 pins off the chip's
M4 and M6 tracks, so the notes now give the 1.728 x 8.64 um grid on which rows and tracks repeat.

The only messages were 30 warnings of the kit's SIMPLE Liberty files about timing groups on output pins, which the
check lists as known. The 165 drivers without parasitics are full-adder outputs that drive nothing.

The first comparison of the Liberty views used the block's derates and uncertainty on the flat side, and the views
then read up to 75 ps higher than the flat design. Without them on either side the views read lower everywhere, so
the views carry neither, and the integration notes ask for the chip's own. Their pessimism, up to 54 ps at SS, is
largest on the TAP inputs and on inputs that fan out widely.

That conclusion was wrong for the derate. The views' input arcs do hold the block's derate, and the first
comparison read high because it applied the derates and the uncertainty to the flat side alone. The check now
applies the derates on both sides and takes the worst path group of each port (release record, section Read-back).

Each damaged copy failed in its own section:

======================= ==========================================================================================
Damage                  Failure
======================= ==========================================================================================
LEF pin renamed         port hdr_valid has no pin; pin hdr_valid_unused is no port of the netlist
SDC port renamed        Warning 366: toe_engine_func.sdc line 18, port 'ack_ready_unused' not found
SPEF net dropped        u_seg.u_fold.head_bits[315]$_DFFE_PP_/QN drives 2 loads without parasitics
Liberty 100 ps fast     slow ack_valid: view 777.83 ps, flat 678.47 ps setup slack; 400.52 against 500.73 hold
scan cells swapped      chain_0 differs between the scan DEF and the chain table
SVF status changed      toe_engine_bist_all.vec is not the replay of toe_engine_bist_all.svf
======================= ==========================================================================================

BIST replay
-----------

``make bist-sim`` on the final netlist played the hand-off's vector tables, with data bit 5 of macro 10 (transmit
state bank 2) stuck at 1 in the faulty runs:

================ ================================ ========= ======= ======== ======
Run              Procedure                        Expected  Named   Status   Result
================ ================================ ========= ======= ======== ======
all_clean        all macros                       none      none    0003     pass
all_fault        all macros                       10        10      1001     pass
macro_10_fault   macro 10 alone                   10        10      1001     pass
macro_3_fault    macro 3 alone                    none      none    0003     pass
================ ================================ ========= ======= ======== ======

With macro 10's fail flag tied low in a copy of the netlist, both faulty runs named no macro and the check failed,
as it must.

Not checked
-----------

The read-back does not judge DRC or LVS of the GDS, the physical netlist beyond its presence, the Liberty limits, the
SDC values against the project's constraints, or capture and shift timing in OpenSTA, which leaves the registers
behind test-enabled clock gates unclocked. ``make final-checks`` on the same final netlist, with the new BIST bench,
passed all five steps in 2 minutes, and each damaged input failed.
