Grade 01: the first run at 1.1111 ns
====================================

Release 1.3.1's RTL, synthesized and laid out unchanged at 1.1111 ns (900 MHz), with scan flops, clock gates,
5% OCV, 36 ps of setup uncertainty and release 1.3's pins. Commit ``59b56c3`` (the layout's inputs are unchanged
through ``b434873``), ``make place`` and then ``make final`` at 8 threads in a clean build folder. Slack is at SS in
``func``. Placement times ideal clocks on placement wires, the clock tree stage the built tree on the same estimate,
and the ECO stage the routed layout with the router's own extraction, so none of these is the sign-off's figure.

Synthesis and placement
-----------------------

============================== =================================== ============================================
Figure                         This run                            Release 1.3 (830 MHz)
============================== =================================== ============================================
cells after synthesis          76,702 (22,555 registers)           75,625
synthesized cell area          12,382.1 um2                        12,261.1 um2 (the fourth freeze's)
synthesis' own estimate        clock missed by 268 ps              missed by 152 ps
utilization in the outline     61.4% after placement               61.7%
placed cells, SLVT share       89,323, 8.6% SLVT                   2.8% SLVT at sign-off
global route                   2 gcell edges over the derated      --
                               capacity, none short of tracks
============================== =================================== ============================================

The synthesized cell area is 121.0 um2 (1.0%) above the 12,261.1 um2 from which the drop-in outline was derived at
54%. Synthesis sizes harder at the shorter clock. The placement filled the outline to 61.4%, which is below release
1.3's 61.7%, so the outline holds this netlist.

Paths by family
---------------

Worst slack by the unit of the endpoint, from ``flow/report_paths.tcl`` and ``scripts/path_families.py``. The last
column counts endpoints within 100 ps of failing.

================= ======================= ======================= ======================= ==========================
Family            Placement               Clock tree, repaired    Routed (ECO stage)      Worst path at placement
================= ======================= ======================= ======================= ==========================
u_txo.u_tx_state  +27.0 ps, 0 fail, 564   -41.1 ps, 230 fail, 605 +4.9 ps, 0 fail, 592    ``pay_tuser[0]`` to a bank's
                                                                                          ``bypass_q[3]``
u_seg.u_input     +35.1 ps, 0 fail, 150   -4.1 ps, 8 fail, 484    +1.6 ps, 0 fail, 376    ``sized_left[4]`` to
                                                                                          ``look[5][8]``
u_seg.u_control   +44.0 ps, 0 fail, 430   +9.5 ps, 0 fail, 1,347  +17.4 ps, 0 fail, 1,017 ``slot_valid[7]`` to
                                                                                          ``cur_rem[1]``
u_hdr             +52.7 ps, 7             +49.6 ps, 10            +68.0 ps, 5             receive bank's
                                                                                          ``rdata_out[12]`` to
                                                                                          ``result_word_q[31]``
u_seg.u_fold      +55.5 ps, 299           +2.1 ps, 583            +29.9 ps, 572           ``seg_tready`` to
                                                                                          ``head_bits[318]``
u_seg.u_realign   +67.5 ps, 86            +35.5 ps, 93            +61.7 ps, 142           to ``beat_out[297]``
================= ======================= ======================= ======================= ==========================

The worst paths at placement are SLVT almost from end to end: the look-ahead's is a ripple of ten majority cells,
and the transmit bank's runs from ``pay_tuser`` through the grant and the read-address select into the bypass
compare. Cell choice has nothing more to give them.

The plan's named paths
----------------------

======================================================================= ========== ========== ==========
Path                                                                    Placement  Tree       Routed
======================================================================= ========== ========== ==========
``pay_tuser`` into the segmenter's look-ahead                           +44.4      +8.0       +15.8
``pay_tuser`` into a transmit bank's address (first beat's read)        +29.0      -41.1      +4.9
payload inputs into ``pay_tready``                                      +51.4      -4.1       +46.9
``seg_tready`` across the field into ``pay_tready``                     +97.2      +74.4      +125.4
window update loop with its one-cycle forward (``result_word_q``)       +243.7     +191.3     +184.1
segmenter control stage                                                 +44.0      +12.3      +17.4
CRC fold (``crc_state``)                                                +152.7     +155.7     +136.9
receive register file into the header ingest's compute stage            +52.7      +49.6      +68.0
======================================================================= ========== ========== ==========

The three loops hold: the window update has 184 ps in hand and the CRC fold 137 ps. The segmenter's control stage
is the only loop near the edge. The transmit bank's address loses the SRAM clock's lead of about 35 ps once the tree
is built, which is why it falls furthest at the clock tree stage.

Whole run
---------

========================== ============ ============ ==========================
Stage                      Setup, SS    Hold, FF     Notes
========================== ============ ============ ==========================
placement                  +27.0 ps     +1.1 ps      ideal clocks
clock tree, before repair  -207.3 ps    -33.6 ps
clock tree, repaired       -43.5 ps     -7.8 ps
global route, repaired     -12.6 ps     +12.6 ps
routed, repaired, ECO      +1.6 ps      +13.9 ps     1,808 delay cells for hold
========================== ============ ============ ==========================

The layout routes with no overflow, no routing violation and no antenna fault, and takes 15.6 minutes from placement
to GDS at 8 threads.

The sign-off command ran on this layout (``signoff run signoff/toe_engine_900mhz.toml``, 65 minutes at -j 4, without
``--record``). Every check passed but ``record``, whose table still held release 1.3.1's figures::

   PASS  slack        87 of 87 items passed
   SIGNOFF FAIL toe_engine_900mhz (not signed off): 29 passed; failed: record

============================== ==================== ======================================
Figure                         Sign-off, this run   Grade's target
============================== ==================== ======================================
setup, SS, every mode          +5.9 ps              at least +22 ps (2% of the period)
hold, FF / SS                  +13.7 / +41.8 ps     met
power of the workload          89.5 mW              --
static IR drop                 1.43%                within 2.4%
placed cells                   93,506               about 48,000 (open since release 1.0)
============================== ==================== ======================================

At +5.9 ps the layout is 16 ps short of the grade's margin. The next runs take the families in the order of the
table above, by logic first.

.. image:: grade_01_place.png
   :width: 360

The placed layout: the eight receive register files and two free-queue RAMs top left, the four transmit banks below
them, the header and ACK pins in the upper half of the west and east edges, the payload and segment pins below.

.. image:: grade_01_congestion.png
   :width: 360

The congestion map of the saved global route (``make congestion-map``): each gcell's fuller direction, as demand over
the derated capacity. Four gcells are one track over, two at the east edge of the sixth register file and two in the
segment output's logic east of the transmit banks. Outside the macros the median gcell is at 67%, and 854 gcells
are at 100%. The router's log counts 2 edges over after the first global route, and the saved stage, written after
the repair's incremental reroute, holds the 4.
