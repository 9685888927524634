Sign-off 07, release 2.0
========================

``make signoff THREADS=8`` on a clean clone of commit ``0754f51`` rebuilt the block at 900 MHz from synthesis to a
routed GDS, ran the whole sign-off with ``signoff/toe_engine_900mhz.toml`` and ``--record``, and then the project's
own checks on the final netlist and layout. The layout took 19 minutes and the sign-off 71 minutes at ``-j 4``::

   PASS  slack        87 of 87 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 2766 s
   PASS  sdc          43 of 43 items passed, 4261 s
   SIGNOFF PASS toe_engine_900mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record, and ``runs/signoff.csv`` now holds this run's
figures under ``toe_engine_900mhz``.

=================================== ====================== ======================================================
Figure                              Release 2.0            Target
=================================== ====================== ======================================================
setup at SS, func, capture, mbist   +36.5 ps               at least +22 ps (2% of 1,111.1 ps)
setup at SS, shift                  +2,053.4 ps            closed
hold at FF / SS, every mode         +2.1 / +32.0 ps        closed
clock insertion, skew at SS         338.6 ps, 50.2 ps      --
clock slew at TT                    37.7 ps                at most 60 ps
port registers from the mean        30.4 ps                5% of the period or 30 ps
power of the workload               88.7 mW                --, each SRAM at 2.71 mW or more
static IR drop                      1.28% VDD, 1.43% VSS   within 2.4% per rail
placed cells                        90,832                 about 48,000 (open, ``signoff/pending``)
cells after synthesis               74,065                 --
synthesized cell area               12,114.8 um2           at most 12,261.1 um2
SLVT share                          10.0% of cells         at most 25%
utilization                         61.6%                  54% at the start
die                                 167.400 x 251.100 um   release 1.3's, 42,034 um2
coverage, lines / branches          99.0% / 95.2%          90%; release 1.3.1 99.2% / 96.0%
mutants, all / control              26 of 30 / 20 of 20    85% / 70%
=================================== ====================== ======================================================

The router's own figures on the same layout were +25.3 ps of setup and +10.1 ps of hold at the ECO stage, after the
ECO took a miss of -2.6 ps at one endpoint to +25.3 ps and stepped 981 delay cells down. The global route left no gcell
edge over the derated capacity, and setup there was +21.9 ps after its repair, so detailed routing started with
timing met. Hold at FF is the thinnest figure: +2.1 ps on a port path, with the ECO's step-down held to 20 ps of
hold in the router's figures (run record grade 05).

Worst slack by family on the routed layout (``flow/report_paths.tcl``), with the delay cells on each named path and
their delay at SS::

   family                                        failing  <100 ps  worst ps  worst endpoint
   u_seg.u_input                                       0      142      25.3  u_seg.u_input.look[3][0]$_DFFE_PP_/D
   u_seg.u_fold                                        0      311      30.9  u_seg.u_fold.wr_ptr[1]$_DFFE_PP_/D
   u_txo.u_tx_state                                    0      578      43.4  u_txo.u_tx_state.u_tx_bank[1].u_ram.bypass_q[45]$_DFF_P_/D
   u_seg.u_control                                     0       69      63.6  u_seg.u_control.u_setup.s1_steps[4]$_DFFE_PP_/D
   u_seg.u_realign                                     0       28      70.0  u_seg.u_realign.beat_out[201]$_DFF_P_/D
   u_hdr                                               0        4      75.4  u_hdr.rd_seq_end_q[30]$_DFF_P_/D
   u_seg                                               0        1      96.2  u_seg.end_a[33]$_DFF_P_/D
   
   named path                                                        slack ps  hold cells
   pay_tuser into the segmenter's look-ahead                             41.5    0,   0.0 ps  pay_tuser[126] -> u_seg.u_input.look[0][6]$_DFFE_PP_/D
   pay_tuser into a transmit bank's address                              51.1    0,   0.0 ps  pay_tuser[6] -> u_txo.u_tx_state.u_tx_bank[0].u_ram.u_macro/addr_in[1]
   payload inputs into pay_tready                                        31.7    0,   0.0 ps  pay_tuser[3] -> u_seg.u_input.pay_tready$_DFF_PN0_/D
   seg_tready into pay_tready                                            29.3    2,  60.9 ps  seg_tready -> u_seg.u_input.pay_tready$_DFF_PN0_/D
   window update loop in the header ingest                              220.4    0,   0.0 ps  u_hdr.result_word_q[13]$_DFF_P_/QN -> u_hdr.result_word_q[22]$_DFF_P_/D
   receive register file into the header ingest's compute stage          94.1    0,   0.0 ps  u_hdr.u_rx_bank[6].u_ram.u_macro/rdata_out[22] -> u_hdr.result_word_q[22]$_DFF_P_/D
   segmenter control stage                                               73.3    0,   0.0 ps  u_seg.u_control.cur_tid[3]$_DFFE_PP_/QN -> u_seg.u_control.cur_sidx[4]$_DFFE_PP_/D
   CRC fold                                                             137.7    0,   0.0 ps  u_seg.u_fold.crc_state[72]$_DFF_P_/QN -> u_seg.u_fold.crc_state[5]$_DFF_P_/D

Delay cells by endpoint class (``scripts/count_buffers.py``), 1,702 in all against release 1.3's 1,948:

=============================== ======== ======== ======== ======== ==========
Class                           Tree     Route    ECO      Total    Endpoints
=============================== ======== ======== ======== ======== ==========
SRAM input pins                 1        0        0        1        1
scan inputs                     38       117      7        162      112
functional registers            407      678      3        1,088    607
ports                           318      105      1        424      22,786
logic                           4        23       0        27       40
total                           768      923      11       1,702    --
=============================== ======== ======== ======== ======== ==========

The scan chains are 16 of 1,409 to 1,410 cells with one lockup latch, and the spare report finds 90 groups of 1,440
cells, 1.59% of the placed cells, each kind within 39.0 um of every cell.
