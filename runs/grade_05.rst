Grade 05: margins, delay cells and the frozen RTL's layout
==========================================================

With the logic changes of grades 02 to 04 in, the flow's own margins were set where the routed layout needed them,
and the layout was run on the frozen RTL (commit ``9a82d4f``) by ``make signoff`` on a clean clone at 8 threads.

Placement margin. Placement repaired setup to 0 ps, and the clock tree and the routes then took 45 to 70 ps back
from the ports' and the macros' paths. Repairing to 60 ps at placement costs little, because most of the cones are
short of SLVT rather than of logic. On the RTL with grades 02 and 03 in, at placement:

================== =========== =========== ===================================
Family             Margin 0    Margin 60   Note
================== =========== =========== ===================================
u_txo.u_tx_state   +32.4 ps    +46.2 ps
u_seg.u_input      +35.8 ps    +52.8 ps
u_seg.u_control    +37.9 ps    +67.3 ps
u_seg.u_fold       +54.8 ps    +87.2 ps
u_hdr              +69.2 ps    +95.1 ps
placed cell area   --          +35 um2     first run's RTL, SLVT 8.6% to 11.0%
================== =========== =========== ===================================

The clock tree stage after its repair then came out at +6.0 ps instead of the first run's -43.5 ps.

ECO stage. The routed layout's ECO now repairs setup up to 25 ps, the grade's margin at sign-off, and steps each
delay cell down to the next smaller one while hold keeps its margin in every scene and setup at the cell loses
nothing. With a 5 ps margin the step-down took hold at FF to +2.4 ps after rerouting, so the margin is 10 ps.

=============================== ========================= =========================
Figure (router's extraction)    RTL of grades 02 and 03,  Frozen RTL,
                                hold margin 5             hold margin 10
=============================== ========================= =========================
setup at SS before the ECO      +21.3 ps                  +23.6 ps
setup at SS after the ECO       +26.7 ps                  +25.3 ps
hold at FF before / after       +11.1 / +2.4 ps           +11.8 / +7.2 ps
steps down to smaller cells     1,581                     1,641
cells changed, nets rerouted    949, 1,755                --
=============================== ========================= =========================

Frozen RTL
----------

The grade's RTL is frozen at ``9a82d4f``. A later RTL change needs a reason from a report, a review or a failing
test. One followed: ``2bb2683`` packs the header ingest's side queue into one vector, because the sign-off's prover
could not model the unpacked array and the mutant check fell to 25 of 30 (run record Mutants 03).

The frozen RTL synthesizes to 74,079 cells and 12,114.8 um2 of cell area without the macros, 146.3 um2 under the
12,261.1 um2 from which the outline was derived. Its layout by stage, in the router's figures:

========================== ============ ============
Stage                      Setup, SS    Hold, FF
========================== ============ ============
clock tree, before repair  -177.5 ps    -59.1 ps
clock tree, repaired       +2.0 ps      +29.5 ps at SS
routed, ECO                +25.3 ps     +7.2 ps
sign-off                   +29.2 ps     -0.26 ps
========================== ============ ============

The sign-off on this layout (``make signoff``, stopped once its timing was in) read setup at +29.2 ps at SS in
func, capture and mbist, and one hold miss at FF in every mode::

   fail hold/func/FF: -0.00026 ns (at least 0), hdr_data[87] to u_hdr.in_data_q[87]$_DFF_P_/D; 1 of 46433
   endpoints miss, by 0.00026 ns in all

The router had read that path at +7.2 ps after the ECO's step-down at 10 ps. The step-down margin is now 20 ps.

Worst slack by family on the routed layout (``flow/report_paths.tcl`` on the ECO stage), and the delay cells on each
of the plan's named paths with their delay at SS::

   family                                        failing  <100 ps  worst ps  worst endpoint
   u_seg.u_input                                       0      127      25.3  u_seg.u_input.look[1][8]$_DFFE_PP_/D
   u_txo.u_tx_state                                    0      573      27.6  u_txo.u_tx_state.u_tx_bank[1].u_ram.bypass_q[50]$_DFF_P_/D
   u_hdr                                               0       17      34.0  u_hdr.result_word_q[43]$_DFF_P_/D
   u_seg.u_fold                                        0      240      43.1  u_seg.u_fold.g_head[0].u_gate.u_cell/ENA
   u_seg.u_control                                     0      109      46.0  u_seg.u_control.win_out[485]$_DFFE_PP_/D
   output seg_tvalid                                   0        1      72.3  seg_tvalid
   output seg_tid                                      0        1      88.1  seg_tid[2]
   output seg_tlast                                    0        1      97.0  seg_tlast
   
   named path                                                        slack ps  hold cells
   pay_tuser into the segmenter's look-ahead                             25.3    2,  67.3 ps  pay_tuser[138] -> u_seg.u_input.look[1][8]$_DFFE_PP_/D
   pay_tuser into a transmit bank's address                              42.7    0,   0.0 ps  pay_tuser[9] -> u_txo.u_tx_state.u_tx_bank[0].u_ram.u_macro/addr_in[0]
   payload inputs into pay_tready                                        35.2    0,   0.0 ps  pay_tuser[9] -> u_seg.u_input.pay_tready$_DFF_PN0_/D
   seg_tready into pay_tready                                            56.3    1,  36.7 ps  seg_tready -> u_seg.u_input.pay_tready$_DFF_PN0_/D
   window update loop in the header ingest                              134.2    4, 123.4 ps  u_hdr.result_word_q[22]$_DFF_P_/QN -> u_hdr.result_word_q[43]$_DFF_P_/D
   receive register file into the header ingest's compute stage          34.0    4, 117.1 ps  u_hdr.u_rx_bank[3].u_ram.u_macro/rdata_out[12] -> u_hdr.result_word_q[43]$_DFF_P_/D
   segmenter control stage                                               54.8    2,  59.0 ps  u_seg.u_control.cur_wait_desc$_DFFE_PP_/QN -> u_seg.u_control.ws[42]$_DFFE_PP_/D
   CRC fold                                                             116.4    0,   0.0 ps  u_seg.u_fold.crc_state[21]$_DFF_P_/QN -> u_seg.u_fold.crc_state[201]$_DFF_P_/D

Delay cells by cause
--------------------

``scripts/count_buffers.py`` on the stage DEFs of the frozen RTL's layout, against release 1.3's 1,948:

=============================== ======== ======== ======== ======== ==========
Class                           Tree     Route    ECO      Total    Endpoints
=============================== ======== ======== ======== ======== ==========
SRAM input pins                 0        1        0        1        1
scan inputs                     42       150      16       208      124
functional registers            430      1,072    13       1,515    702
ports                           330      379      1        710      23,014
logic                           8        66       0        74       91
total                           810      1,668    30       2,508    --
=============================== ======== ======== ======== ======== ==========

Nearly all are the smallest delay cell (2,373 HB1, 118 HB2, 8 HB3, 4 HB4 and 5 buffers). The grade has 560 more than
release 1.3, most of them on functional registers. Their cause was not traced cell by cell. The likely one is the
larger share of SLVT cells, whose least delays are shorter too. ``flow/hold_report.tcl`` finds 78 cells of HB2 and up whose worst hold slack at FF exceeds what the
next smaller cell would take back plus 10 ps. The ECO's step-down judged each cell before rerouting, in every scene and with setup at
the cell, and left these; which of its tests kept each one was not logged. Of the four port paths, the payload inputs into a bank's address and into
``pay_tready`` carry no delay cell, ``pay_tuser`` into the look-ahead carries two (67.3 ps at SS) and ``seg_tready``
into ``pay_tready`` one (36.7 ps). Four cells (117 ps at SS) sit on the register file's read into the compute stage,
placed at the compute register's input for a short path from ``rd_seq_end_q``, whose clock arrives 53 ps before the
compute register's at FF. That path keeps +34.0 ps.
