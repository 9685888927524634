Routing 02: the register files route clean
==========================================

``make route`` at 4 threads, from the floorplan, on commit ``1d69bc9``. Detailed routing now ends with no violation,
and the stage writes ``5_route.odb``. Three changes took the 2,182 violations of run 01 to none.

The first run of this series gave each tie load its own tie cell (``repair_tie_fanout`` in the floorplan). One
TIEHI net had fed the 64 write-mask pins of all eight register files, 512 pins in all, with its trunk down the pin
edges. That alone left 2,218 violations, so it was not the cause. The violation report was then read pin by pin::

   Lef58EolKeepOut  net:_041589_ net:VSS   ( 37.2000 160.2240 ) - ( 37.2250 160.2240 ) on Layer M4
   Short            net:_041589_ net:VSS   ( 37.2000 160.2240 ) - ( 37.2250 160.2480 ) on Layer M4
   Metal Spacing    net:_041589_ inst:u_hdr.u_rx_bank\[0\].u_ram.u_macro ...             on Layer M4

The register file's abstract has its M4 supply stripes start 48 nm from its west edge, and its signal pins are
24 nm squares at that edge. 78 of its 210 signal pins lie in line with a stripe, so a wire that ends on such a pin
ends 24 nm from the stripe, inside the M4 end-of-line keep-out of 25 nm. Those 78 pins gave 1,449 of the violations
and the pins one track away most of the rest. The RAM abstracts have an M4 obstruction from their edge and
pins at twice the pitch, and they routed clean. The flow now writes a copy of the register file's abstract
(``scripts/regfile_lef.py``) in which the stripes start at 100 nm, where its M4 obstruction starts. The macro,
its pins and its obstructions are otherwise the kit's, and the sign-off configuration names this copy. The router
then left 9 violations, all spacing between the M1 to M3 obstructions of the last register-file column and the
fence-queue macros, which stood back to back 10 nm apart. Back-to-back macros now keep 0.2 um.

================================= =============== ================= ================= =================
Figure                            run 01          tie cells alone   abstract copy     0.2 um back gap
================================= =============== ================= ================= =================
router violations                 2,182           2,218             9                 0
func setup after extraction, SS   +29.3 ps        +41.8 ps          +21.8 ps          +50.4 ps
hold after extraction, FF         +5.7 ps         +7.0 ps           +7.2 ps           +6.1 ps
================================= =============== ================= ================= =================

The last run's global route left 4 gcell edges one track over the derated capacity and none short of tracks. The
tree added 4,649 hold buffers and global-route repair 2,426 more; 104,362 cells were placed after the tree.
Detailed routing took under 5 minutes and left 873 mm of wire, 92 mm of it on M7 and none above. The flow through
routing took 6 minutes 45 seconds on 4 threads. Slack here is the flow's own estimate on typical-only SRAM views.
The sign-off command's figures for this layout are in ``signoff_01.rst``.
