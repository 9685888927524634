Hold cells 02: registers behind input ports
============================================

Release 1.1 placed 1,304 hold cells, and the run record Hold cells and buffers (section Open) left the port and
input-register cells unworked. This run finds their cause in the paths and mends it in the clock tree stage. Every
figure is from ``make synth place cts`` at 4 threads on c17ae6a (synthesis at effort high), counted at the tree stage
with ``python3 scripts/count_buffers.py --stage tree=build/flow/4_cts.def``. On that RTL it halved the tree stage's
hold cells. On the fourth freeze it cost setup, and it is not in release 1.2 (last section).

Cause
-----

Before hold repair, 532 data inputs missed the 5 ps margin at FF in ``func``. All but three start at an input port:
``pay_tdata`` (256) and ``pay_tuser`` (128) into ``u_seg.u_input.in_data`` and ``in_user``, ``hdr_data`` into
``u_hdr.in_data_q`` (about 125), and 13 ``scan_in`` chain heads. The cells that the count files under functional
registers on ``in_data`` and ``in_user`` are on the same port paths, placed after the ``AO32`` hold multiplexer. Two
paths at FF show it::

   pay_tdata[189] -> u_seg.u_input.in_data[189]/D
     launch  188.5 ps  reference register u_seg.u_realign.resid[491], early
     data     23.9 ps  input buffer and AO32
     capture 217.3 ps  7 levels down (clkbuf_leaf_30_clk), late
     hold time 7.9 ps, uncertainty 8.0 ps, slack -20.6 ps
   hdr_data[42] -> u_hdr.in_data_q[42]/D
     launch 188.5 ps, data 13.4 ps, capture 227.3 ps (clkbuf_leaf_120_clk), slack -41.4 ps

The least input delay of 0 counts from a register near the mean arrival (203 ps at FF), but that register is timed
early and the capturing one late. The derates take about 20 ps of the 200 ps latency at FF, and no reconvergence
credit comes back on a port path. The west-edge registers also hang 7 levels down, 15 to 25 ps after the mean. A
register clocked at the mean would still miss by about 16 ps on ``hdr_data``.

The paths out of these registers bound how far they can lead. At FF, ``in_data`` reaches ``load_data`` with at least
+37.8 ps of hold slack (median +47.8 ps), ``in_user`` reaches ``load_desc`` with +36.5 ps, and ``in_data_q`` reaches
``rd_data_q`` with +25.8 ps. A lead of about 25 ps at FF suits the payload registers, and the header registers
have no lead that clears both sides.

Fix
---

Once the SRAM clocks hang on the tree, the tree stage reads ``func`` again with the port budgets from the built tree,
takes the registers that miss hold from an input port, and groups them by leaf. Each group gets a buffer of its own.
The buffer climbs from the leaf's input net until the group leads the mean by ``port_register_lead`` (40 ps at SS,
about the 45 ps that the header registers miss by at FF). At each level it is tried in the three tree buffer sizes,
both in the middle of the group and beside the driver of the net that feeds it. The try that leaves the least hold
shortfall in the block is kept, and the group stays on its leaf if no try beats that. A second pass does the same for
registers that then miss hold from the moved ones. A try is refused where setup at the group would fall below the
setup margin and below its value on the leaf. The scan chains are then ordered along the changed tree, as before.

The shortfall is summed against ``port_hold_margin`` (15 ps) rather than the 5 ps margin. The setup repair that
follows takes the long scan wires of the new chain order off the registers' ``QN`` pins, which speeds the paths out
of them. Weighed at 5 ps, moves that left ``load_data`` with 5 to 15 ps were taken and then drew 105 cells there.

The run moved 541 registers onto 53 buffers (44 groups behind ports, 9 behind those), and the shortfall before
repair fell from 18,128 ps to 6,695 ps. The stage log shows the choice per group::

   flow: 541 registers behind ports on 53 buffers of their own, hold shortfall in the block 18128 ps at 588 inputs
   before and 6695 ps at 751 after

Results
-------

================= =========== ============
Hold cells, tree  c17ae6a     This flow
================= =========== ============
SRAM input pins   0           1
scan inputs       9           13
functional regs   395         180
ports             267         135
logic             6           16
total             677         345
placed cells      99,433      99,530
================= =========== ============

======== ================ ================ ================ ================
Mode     Setup at SS      Hold at FF       Setup at FF      Hold at SS
======== ================ ================ ================ ================
func     +12.5 / +25.7    +6.2 / +6.5      +220.5 / +229.3  +36.8 / +21.1
capture  +12.5 / +25.7    +6.2 / +6.5      +220.5 / +229.3  +36.8 / +21.1
mbist    +13.7 / +26.8    +6.2 / +6.5      +223.3 / +231.5  +36.8 / +21.4
shift    +2,012.7 /       +6.2 / +6.5      +2,234.9 /       +36.8 / +21.4
         +2,012.3                          +2,235.4
======== ================ ================ ================ ================

Each cell gives c17ae6a first and this flow second, in ps after repair at the tree stage. The worst setup path of
both runs runs from ``pay_tuser`` into a transmit bank's address, which no move touches. Setup into the macros is
+25.7 ps against +12.5 ps, and out of them +52.1 ps against +34.6 ps.

The tree builder gave the same tree in both runs (latency 329.6 to 357.6 ps at SS, skew 28.0 ps). The flow's
``report_clock_skew`` for ``clk`` moved from 274.3 to 283.4 ps for setup and from 179.1 to 186.3 ps for hold. Both
figures are set by the clock gate ``u_seg.u_control.u_table.g_entry[7]``, not by the moved registers.

Of the 345 cells, 112 stay on ``hdr_data`` into ``in_data_q``, one per input, because their paths to ``rd_data_q``
and ``rd_seq_end_q`` leave no room for the full lead. The payload pipeline keeps 54 cells at ``load_data``, 25 at
``load_desc``, 26 at ``in_user`` and 10 at ``in_data``.

Tries
-----

==================================================== =========== ============ ===========
Try                                                  Hold cells  Setup at SS  Hold at FF
==================================================== =========== ============ ===========
c17ae6a                                              677         +12.5        +6.2
lead 35 ps, level nearest the aim, buffer in middle  638         +15.2        +8.2
fewest misses at the group and behind it             602         +20.8        +6.3
fewest misses in the block, two spots                555         +10.8        +7.7
least shortfall at 5 ps                              476         +7.7         +5.9
same, with the pipeline pass                         502         +21.5        +6.3
least shortfall at 15 ps                             439         +22.5        +7.9
least shortfall at 10 ps, three sizes                471         +6.7         +6.6
least shortfall at 15 ps, three sizes (kept)         345         +25.7        +6.5
==================================================== =========== ============ ===========

A fixed lead moved the groups onto far nets with long stubs. That delayed the branches beside them (the
``clkbuf_5_0__f_clk`` stage went from 36.3 to 50.9 ps at FF), and their unmoved registers then missed by more. Counting
only the group's own misses could not see this, and it kept the header groups on their leaves, because a move there
trades one miss at the port for one behind it. The shortfall weighs the header cells, which need two delay cells
each at -41 ps. Setup at SS varies by up to 19 ps between tries with the reference register that the port budgets
pick. In the kept run and in c17ae6a the worst setup path starts at ``pay_tuser`` and touches no moved register.

Not checked
-----------

The routed stage (``make route``) was not run in the time given, so hold cells and slack after global and detailed
routing are not known, and nor are the sign-off's figures. A try at 25 ps was stopped by the machine's memory while
three tree stages ran side by side, and was not repeated. The tree stage took about 3.5 min at 4 threads, as
before, and each tree stage of this size needs up to 15 GB. Hold at SS fell from +36.8 to +21.1 ps, which stays far over the margin. The worst clock
slew at the 541 moved registers is 144.2 ps against 159.0 ps over all register clock pins (the timer's largest over
corners, on estimated wires), so the moves add no worse slew, but neither figure was judged against a limit. The equivalence check, the scan simulation and the
floorplan check were not rerun on this layout.

On the fourth freeze
--------------------

The same stage (``0fd7120``) was run on the fourth freeze and its outline (``make cts`` on the placement of
``6368ee0``, 4 threads), against the tree stage of that commit without it:

==================== ============== ==============
Tree stage           Without        With
==================== ============== ==============
hold cells           979            668
ports                352            195
functional regs      584            389
setup at SS, func    +28.3 ps       +0.4 ps
setup at SS, mbist   +28.9 ps       -5.1 ps
hold at FF           +9.6 ps        +6.9 ps
peak memory          --             15.4 GB
==================== ============== ==============

It takes 311 hold cells off the tree stage, but setup after the tree stage's repair falls by 28 ps in func and
34 ps in mbist, below the 24 ps that no mode may go under, and the release's routed margin would not hold. The port
registers now share the tree with 41 more clock gates, and the moves that clear their hold take the lead from the
paths out of them. The stage was not carried through routing on this RTL, and it is reverted for release 1.2 by the
commit after this record. Release 1.2's hold cells are counted by cause in its sign-off record.
