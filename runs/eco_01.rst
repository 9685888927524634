ECO 01: the ECO stage on the routed layout
==========================================

The flow now ends with an ECO stage (``make eco``, ``flow/eco.tcl``) between routing and the GDS merge, and the
final DEF and netlist come from it. The stage reads ``5_route.odb``, times all four modes at SS and FF on extracted
wires, and counts the endpoints that miss setup or hold and the nets over the slew, capacitance or fanout limits.
With none, it copies the routed database, DEF and netlist to ``6_eco`` unchanged and says so. Otherwise it removes
the fillers, opens an incremental global route, runs ``repair_design`` and setup and hold repair (hold with the
kit's delay cells), legalizes, destroys the wires of every net on a new, resized or moved cell, closes the global
route, routes those nets in detail, and places the fillers again. It stops with an error on any router violation
or antenna fault. It times on the flow's own extraction with the platform's rules, not on the sign-off's parasitics,
so that it needs no sign-off run.

Run on the flow of this series
------------------------------

``make final`` at 4 threads on the frozen RTL, with the chain order and delay cells of the run record Hold cells and
buffers. The routing stage's own repair on extracted wires had left nothing, and the stage passed the layout on::

   flow: scene slow setup 29.9 ps, hold 34.4 ps
   flow: scene fast setup 265.5 ps, hold 12.1 ps
   flow: setup 29.9 ps, hold 12.0 ps; violations: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout
   flow: ECO: nothing to fix, the routed layout passes through unchanged

The other six scenes read alike. The stage took under a minute with the extraction, and ``final.def`` and
``final.v`` are the routing stage's files byte for byte. On the present RTL, with the redesigned segmenter input, the
stage again found nothing to fix (setup +22.5 ps, hold +12.0 ps) and passed the layout on.

Repair path
-----------

The repair path was run once on the same routed layout in a scratch folder, with a copy of the script that skips the
test and asks hold repair for 12 ps, so that it has work. It is not part of the flow::

   [INFO RSZ-0132] Resized 10 instances.
   [INFO RSZ-0032] Inserted 172 hold buffers.
   flow: ECO changed 183 cells and removed 0, 365 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   flow: 0 routing violations, 0 antenna faults after the ECO

The detailed router rerouted the 365 nets in a few seconds, and the whole run took 1 min 20 s at 4 threads. The
incremental global route kept every other net's route, so no net outside the changed ones was touched.

========================== ================= =================
Figure                     Before            After
========================== ================= =================
setup at SS, flow          +29.9 ps          +29.9 ps
hold at FF, flow           +12.0 ps          +14.5 ps
hold cells added           --                172
cells resized              --                10
nets routed again          --                365
router violations          0                 0
antenna faults             0                 0
========================== ================= =================

Not checked: the sign-off's timing and the DRC and LVS of a layout that the repair path changed. The slack figures
in this record are the flow's, on its own extraction.
