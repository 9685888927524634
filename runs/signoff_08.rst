Sign-off 08, release 2.0.1
==========================

``make signoff`` (4 threads) on a clean clone of commit ``fea2040`` rebuilt the block at 900 MHz from synthesis to a
routed GDS, ran the whole sign-off with ``signoff/toe_engine_900mhz.toml`` and ``--record``, and then the project's
own checks on the final netlist and layout, in 78.5 minutes. The RTL differs from release 2.0's in the ACK builder
alone (``8803d0a``, run record Benches 01), and the configuration adds five directed benches to the sign-off's::

   PASS  slack        87 of 87 items passed, 1546 s
   PASS  coverage     3 of 3 items passed, 1702 s
   PASS  mutants      2 of 2 items passed, 3101 s
   SIGNOFF PASS toe_engine_900mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record, and ``runs/signoff.csv`` now holds this run's
figures under ``toe_engine_900mhz``. The project's final checks passed 9 of 9 (scan, reset, BIST, two-engine chain and
directed netlist simulations, floorplan, pins against release 1.3's table, spares, damaged inputs).

=================================== ====================== ====================== ================================
Figure                              Release 2.0.1          Release 2.0            Target
=================================== ====================== ====================== ================================
setup at SS, func, capture, mbist   +35.5 ps               +36.5 ps               at least +22 ps (2% of 1,111.1)
setup at SS, shift                  +2,150.3 ps            +2,053.4 ps            closed
hold at FF / SS, every mode         +12.7 / +36.9 ps       +2.1 / +32.0 ps        closed
clock slew at TT                    36.9 ps                37.7 ps                at most 60 ps
port registers from the mean        43.6 ps                30.4 ps                the sign-off's bound per clock
                                    (``tck`` in shift;                            and mode (55.6 ps for ``clk``
                                    ``clk`` 15.6 ps)                              in func)
power of the workload               88.9 mW                88.7 mW                --, each SRAM at 2.71 mW or more
static IR drop                      1.28% VDD, 1.43% VSS   1.28% VDD, 1.43% VSS   within 2.4% per rail
placed cells                        91,342                 90,832                 about 48,000 (open)
cells after synthesis               75,179                 74,065                 --
synthesized cell area, no macros    12,220.2 um2           12,114.8 um2           at most 12,261.1 um2
SLVT share of placed cells          7.9%                   10.0%                  at most 25%
placed in the core                  61.3%                  61.6%                  54% at the start
die                                 167.400 x 251.100 um   the same               release 1.3's, 42,034 um2
coverage, lines / branches          99.1% / 97.0%          99.0% / 95.2%          90%; release 1.3.1 99.2% / 96.0%
coverage by the own bench alone     98.9% / 94.9%          99.0% / 95.2%          binds at a release
mutants, all / control              26 of 30 / 20 of 20    26 of 30 / 20 of 20    85% / 70%
delay cells                         2,259                  1,702                  release 1.3: 1,948
=================================== ====================== ====================== ================================

The synthesized figures come from synthesis's own count (``build/synth/cell_counts.txt``: 21,301.45 um2 with the
macros' 9,081.21 um2); the ACK builder's change is a few gates, and the other 1,100 cells and 105 um2 are synthesis
taking other choices on a changed netlist, 40.9 um2 under the area from which the outline was derived.

The router's figures: after the clock tree and its repair +24.1 ps of setup and +7.3 ps of hold at FF with 777 delay
cells, at global route no gcell edge over the derated capacity and +22.2 / +12.4 ps, after detailed routing +22.5 /
+9.4 ps, and after the ECO stage, which stepped 1,288 delay cells down to smaller ones, +29.4 / +13.0 ps.

Worst slack by family on the routed layout (``flow/report_paths.tcl``, ``scripts/path_families.py``)::

   family                                        failing  <100 ps  worst ps  worst endpoint
   u_seg.u_input                                       0      131      29.4  u_seg.u_input.in_beat[7]$_DFFE_PP_/D
   u_seg.u_fold                                        0      256      42.3  u_seg.u_fold.r6_crc[25]$_DFF_P_/D
   u_txo.u_tx_state                                    0      593      44.0  u_txo.u_tx_state.u_tx_bank[2].u_ram.bypass_q[62]$_DFF_P_/D
   u_seg.u_control                                     0       86      57.9  u_seg.u_control.cur_rem[1]$_DFFE_PP_/D

   named path                                                        slack ps  hold cells
   pay_tuser into the segmenter's look-ahead                             50.0    0,   0.0 ps
   pay_tuser into a transmit bank's address                              48.6    0,   0.0 ps
   payload inputs into pay_tready                                        43.2    0,   0.0 ps
   seg_tready into pay_tready                                            80.7    0,   0.0 ps
   segmenter control stage                                               61.5    0,   0.0 ps
   CRC fold                                                             143.9    0,   0.0 ps

Delay cells by endpoint class (``scripts/count_buffers.py`` on the tree, route and ECO stages' DEFs)::

   Class                           tree         route           ECO    total  endpoints
   scan inputs                       62           171            11      244        161
   functional registers             391           749             4    1,144        559
   ports                            317           349             0      666     18,058
   logic                             25           180             0      205        907
   total                            795         1,449            15    2,259

The four port paths that close in the cycle in which a payload beat is offered hold no delay cell, where release
2.0 had two on ``seg_tready``'s path (60.9 ps). The layout takes 557 more delay cells than release 2.0's, 526 of them
at routing, and more than release 1.3's 1,948; the hold margin at FF is +12.7 ps where release 2.0 had +2.1 ps. The
placement is new, since the netlist is, and a placement moves such figures by as much (run records Grade 02 to 04).
This run was not repeated with another seed.

The scan chains are 16 of 1,409 to 1,410 cells with one lockup latch, and the spare report finds 90 groups of 1,440
cells, 1.58% of the placed cells.
