Hold cells and buffers
======================

The frozen layout placed 112,200 standard cells, of which 9,776 were hold cells, and synthesis gave 19,268 buffers
and inverters among its 90,300 cells. This record counts both by cause, mends the hold cells at their causes, and
gives the counts and the sign-off's slack before and after. Every run is ``make final`` at 4 threads on the frozen
RTL, and the counts come from ``scripts/count_buffers.py`` on the stage DEFs::

   python3 scripts/count_buffers.py --synth build/synth/toe_engine.v --units \
       --stage tree=build/flow/4_cts.def --stage global_route=build/flow/5_1_global_route.def \
       --stage extracted=build/flow/5_route.def

A hold cell is counted at the first stage whose DEF holds it. Its class is taken from the loads that it reaches
through buffers: SRAM input pins, scan inputs (``SI``), or other register pins. A cell whose path starts at an input
port or ends at an output port counts to the ports, and one that feeds logic counts to logic.

Where the hold cells were
-------------------------

=================== ========== ============ ============= ======== ======================
Class               Tree       Global route Extracted     Total    Inputs with a cell
=================== ========== ============ ============= ======== ======================
SRAM input pins     6          0            0             6        3
scan inputs         4,151      2,086        1,819         8,056    5,708
functional regs     693        98           92            883      419
ports               675        140          3             818
logic               3          8            2             13
total               5,528      2,332        1,916         9,776
=================== ========== ============ ============= ======== ======================

Four fifths of the hold cells sat on scan inputs. The chains were ordered by place, in vertical strips, while the
tree builder clusters the flops in its own way and balances gated branches coarsely. Neighbours in a chain therefore
hung on different leaves, often below different clock gates. On such a shift path the 5% early and late derates act
on every clock buffer that the two flops do not share, and the clock-to-output time of an ``SDFHx1`` (about 42 ps at
FF) no longer covered it. A path of the frozen layout shows it::

   u_seg.u_realign.resid[622] -> resid[110]/SI, shift, FF, sign-off
     launch clock  193.4 ps (ICG g_resid[2], two levels below it)
     capture clock 229.1 ps (ICG g_resid[0], three levels below it)
     clock reconvergence pessimism -18.8 ps, slack +10.9 ps, QN wired straight to SI

The repair also stacked its cells. A ``BUFx2`` gives about 14 ps at FF, so 8,056 cells sat on 5,708 scan inputs and
883 on 419 register inputs.

Fixes
-----

**Chain order.** The clock tree stage now orders each chain again once the tree stands (``flow/scan_order.tcl``).
Each chain keeps its cells, its first and last cell and its lockup latch. Within a run of one clock and edge, cells on
one leaf net stay together, and the leaves follow the tree depth first, the subtree with the latest arrival first at
each branch. A shift path then joins two leaves with a long common clock path, so little derate is left between them,
and it is rarely captured later than it is launched. The stage rewires only the scan inputs and the last cell's path
to ``scan_out``, and writes ``scan_chains.txt`` in the new order. A first order by arrival, in steps of 5 ps and swept
up and down the strip, left 1,686 scan hold cells after global route, because distant leaves still differed by tens
of picoseconds of derate.

**Delay cells.** The platform bars the kit's delay cells with every ``*xp*`` cell. The flow lifts the bar for
``HB1xp67`` to ``HB4xp67`` (RVT) around hold repair at the tree and at global route, and sets it again before setup
repair. ``HB4xp67`` gives 35 to 42 ps at FF for the area of a ``BUFx4``. Each repaired input now takes one cell.

**Clock reconvergence pessimism.** The router's session has it on (``sta::crpr_enabled`` is 1), and the resid path
above read -18.6 ps in the flow against -18.8 ps in the sign-off's report, with slack +12.4 against +10.9 ps. The
repair therefore sees the same pessimism as the sign-off, and nothing was changed.

**SRAM clocks.** Each SRAM clock buffer is hung on the register tree, one level higher at a time from the leaf nearest
the macro, and the level nearest the aim is kept. The tree stage reports the worst slack at the macro pins before and
after repair (``report_sram_bounds``). A lead L moves hold into the macros and setup out of them by +L, and setup
into them and hold out of them by -L.

============================== ================ ===============
Worst slack at the macro pins  Before repair    After repair
============================== ================ ===============
hold into the macros, FF       +1.3 ps          +26.9 ps
hold out of the macros, FF     +183.8 ps        +184.0 ps
setup into the macros, SS      (-218.4 ps)      +53.2 ps
setup out of the macros, SS    +123.8 ps        +44.9 ps
============================== ================ ===============

Before repair, the long scan inputs of the new chain order load the flops' ``QN``, so setup into the macros there is
no bound. Hold at the 5 ps margin needs about 4 ps more lead at the tightest macro, and setup into the macros after
repair leaves room for about 50 ps more, hold out of them for 184 ps. The aim is 35 ps ahead of the registers' mean
arrival (362 ps at SS), near the low end, so that the paths into the macros keep their setup margin. The tree's
levels round it per macro: the macros are clocked 17 to 54 ps ahead of that mean and 40 to 78 ps ahead of the
registers that launch into them (386 ps on average). The taps are those of the former aim of 30 ps. Three SRAM inputs
keep a hold cell. A try that aimed each macro at its own launching registers, and took the first level at least
35 ps ahead, moved two transmit banks onto another branch. That branch also clocks the segmenter's input registers,
whose hold cells rose from 519 to 924, so it was not kept.

Results
-------

================= ========= ========= ========== ========= =============================================
Hold cells        Frozen    Delay     Order by   This flow Note
                            cells     arrival
================= ========= ========= ========== ========= =============================================
SRAM input pins   6         4         4          3         one ``HB1xp67`` each
scan inputs       8,056     3,714     1,686      96        tree only in the delay-cell run
functional regs   883       378       659        715       half at global route, ``u_seg.u_input``
ports             818       275       427        538       registers behind ports, 0 ps input hold
logic             13        2         9          8
total             9,776     4,373     2,785      1,360
tree / GR / ext.  5,528 /   4,373 /   1,120 /    678 /
                  2,332 /   --        1,665 / 0  682 / 0
                  1,916
placed cells      112,200   --        105,359    102,982   taps and fill left out
================= ========= ========= ========== ========= =============================================

The delay-cell column is the tree stage alone, without the new chain order. Repair on the extracted routes now adds
no hold cell, and the ECO stage finds nothing to fix (run record ECO 01). The functional registers that keep hold cells
are mostly the segmenter's input registers (``u_seg.u_input``, 519 of 715), which share the payload ports' branch of
the tree. The ports keep 538 cells: an input's least delay of 0 counts from the mean clock arrival, so each register
behind an input port that is clocked after the mean needs a cell.

Shift wires grow from 58 to 116 mm by the Manhattan estimate, because the order follows the tree across each strip.
The routed wire grows from 909.5 to 948 mm, all on M2 to M7, and global route leaves 3 gcell edges over the derated
capacity (7 before). The routing stays clean. A long scan input loads the previous flop's ``QN``, which also drives
logic. Setup before repair fell to -200 ps at the tree, and repair buffered those branches.

The sign-off command judged the final layout with ``signoff run signoff/toe_engine.toml --only slack,electrical
-j 2``. Both checks passed (87 and 25 items), in 29 minutes::

   PASS  electrical   25 of 25 items passed, 1723 s
   PASS  slack        87 of 87 items passed, 1726 s
   figures: period_ns=1.2047 setup_slack_ns=0.042985 hold_slack_ns=0.011387

======== ================= ================= ================= =================
Mode     Setup at SS       Hold at FF        Setup at FF       Hold at SS
======== ================= ================= ================= =================
func     +43.0 ps          +11.4 ps          +265.6 ps         +33.4 ps
capture  +43.0 ps          +11.4 ps          +265.6 ps         +33.4 ps
mbist    +43.0 ps          +11.4 ps          +265.6 ps         +33.4 ps
shift    +2,164.8 ps       +11.4 ps          +2,336.1 ps       +33.4 ps
======== ================= ================= ================= =================

Against the first pass (+36.5 ps of setup and +10.9 ps of hold), both margins are kept. The order by arrival, judged
the same way, gave +44.6 ps and +8.8 ps. The worst hold paths are shift paths between leaves (``u_table.entries[2108]``
to ``entries[1012]``, ``ws[28]`` to ``ws[58]``), at +11.4 to +13.1 ps, repaired to the flow's 5 ps margin on its own
extraction.

On the present RTL
------------------

The same flow ran from synthesis to GDS on the RTL with the redesigned segmenter input (89,619 synthesized cells, the
netlist at 53.8% of the fixed core). Routing is clean, global route leaves 3 gcell edges over the derated capacity,
and the ECO stage found nothing to fix (setup +22.5 ps, hold +12.0 ps in the flow's own extraction).

================= ======== ============= ======= ==========================
Hold cells        Tree     Global route  Total   Frozen RTL, this flow
================= ======== ============= ======= ==========================
SRAM input pins   1        0             1       3
scan inputs       26       86            112     96
functional regs   417      241           658     715
ports             277      327           604     538
logic             3        25            28      8
total             724      679           1,403   1,360
placed cells                             102,107 102,982
================= ======== ============= ======= ==========================

The sign-off command's slack and electrical checks passed on this layout too (87 and 25 items, 19 minutes at
``-j 3``)::

   figures: period_ns=1.2047 setup_slack_ns=0.028834 hold_slack_ns=0.012634

======== ================= ================= ================= =================
Mode     Setup at SS       Hold at FF        Setup at FF       Hold at SS
======== ================= ================= ================= =================
func     +28.8 ps          +12.6 ps          +263.2 ps         +37.2 ps
capture  +28.8 ps          +12.6 ps          +263.2 ps         +37.2 ps
mbist    +28.8 ps          +12.6 ps          +263.2 ps         +37.2 ps
shift    +2,047.8 ps       +12.6 ps          +2,242.2 ps       +37.2 ps
======== ================= ================= ================= =================

Hold keeps the first pass's margin. Setup moved from +36.5 to +28.8 ps with the RTL: the worst paths now run from
the sizing pipeline into the redesigned input stage's look-ahead registers (``u_seg.u_control.sized_clen[1]`` to
``u_seg.u_input.look[0][7]`` and its neighbours), while the frozen RTL gave +43.0 ps on the same flow. The project's
floorplan check, the placed netlist's equivalence, the early sign-off checks and the scan simulation of all 16
chains passed on it.

Synthesis buffers
-----------------

================================ ========= ===================================================================
Cause                            Cells     Reading
================================ ========= ===================================================================
register output polarity         13,473    inverter on a register's ``QN``
logic inversion                  4,426     inverter between gates
register input polarity          595       inverter whose loads are register ``D`` or ``SI`` pins only
ports                            510       buffer or inverter on a port
fanout                           264       buffer in a tree of a net with many loads
total                            19,268
================================ ========= ===================================================================

On the present RTL the same count gives 19,599: 12,729 on register outputs, 4,851 in logic, 1,114 on register
inputs, 513 at ports and 392 for fanout. The flops with scan twins (``DFFHQNx1`` to ``x3``, and ``SDFH``) give only
``QN``, and synthesis keeps every
register's polarity so that the equivalence proofs and the sign-off's register check can follow it. Each register
read in true polarity then takes an inverter. Only 264 buffers serve fanout, and synthesis leaves timing repair to the
layout, so none is a repair buffer. These inverters are part of the logic and are left as they are.

Open
----

The 538 port hold cells and the 715 on functional registers were not worked on. The latter depend on the skew within
the payload branch of the tree. Only slack and electrical were judged by the sign-off command on this layout. The
project's floorplan check, the scan simulation of all 16 chains, the placed netlist's equivalence and the early
sign-off checks passed, but DRC, LVS, IR and the netlist simulations were not rerun. Every path that touches an SRAM
rests on the macros' typical-only views.
