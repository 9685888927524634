Placement 04: segmenter input redesign
======================================

Commit ``495d295``, ``make synth place report-place`` in a clean worktree at 4 threads, on the redesigned segmenter
input (plan, "Last payload beat to CRC beat"). The first beat's transmit-state read moved into the port cycle, the CRC
fold moved west so that the field crossing shares its cycle with the output register, and ``seg_tready`` now enters
the ``pay_tready`` register from its pin.

The first placement of the redesign (commit ``b8d5021``) missed setup by 76.8 ps, from ``pay_tuser`` through the port
start's grant and the input register's pop into the register that picks the context to ask about its connection.
The retried start got its own request to the transmit state and the pick reads registers only, which gave +50.2 ps.
Once the planned wait's flag was in, the worst path ran from ``pay_tid`` through the tid lookup that decided whether
a first beat was read at the port (+37.9 ps). Every first beat is now read, since the input register's checks already cancel a dropped beat's
start, which gave +47.7 ps. The look-ahead count that waits a cycle for a segment's sizes added 1,100 cells, and
this run's worst path is again in the connection compare ahead of the bank's grant::

   Startpoint: pay_tuser[8] (input port clocked by clk)
   Endpoint: u_txo.u_tx_state.u_tx_bank[3].u_ram.bypass_q[27]$_DFF_P_
   ...
         61.3   slack (MET)

============================ =================== ===================
Figure                       place_03 (freeze)   place_04
============================ =================== ===================
cells after synthesis        87,364              89,619
placed components            104,378             105,520 (taps included)
core                         166.9 x 250.3 um    167.4 x 251.1 um
global place overflow        0.099               0.100
func at SS, WNS / TNS        +84.0 ps / 0        +61.3 ps / 0
capture, mbist at SS         +84.0 ps            +61.3 ps
shift at SS                  met                 met
hold, ideal clocks           +1.0 ps             +1.2 ps
SLVT share                   6.5% of cells       5.9% of cells
scan                         16 chains of 1,408  16 chains of 1,408 to 1,409, 1 lockup latch
floorplan check              8 of 8 pass         8 of 8 pass
============================ =================== ===================

The new stages' own paths, timed on the same placement:

=============================================================== ==========
Path                                                            Slack, ps
=============================================================== ==========
``pay_*`` to a transmit-state macro's address (port-cycle read) +73.5
``pay_*`` to the ``pay_tready`` register                        +122.0
``seg_tready`` to the ``pay_tready`` register                   +187.1
fold register across the field to the output register           +228.3
second count copy to the look-ahead counts                      +69.6
=============================================================== ==========

The two ready registers clear asynchronously and stay out of the chains with the TAP's registers. The margin left for
the clock tree and routing is 61.3 ps, less than the freeze's. The macro paths lose the SRAM clocks' lead of about
30 ps when the tree is built, so the port read's path into the transmit-state macros is the one to watch at the next
clock tree run. The clock tree, routing and sign-off were not run on this RTL.
