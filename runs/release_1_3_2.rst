Release 1.3.2
=============

Release 1.3.2 is commit ``f5ac3e5``. It changes the hand-off views, the test procedures and their checks of
release 1.3.1 (``d260b09``), and nothing in the layout: the final DEF and GDS, both netlists, the LEF, the Liberty
views and the SPEF are release 1.3.1's. It fixes three faults that a chip team would meet in release 1.3.1's
hand-off (the plan, section Hand-off for the chip; review rows T1 to T5 in the design review).

``make signoff`` on a clean clone of ``f5ac3e5`` rebuilt release 1.3 from synthesis to GDS, found its final
DEF equal to the committed checksum, applied the change of release 1.3.1, and ran the change's sign-off
(``signoff/toe_engine_eco.toml``, unchanged) with ``--record``, then the project's own checks on the change's final
netlist and layout, in 102 minutes in all. ``make eco-handoff-checks`` then wrote and read back the views.

Verdict
-------

The sign-off command gave::

   SIGNOFF PASS toe_engine-eco: 31 passed; not applicable: antenna, levels, record

The frozen check passed all 17 of its items against the rebuilt base, the goals measured no cell added, removed,
resized or moved, and the two faults of the configuration each made the frozen check fail. The ``rebuilt`` check
found release 1.3's DEF checksum equal to the committed one. ``--record`` wrote the same 25 figures as release 1.3.1
into ``signoff.csv``, which therefore did not change, so the record check had nothing new to compare. Every figure
of the sign-off equals release 1.3.1's:

============================================ ======================== =================
Figure                                       Releases 1.3.1 and 1.3.2 Limit
============================================ ======================== =================
Cells placed, spares included                91,037                   --
Cells added, removed, resized, moved         0, 0, 0, 0               0 each
Nets routed again against release 1.3        24                       --
Setup at SS, func, capture, mbist            +33.1 ps each            24 ps kept
Setup at SS, shift                           +2,119.0 ps              0
Hold at FF, every mode                       +12.0 ps                 0
Wire length                                  923.2 mm                 --
Power on the workload, leakage               81.3 mW, 1.86 mW         --
Static IR drop, worst rail                   1.32%                    2.4%
Mutants caught, all and control              26 of 30, 20 of 20       85%, 70%
Lines and branches covered                   99.2%, 96.0%             90%
============================================ ======================== =================

The ``--record`` run rewrote ``runs/signoff.csv``, a tracked file, so the final checks that followed copied and
patched the tree again and redid the change's synthesis and metal stage. They gave the same final DEF and GDS, which
the layout comparison below checked.

The layout is release 1.3.1's
------------------------------

The checksums of release 1.3.1's final DEF and of the GDS that the merge writes from it are committed in
``eco/release_1_3_1_final.sha256``. Both come from the build of ``d260b09`` that signed release 1.3.1 off. The GDS
of that build was written with the writer's timestamps, so the merge now writes without them, and the GDS merged
again from that build's DEF was compared with that build's GDS by a layout XOR over all 46 layers (no difference)
before its checksum was taken. ``make eco-layout-compare`` in the change's final checks gave::

   final.def: OK
   final.gds: OK

The same script, ``scripts/gds_xor.py``, then compared this build's final GDS with the GDS of the ``d260b09`` build
(``make eco-layout-compare RELEASED_GDS=...`` does it where that build is at hand; here it was run by hand after
the final checks)::

   gds_xor: PASS 46 layers equal (152 s)

On a copy of the final DEF with one unused spare moved by one site, and the GDS merged from it, both checksums failed
(``eco-layout-compare-case``), and in a run of the same case with ``RELEASED_GDS`` on an earlier build of this
release the XOR found 16 layers differing. That earlier build, from a clean clone of an earlier commit of this
release, gave the same two checksums.

Constraints that OpenSTA times in full
--------------------------------------

``make sta-icg-case`` reproduces the timer's behaviour on one ``ICGx1_ASAP7_75t_R`` and one flop at SS. OpenSTA
3.1.0 finds one setup and one hold path to the flop's D with the gate's SE held at 0 or left free, and no path with
SE held at 1 by case analysis. The same run with the expectation inverted fails, as it must.

The hand-off capture and shift files are written from ``constraints/handoff_capture.sdc`` and
``constraints/handoff_shift.sdc``: ``scan_en`` cased (0 and 1), ``test_mode`` free with a false path from its port.
The sign-off's own constraints are unchanged. Writing them showed a second fault of release 1.3.1's hand-off: each
mode's constraints were read on top of the previous mode's, so its shift file also carried func's crossing and reset
exceptions and mbist's case on the BIST enable register, which held BIST on in shift. Each mode is now read into a
mode of its own. The func and mbist files, the timing views, both netlists, the LEF and the SPEF written from this
release's layout are byte-equal to release 1.3.1's.

The read-back timed each mode's file alone in OpenSTA with the netlist and that corner's SPEF::

   netlist: test_mode selects 1140 multiplexers (2723 data inputs) and 87 clock gate test enables, and reaches 0
   other inputs (none); 22539 scan flops

============= ======= ================= ======================== ========================
Mode          Corner  Register          Worst setup, ps          Worst hold, ps
                      endpoints timed   (OpenSTA, sign-off)      (OpenSTA, sign-off)
============= ======= ================= ======================== ========================
func          SS      46,890            +26.55, +33.07           +38.27, +38.05
capture       SS      46,890            +26.55, +33.07           +38.27, +38.05
mbist         SS      46,889            +26.55, +33.07           +38.27, +38.05
shift         SS      46,890            +2,114.88, +2,119.01     +35.86, +34.84
func          FF      46,890            +264.18, +265.24         +12.76, +12.03
capture       FF      46,890            +264.18, +265.24         +12.76, +12.03
mbist         FF      46,889            +264.18, +265.24         +12.76, +12.03
shift         FF      46,890            +2,314.46, +2,315.66     +12.76, +12.03
============= ======= ================= ======================== ========================

Every register endpoint that func times is timed in capture. mbist lacks one scan input fed by the held BIST enable,
and shift times 18 hold endpoints that func cuts (reset pins, synchronizers and the junctions between ``clk`` and
``tck`` cells), both named in the check in advance. Both data inputs of every multiplexer carry a timed path in
capture and shift.

The tolerance is 7 ps. The largest gap, 6.52 ps of setup at SS, is mostly parasitics: the same netlist and
constraints give +34.81 ps in OpenSTA with the sign-off's own SPEF against +26.55 ps with the hand-off SPEF, and the
rest (about 1.7 ps) is a later clock arrival in the sign-off at the register that the port budgets count from. The
sign-off's own model of the clock gate changes no worst slack: with it, release 1.3.1's capture file also gives
+26.55 ps. A chip team that reads the hand-off SPEF therefore sees +26.6 ps of setup at SS where the sign-off sees
+33.1 ps.

``scan_en`` settling, with the shift file and its case lifted, at 10 ns, reached all 22,539 scan-enable pins:

======= ================ ==============
Corner  Worst setup, ps  Worst hold, ps
======= ================ ==============
SS      +4,850.50        +112.19
FF      +6,181.47        +44.09
======= ================ ==============

The scan inputs change 1 ns after the falling edge in the protocol, 6 ns after the rising edge, while the shift
constraints give them an input delay of 2.5 ns. A one-off OpenSTA run on this release's shift file at SS found the
worst setup slack from a scan input at +7,220.8 ps, so the protocol's later change costs 3.5 ns of it and leaves
+3.7 ns. Hold from the scan inputs is +63.6 ps with the constraints' minimum of 0, and the protocol changes them later.

Each damaged copy failed the read-back for its own reason:

====================================== ==============================================================================
Damaged copy                           Failure
====================================== ==============================================================================
release 1.3.1's capture file           ``test_mode`` held at 1, no false path, 13,038 unnamed ``check_setup`` items,
                                       2,711 untimed multiplexer inputs, 25,737 of func's register endpoints untimed
``test_mode`` cased at 0               the case value, and 1,181 multiplexer inputs untimed
one select cased inverted              endpoint sets equal, and one multiplexer input untimed (``_091071_/B1``)
====================================== ==============================================================================

Launch-off-capture
------------------

The protocol view now gives capture as four cycles: ``scan_en`` falls at 1 ns of a 10 ns cycle with no pulse, two
``clk`` pulses 1.2047 ns apart launch and capture, and ``scan_en`` rises at 1 ns of another 10 ns cycle with no
pulse. The scan simulation reads these cycles from the protocol view and runs every chain of the final netlist from
an all-X start::

   capture: enable off, launch, capture, enable on from .../toe_engine_scan_protocol.txt
   capture 0: 2 clk pulses
   PROTOCOL 0 errors
   chain length flush  load captured X unload unload X changed at capture
       0   1409    ok    ok          0     ok        0                792
      15   1408    ok    ok          0     ok        0               2609
   PASS scan simulation of 16 chains in 19 s

It asserts that ``test_mode`` does not change from one slow cycle before the first shift to the end of the last
unload, and that each capture has exactly two pulses 1.2047 ns apart, and checks flush, load, no X after the second
pulse, and every unloaded bit known and equal to the captured state. Each damage was caught by its own check:

=========== =================================================================================================
Damage      Caught by
=========== =================================================================================================
swap        after flush: chain 0 cell 1 holds 0, expected 1
bypass      capture: chain 0 cell 52 holds x
unknown-d   capture: chain 0 cell 756 holds x (one flop's D tied to an unknown)
one-pulse   1 clk pulses with scan_en at 0, expected a launch and a capture pulse
test-mode   test_mode changed to 0 at 28356.0000 ns, between the first shift and the last unload
=========== =================================================================================================

The simulation has no delays and no logic model, so the 1.2047 ns spacing is applied and asserted but no path is
timed there, and captured values are compared with the unload, not with expected responses.

Two engines in one JTAG chain
-----------------------------

``make chain-sim`` ran the chain procedures on two instances of the final netlist in one bench, each with its own
SRAM models, with the core reset between procedures, and also the one-engine procedure for all macros padded for
each engine::

   run              procedure        expected  found     status          result
   clean            bist_all         -         -         0:0003 1:0003   as expected
   fault_engine0    bist_all         0:10      0:10      0:1001 1:0003   as expected
   fault_engine0    bist_engine0     0:10      0:10      0:1001          as expected
   fault_engine0    bist_engine1     -         -         1:0003          as expected
   fault_engine1    bist_all         1:3       1:3       0:0003 1:0021   as expected
   fault_engine1    bist_engine0     -         -         0:0003          as expected
   fault_engine1    bist_engine1     1:3       1:3       1:0021          as expected
   PASS chain simulation, 3 runs of 4 chain procedures and the one-engine procedure padded for each engine

Each run played all four chain procedures and both padded ones (18 results, all as expected, about 20 s a run, the
three runs side by side); the table shows the BIST rows.

Engine 0's fault is a stuck data bit in macro 10 (transmit state, bank 2), engine 1's in macro 3 (receive state,
bank 3). Each was named for its own engine alone, and the procedures of the other engine passed. ``make
chain-sim-damaged`` moved the other engine's BYPASS bit to the wrong end of the start scan and played each engine's
procedure after a faulty run of all 28 macros with no core reset. Without the read-back such a procedure reads the
old pass (status 0003). With it, each failed at the read-back, and the one-engine procedure padded at the wrong end
missed engine 0's fault. The one-engine procedures now read their start back too, and the read-back of the views
fails on a copy that does not.

Project checks on the change's netlist
--------------------------------------

``make eco-final-checks`` ran the patched tree's checks on the change's final netlist and layout::

   PASS scan simulation of 16 chains in 19 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 4 runs of the hand-off procedures
   PASS chain simulation, 3 runs of 4 chain procedures and the one-engine procedure padded for each engine
   PASS scale cap bench on final.v in 1.4 s
   spare report: pass
   flow: the rebuilt base DEF has checksum c00c2836..., not the released 0000... of build/eco/checksum_case/wrong.sha256
   damaged-inputs: every check failed on its damaged input
   final.def: OK
   final.gds: OK
   eco-layout-compare-case: the changed DEF and GDS both failed the comparison
   10 passed, 0 failed

The damaged inputs were the five scan damages above, the reset simulation with one register's D on its own QN (both
netlist runs failed), the BIST replay with macro 10's fail flag tied to 0 (the two runs that expect macro 10 failed),
the damaged chain procedures, the floorplan check with a pin on the wrong edge, and the spare report with one more
spare wired. Each must print its own failure line, not only exit non-zero. The BIST replay now plays the
one-engine procedures with their start read-back.

Hand-off views
--------------

``make eco-handoff-checks`` ran on the same build after the final checks, with the patched tree's scripts and the
sign-off's report of this run, and read the views back::

   check_views: PASS, 8 sections in 677 s
   check-views-damaged: every damaged view failed

Against release 1.3.1's views, the Liberty views, SPEF, LEF, both netlists, the func and mbist files, the scan DEF,
the chain table and the TAP description are byte-equal. The GDS differs only in the timestamps that the merge no
longer writes (the XOR above). The capture and shift files, the protocol view and the one-engine BIST procedures
changed as described, and the chain description and its procedures are new. Through the Liberty views each port's
slack reads lower than through the flat netlist with its SPEF by up to 18.9 ps at SS and 9.6 ps at FF (hold on
``tms``), and higher by at most 0.3 ps. Each of the nine damaged copies failed in the section that reads it, with the
reason expected of it.

What was not run
----------------

The sign-off's antenna check (the kit has no antenna rules). The chain bench has ideal links with no board delay,
and both engines on one ``clk`` phase. The start read-back shows that the TAP latched start and select, not that the
core-clock controller started: with ``clk`` stopped the old status would still read as pass, and closing that needs
the RTL. The ``test_mode`` assertion checks the bench's own stimulus; on a tester, holding ``test_mode`` is the test
program's part. Every figure that touches an SRAM rests on the SRAMs' typical-only views and is an estimate.
