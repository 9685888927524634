Release 1.1
===========

Release 1.1 is commit ``c25d05d``. It carries one RTL change over release 1.0 (``b36db60``): a first beat whose
transmit-state read waited is counted among its context's beats ahead of the look-ahead count, so that a beat of the
same response taken three edges later gets its own count (third freeze, ``rtl_freeze.rst``). It also carries the
bench's new checks of the look-ahead and of first beats that wait, the segmenter unit run ``waited_two_beat``, and
the corrected read-back check of the Liberty views. ``make signoff`` ran once on a clean clone of it
(``signoff_04.rst``), and ``make handoff-checks`` (``make handoff``, ``make check-views`` and ``make
check-views-damaged``) then ran on the routed database that this run built, in the same build folder.

Verdict
-------

The sign-off command gave ``SIGNOFF PASS toe_engine: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. The project's own checks on the final netlist passed (scan, reset and BIST simulations, the floorplan
check), and so did the check that each of them fails on a damaged input. Setup closed at +54.7 ps and hold at
+11.4 ps in every mode. The main figures are in ``signoff_04.rst`` and ``signoff.csv``.

Views written
-------------

``make handoff`` wrote these into ``build/flow/handoff/``:

=================================== ============= =====================================================
View                                Size          Content
=================================== ============= =====================================================
``toe_engine.gds``                  171.0 MB      merged layout, the 14 SRAMs as empty cells
``toe_engine.lef``                  166 kB        abstract with 1,064 signal pins and the M9 straps
``toe_engine_slow.lib``             2.84 MB       SS timing view, written in a session of its own
``toe_engine_fast.lib``             2.89 MB       FF timing view, written in a session of its own
``toe_engine_slow.spef``,           90.4 MB each  parasitics of each corner
``toe_engine_fast.spef``
``toe_engine.v``                    13.6 MB       final netlist without physical-only cells
``toe_engine_physical.v``           41.7 MB       final netlist with taps, fillers and supplies
four ``toe_engine_MODE.sdc``        466 to 468 kB ``func``, ``shift``, ``capture``, ``mbist``, with values
``toe_engine_scan.def``             1.6 MB        SCANCHAINS of the 16 chains
``toe_engine_scan_chains.txt``      1.8 MB        the chain table
``toe_engine_scan_protocol.txt``    2.6 kB        test protocol
``toe_engine_tap.txt``              2.3 kB        TAP description with each macro's status bit
15 SVF procedures and their tables  0.9 and 4.3   BIST on all macros and on each macro alone
                                    kB each
=================================== ============= =====================================================

Read-back
---------

``make check-views`` passed all 8 sections (files, LEF, GDS, SDC, SPEF, Liberty, scan, TAP) in 612 s. The Liberty
views, compared port by port with the flat netlist and its SPEF under the block's derates on both sides::

   Liberty slow: 2110 port checks, view minus flat slack: setup -11.9 (pay_tid[2]) to +0.1 ps (pay_tlast); hold -18.4 (pay_tuser[139]) to +0.2 ps (scan_in[7])
   Liberty fast: 2110 port checks, view minus flat slack: setup -6.2 (pay_tid[1]) to +0.1 ps (trst_n); hold -9.3 (pay_tuser[139]) to +0.2 ps (scan_in[7])
   check_views: PASS, 8 sections in 612 s

In capture and shift, OpenSTA left 7,010 endpoints behind test-enabled clock gates unclocked, as the integration
notes describe. ``make check-views-damaged`` then damaged one view in each of six copies, and every copy failed in its
own section, as it must.

BIST procedure replay
---------------------

``make bist-sim``, part of the final checks, replayed the hand-off's vector tables on the final netlist: the
all-macro procedure passes on clean models, and with one macro's model faulted both the all-macro procedure and that
macro's own procedure name it, while another macro's procedure names none.

Not run
-------

The views were not read into a chip-level flow with a second instance or a JTAG chain with other devices, and the
SVF procedures were replayed only on the block's own TAP. The sign-off command does not judge the views.
