ECO 02: the metal-only change of release 1.3.1
==============================================

Release 1.3.1 caps the window scale at 14 and sets the version fields to 2, through the metal and via layers of
release 1.3 (``831af94``). This record gives the change as ``make signoff`` made it on a clean clone of ``d260b09``:
the netlist patch, the spares it used, the nets and layers that it changed, and the timing before and after. The
sign-off of the change is in ``release_1_3_1.rst``.

Finding the change
------------------

The patches in ``eco/`` were applied to a copy of the tree and the patched RTL synthesized (76,235 cells, against
75,611 for release 1.3's RTL, since synthesis rebuilds some logic around any change). The RTL change names the
registers that it touches, and ``scripts/netlist_eval.py`` compared the next state of the two synthesized netlists.
Its ``diff`` mode, over 16,384 patterns in which each input has its own density of ones in each block of 64, found
three registers that differ. Its ``check`` mode, over every value of a register's inputs where it has 24 or fewer,
found the other two:

=================================== ===========================================================================
Register                            Change, and how it was found
=================================== ===========================================================================
``u_hdr.result_word_q[8]``          the written word's bit 8 becomes d8 & ~(d9 & d10 & d11), the scale cap
                                    (``diff``, 598 of 16,384 patterns)
``u_cfg.rdata_q[8]``, ``[9]``       the ID read term moves from bit 8 to bit 9, version 0x01 to 0x02 (``check``,
                                    16 of the 2,097,152 values of 21 inputs; ``rdata_q[7]`` equal)
``u_tap.dr_shift_q[28]``, ``[29]``  the IDCODE capture term moves from bit 28 to bit 29, version 1 to 2 (``diff``,
                                    48 patterns)
=================================== ===========================================================================

The two ID bits differ only on a configuration read of address 0 out of reset, a condition of about 17 inputs that
the random patterns do not meet (a first scheme, with 16 blocks of 1,024 patterns, met it once). ``diff`` alone can
therefore miss a changed register, and is listed as a weakness: the registers that the RTL change names were checked
one by one, and the sign-off's equivalence checks prove the whole netlist.

The cones of the five registers in release 1.3's final netlist (``scripts/netlist_cone.py``) gave the nets to cut and
join. The patch (``eco/netlist_patch.txt``) uses seven spares, each from the group nearest the cells that it joins:

=================== ============ ================================ ===========================================
Change              Spares       Function                         Group, distance to the cells' centroid
=================== ============ ================================ ===========================================
window scale        NOR3, NOR2   NOR2(qn8, NOR3(qn9, qn10, qn11)) g09, 8.0 um
ID bit 8            AOI21        AOI21(read, id, not bit 8)       g86, 6.1 um
ID bit 9            AOI21, INV   INV(AOI21(read, id, bit 9))      g85, 5.0 um
IDCODE bit 29       NOR2, INV    INV(NOR2(bit 29, capture))       g88, 4.7 um
=================== ============ ================================ ===========================================

The IDCODE bit 28 loses its capture term by tying its AO221's pin C to g88's tie-low net. Two inverters of the base
(``_079974_``, ``_109110_``) lost their loads; their outputs are left open and their inputs stay on their nets, so
that those nets only gained pins. After the patch ``netlist_eval.py check`` gave the four small registers equal to
the patched synthesis over every value of their inputs and ``result_word_q[8]`` (36 inputs) over the random patterns,
and ``diff`` found no register of 22,555 that differs.

The change on the layout
------------------------

``flow/eco_metal.tcl`` compared the rebuilt base DEF with the committed checksum, applied the patch, and routed the
touched nets on M2 to M4 with every other signal net held (``tools/eco_route.tcl``)::

   flow: the rebuilt base DEF matches the released checksum c00c2836ca7ab0be92acda2c756f241f999bba62ce3079450c1391b7c57a237e
   flow: 7 spares used, 24 nets touched
   flow: net _027054_ removed, it has no pins left
   flow: net _055865_ removed, it has no pins left
   flow: 91927 nets held as they are
   flow: 22 nets to route, 8 of them without their old wires
   flow: 0 routing violations, 0 antenna faults, 0 cells changed

The same script stops on a base whose checksum differs (``make eco-checksum-case``, which gives it a wrong checksum
file, passes only if it stops there). ``scripts/layout_compare.py`` then compared the two DEFs cell by cell and net by
net, shape by shape on each layer::

   cells: 432357 in the base, 432357 after; 0 added, 0 removed, 0 resized, 0 moved
   nets: 7 added, 2 removed, 15 with other wires, 15 with other pins, 0 outside the change
   supply wiring: equal

================ ======== ======== ======== ======== ======== ======== ======== ======== ======== ==============
Layer            M1       V1       M2       V2       M3       V3       M4       V4       M5       V5 to M9
================ ======== ======== ======== ======== ======== ======== ======== ======== ======== ==============
nets changed     24       24       24       20       20       17       17       1        1        0
================ ======== ======== ======== ======== ======== ======== ======== ======== ======== ==============

M1 changes only where a new via lands on a cell pin, and M5 and V4 only where one rerouted net (``_012609_``, the QN
of ``rd_data_q[8]``) lost a jumper that it had in the base. Every layer from V5 to M9, the supply wiring of every
layer, the placement, the fill and the base layers are unchanged. The first trial, with the router's plain
incremental route and no net held, moved one neighbouring net (``_048361_``) and changed shapes of seven nets on M5
and two on M6. Holding the other nets kept every neighbour but spread the changed nets up to M7 (twelve nets on M5,
ten on M6, one on M7), and keeping the changed nets on M2 to M4 as well gave the table above. The sign-off's frozen
table first held M1 too and failed on the new vias' landings there, which is why M1 is not held.

Spares
------

======================= ======= ===================================================================
Kind                    Used    Left of 90
======================= ======= ===================================================================
INVx1                   2       88 (``spare_g85_invx1``, ``spare_g88_invx1`` used)
NOR2x1                  2       88 (``spare_g09_nor2x1``, ``spare_g88_nor2x1`` used)
NOR3x1                  1       89 (``spare_g09_nor3x1`` used)
AOI21x1                 2       88 (``spare_g85_aoi21x1``, ``spare_g86_aoi21x1`` used)
every other kind        0       90
======================= ======= ===================================================================

The spare report on the final layout reads the list of used spares and the patch, and checks that the used spares
carry exactly the patch's connections and every other spare stays tied. It fails on a copy with one more spare wired
(``make eco-damaged-inputs``).

Timing
------

The change's sign-off timed every mode at SS and FF on its own extraction of the final layout. Against release 1.3's
sign-off (``signoff_06.rst``):

================================ ================ ================ ================ ================
Mode                             Setup at SS,     Setup at SS,     Hold at FF,      Hold at FF,
                                 release 1.3      release 1.3.1    release 1.3      release 1.3.1
================================ ================ ================ ================ ================
func                             +33.7 ps         +33.1 ps         +12.0 ps         +12.0 ps
capture                          +33.7 ps         +33.1 ps         +12.0 ps         +12.0 ps
mbist                            +33.7 ps         +33.1 ps         +12.0 ps         +12.0 ps
shift                            +2,119.0 ps      +2,119.0 ps      +12.0 ps         +12.0 ps
================================ ================ ================ ================ ================

The worst setup path is release 1.3's, from ``pay_tuser[132]`` into ``u_seg.u_input.look[1][6]``, with every cell and
wire delay as before. Its input budget now counts from ``u_seg.u_fold.store_data[1775]`` at 381.8 ps instead of
``u_txo.u_tx_state.u_tx_bank[0].cache_word_q[71]`` at 381.2 ps: the sign-off takes the reference register nearest
the mean clock arrival, which moved by 0.6 ps with the extraction of the changed wires beside clock nets.

At the five changed registers, the flow's own extraction (``flow/eco_report.tcl`` on the base's and the change's
databases) gives the worst slack over SS and FF:

=============================== ========== ================= ================= =================
Register, D pin                 Mode       Setup, 1.3        Setup, 1.3.1      Hold, 1.3 to 1.3.1
=============================== ========== ================= ================= =================
``u_hdr.result_word_q[8]``      func       +541.3 ps         +541.3 ps         +34.5 to +46.1 ps
``u_cfg.rdata_q[8]``            func       +298.4 ps         +247.2 ps         +49.4 to +54.2 ps
``u_cfg.rdata_q[9]``            func       +302.4 ps         +233.5 ps         +40.5 to +53.2 ps
``u_tap.dr_shift_q[28]``        func       +19,552.9 ps      +39,409.8 ps      +49.6 to +49.7 ps
``u_tap.dr_shift_q[29]``        func       +39,413.6 ps      +19,556.5 ps      +47.1 to +61.0 ps
=============================== ========== ================= ================= =================

The result word's worst setup path runs through the macro read data and the window adder, not the written leg, so
the cap costs it nothing. The read register loses about 60 ps of its margin to the spare gates and their wires. The
two IDCODE bits swap their worst paths, because the half-cycle path from the capture term now ends at bit 29. Capture
and shift give the same picture with their own periods. On the whole layout the flow's extraction gives +27.2 ps of
setup at SS and +12.8 ps of hold at FF in func, as on the base.
