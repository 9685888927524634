# Netlist patch of release 1.3.1 on release 1.3
#
# Each line either creates a net (net NAME) or moves one pin to a net (connect INSTANCE PIN NET). Instance and net
# names are those of release 1.3's final netlist. Spares are chosen from the group nearest the cells that a change
# touches; the distances are from the centroid of those cells to the group's centroid, in release 1.3's layout.
# scripts/netlist_eval.py checks the result against the patched RTL's synthesis, and the sign-off's equivalence
# checks prove it.

# Window scale
# The written word's bit 8 reaches result_word_q[8] through pin B1 of _106249_ (AO32, B1 & B2 is the written leg,
# rd_rx_write_q on B2). Bit 8 becomes d8 & ~(d9 & d10 & d11), made from the QN outputs of rd_data_q[8] to [11]
# as NOR2(qn8, NOR3(qn9, qn10, qn11)). Group g09 lies 8.0 um from these six cells.
net eco_scale_ones
connect spare_g09_nor3x1 A _012610_
connect spare_g09_nor3x1 B _012611_
connect spare_g09_nor3x1 C _012612_
connect spare_g09_nor3x1 Y eco_scale_ones
net eco_scale_bit0
connect spare_g09_nor2x1 A _012609_
connect spare_g09_nor2x1 B eco_scale_ones
connect spare_g09_nor2x1 Y eco_scale_bit0
connect _106249_ B1 eco_scale_bit0

# ID register version
# A read of the ID register is _047801_ & _042986_ (a configuration read out of reset, and the address decode of
# 0x000). Bit 8 of rdata_q loses that term and bit 9 gains it. Bit 8's next state is the inverter _109110_ of
# _055864_, so an AOI21 of the read term and _055864_ replaces the inverter's output. Bit 9 becomes the inverted
# AOI21 of the read term and its old next state _053259_. Groups g86 and g85 lie 6.1 and 5.0 um from these cells;
# each group has one AOI21.
net eco_id_bit8
connect spare_g86_aoi21x1 A1 _047801_
connect spare_g86_aoi21x1 A2 _042986_
connect spare_g86_aoi21x1 B _055864_
connect spare_g86_aoi21x1 Y eco_id_bit8
connect u_cfg.rdata_q[8]$_DFF_P_ D eco_id_bit8
net eco_id_bit9_n
connect spare_g85_aoi21x1 A1 _047801_
connect spare_g85_aoi21x1 A2 _042986_
connect spare_g85_aoi21x1 B _053259_
connect spare_g85_aoi21x1 Y eco_id_bit9_n
net eco_id_bit9
connect spare_g85_invx1 A eco_id_bit9_n
connect spare_g85_invx1 Y eco_id_bit9
connect u_cfg.rdata_q[9]$_DFF_P_ D eco_id_bit9

# IDCODE version
# _043850_ is the capture term of the IDCODE register's bits that are 1 (Capture-DR with IDCODE selected), on pin C
# of _097166_ (AO221) for bit 28. Bit 28 loses it, its pin C going to the tie-low net of group g88, and bit 29
# gains it as INV(NOR2(old next state, capture term)). Group g88 lies 4.7 um from these cells.
connect _097166_ C spare_g88_lo
net eco_idcode_bit29_n
connect spare_g88_nor2x1 A _043864_
connect spare_g88_nor2x1 B _043850_
connect spare_g88_nor2x1 Y eco_idcode_bit29_n
net eco_idcode_bit29
connect spare_g88_invx1 A eco_idcode_bit29_n
connect spare_g88_invx1 Y eco_idcode_bit29
connect u_tap.dr_shift_q[29]$_DFFE_PP_ D eco_idcode_bit29

# Freed cells
# The inverters _079974_ (rd_data_q[8] into the written leg) and _109110_ (bit 8's old next state) now drive nothing.
# Their outputs are left open, and their inputs stay on their nets, so that those nets only gain pins and keep
# their wires.
disconnect _079974_ Y
disconnect _109110_ Y
