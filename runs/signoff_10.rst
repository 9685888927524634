Sign-off 10, release 2.0.3
==========================

Release 2.0.3 repairs the four defects of release 2.0.2 that the run record Repair 02 lists, in one change of the
RTL. ``make signoff`` (4 threads) on a clean clone of commit ``9ee2f7a`` rebuilt the block at 900 MHz from synthesis
to a routed GDS in release 1.3's outline and pins, ran the whole sign-off with ``signoff/toe_engine_900mhz.toml`` and
``--record``, and then the project's own checks on the final netlist and layout. No ECO patch or metal-only change
was needed: the layout is new.

The run
-------

The run took 106 minutes, beside a CI run (``.ci/run`` with an empty ``HOME``, 17 of 17 steps passed on the same
commit) on the same machine::

   PASS  slack        87 of 87 items passed, 1748 s
   PASS  coverage     3 of 3 items passed, 1751 s
   PASS  mutants      2 of 2 items passed, 3373 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   SIGNOFF PASS toe_engine_900mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record, and ``runs/signoff.csv`` now holds this run's
figures under ``toe_engine_900mhz``. The project's final checks passed 9 of 9 (scan, reset, BIST, two-engine chain and
directed netlist simulations, floorplan, pins against release 1.3's table, spares, damaged inputs).

=================================== ====================== ====================== ================================
Figure                              Release 2.0.3          Release 2.0.2          Target
=================================== ====================== ====================== ================================
setup at SS, func, capture, mbist   +27.9 ps               +22.9 ps               at least +22.2 ps (2% of 1,111.1)
setup at SS, shift                  +2,051.4 ps            +2,076.9 ps            closed
hold at FF / SS, every mode         +12.8 / +35.7 ps       +12.8 / +38.7 ps       closed
clock slew at TT                    34.5 ps                33.6 ps                at most 60 ps
port registers from the mean        28.7 ps on ``clk``     44.8 ps on ``clk``     55.6 ps for ``clk`` in func
power of the workload               88.2 mW                88.9 mW                --, each SRAM at 2.71 mW or more
static IR drop                      1.28% VDD, 1.43% VSS   1.30% VDD, 1.43% VSS   within 2.4% per rail
placed cells                        92,268                 92,743                 about 48,000 (open)
cells after synthesis               75,933                 75,508                 --
synthesized cell area, no macros    12,278.2 um2           12,278.4 um2           at most 12,261.1 um2 (missed)
SLVT share of placed cells          10.5%                  11.6%                  at most 25%
placed in the core                  62.0%                  61.7%                  54% at the start
coverage, lines / branches          98.7% / 96.3%          98.6% / 96.1%          90%; release 1.3.1 99.2% / 96.0%
coverage by the own bench alone     97.5% / 91.4%          97.4% / 91.4%          binds at a release
mutants, all / control              26 of 30 / 19 of 20    26 of 30 / 18 of 20    85% / 70%
mutants by the own bench alone      25 of 30 / 18 of 20    26 of 30 / 18 of 20    binds at a release
delay cells                         2,130                  3,021                  --
=================================== ====================== ====================== ================================

The synthesized figures come from synthesis's own count (``build/synth/cell_counts.txt``: 21,359.39 um2 with the
macros' 9,081.21 um2). The repair adds 425 cells and takes 0.2 um2 off, and the area stays 17.1 um2 above the figure
from which the outline was derived. It is listed in ``signoff/pending``.

The mutant check draws its mutants from the RTL's lines, so the change of the ordering tracker moved the draw. The
own bench alone catches 25 of the 30, one below the 85% that binds at a release, because mutant 29 (the release
queue's pop stuck at 0 in the slot of a push) is caught by the ordered-bound bench alone, whose ``release_stall``
test was written for that mutation in release 2.0.2 (run record Sign-off 09). The survivors are the same four lines as in release 2.0.2
(5, 8, 10 and 16) and control mutant 112 (a transmit bank's held enable inverted), argued in that record and not
proved.

The router's figures: after the clock tree and its repair +12.1 ps of setup and +6.6 ps of hold at FF, after
detailed routing and its repair +13.3 / +13.0 ps, and after the ECO stage, which stepped 1,032 delay cells down to
smaller ones, +28.2 / +13.0 ps. The sign-off read +27.9 ps, 0.3 ps below the router.

Worst slack by family on the routed layout (``flow/report_paths.tcl`` on the ECO stage, ``scripts/path_families.py``)::

   family                                        failing  <100 ps  worst ps  worst endpoint
   u_seg.u_input                                       0      169      28.2  u_seg.u_input.in_beat[7]$_DFFE_PP_/D
   u_seg.u_fold                                        0      259      52.8  u_seg.u_fold.g_head[0].u_gate.u_cell/ENA
   u_txo.u_tx_state                                    0      563      58.1  u_txo.u_tx_state.start_rsp_word[23]$_DFF_P_/D
   u_seg.u_control                                     0       63      65.2  u_seg.u_control.win_out[50]$_DFFE_PP_/D

   named path                                                        slack ps  hold cells
   pay_tuser into the segmenter's look-ahead                             53.2    0,   0.0 ps
   pay_tuser into a transmit bank's address                              58.5    0,   0.0 ps
   payload inputs into pay_tready                                        56.5    0,   0.0 ps
   seg_tready into pay_tready                                            68.0    1,  33.6 ps
   segmenter control stage                                               65.2    0,   0.0 ps
   CRC fold                                                             128.4    0,   0.0 ps

The sign-off's worst path at SS runs from ``pay_tkeep[2]`` through seven AO331 cells into
``u_seg.u_input.in_beat[7]``, with one delay cell (32.0 ps) that hold repair put at its end, and meets setup by
+27.9 ps, 5.7 ps above the grade's bar. The ordering tracker is on none of the worst paths.

Delay cells by endpoint class (``scripts/count_buffers.py`` on the tree, route and ECO stages' DEFs)::

   class                           tree         route           ECO    total  endpoints
   scan inputs                       46           144             0      190        133
   functional registers             422           755             0    1,177        526
   ports                            314           408             0      722        442
   logic                              3            38             0       41        125
   total                            785         1,345             0    2,130

The scan chains are 16 of 1,403 to 1,404 cells with one lockup latch, and the spare report finds 90 groups of 1,440
cells, 1.56% of the placed cells. This run was not repeated with another seed.

``make handoff`` on the same build wrote the views, and ``make check-views`` read them back in 30 minutes together
with ``make check-views-damaged``::

   mode     corner   timed     setup  sign-off    diff      hold  sign-off    diff
   func     slow     46777     22.39     27.92   -5.53     35.88     35.73   +0.15
   shift    slow     46777   2054.72   2051.40   +3.32     34.39     35.73   -1.34
   func     fast     46777    211.33    214.56   -3.23     12.95     12.78   +0.17
   shift    fast     46777   2287.00   2280.18   +6.82     12.95     12.78   +0.17
     miss: shift fast: worst setup 2287.00 ps, the sign-off's 2280.18 ps, +6.82 ps apart
   Liberty slow: 2110 port checks, view minus flat slack: setup -13.8 (pay_tdata[22]) to +0.2 ps (pay_tuser[10]);
                 hold -18.4 (pay_tdata[22]) to +0.1 ps (seg_tid[1])
   check_views: FAIL sdc (7 of 8 passed, 770 s)

The constraints section fails: in shift at FF the hand-off files read the worst setup 6.8 ps above the sign-off,
where the check allows 4 ps, a gap on the optimistic side. It stays in as a listed miss. ``make trace-view-gaps``
on that case puts +8.7 ps of the +8.2 ps gap on the path's own timing in the parasitics: the path runs from
``tck``'s tree to the ``tdo`` port through two rebuffered nets (``net14785`` and ``net9847``) that carry 8.5 and 10.7
fF of coupling capacitance in the sign-off's extraction and none in the hand-off SPEF, which holds ground
capacitance alone::

   trace_view_gaps: shift fast setup, launch reference u_tap.tdo_q$_DFF_NN0_/CLK
     gap +8.16 ps: +8.71 from the parasitics, -0.54 from the rest (reference pin and timing setup)
     net net14785 (hand-off): ground 14.74 fF, coupling 0.00 fF
     net net14785 (sign-off): ground 7.10 fF, coupling 8.53 fF

The hand-off SPEF is not changed in this release, so the miss stands. In func the
hand-off SPEF reads setup at SS 5.5 ps below the sign-off's extraction, at +22.4 ps, 0.2 ps above the grade's 22.2 ps.
``make check-views-damaged`` failed each of its nine damaged copies for its own reason.
