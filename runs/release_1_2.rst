Release 1.2
===========

Release 1.2 is commit ``47962a6``. It recovers area over release 1.1 (``c25d05d``) without changing anything seen at
the ports. The storage that is written one entry at a time (the segment queue, each context's running CRC, send
sequence and CRC enable, and the transmit write-back stores) loads through clock gates instead of holding through a
multiplexer, and synthesis runs at effort ``high``. The RTL was frozen again (``rtl_freeze.rst``, fourth freeze), the
outline was derived again from its netlist by the plan's rule, and the clock tree stage now delays an SRAM clock that
a tree level puts far ahead of its aim. ``make signoff`` ran on a clean clone of it (``signoff_05.rst``), and ``make
handoff-checks`` then ran on a copy of the same build: its flow was rebuilt in another folder from the same commit
and gave a byte-identical final DEF. The read-back's SDC section needed a fix of the check itself (``5f1583e``), which
is described below.

Verdict
-------

The sign-off command gave ``SIGNOFF PASS toe_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record``. The project's own checks on the final netlist passed (scan, reset
and BIST simulations, the floorplan check), and so did the check that each of them fails on a damaged input. Setup
closed at +54.1 ps and hold at +11.5 ps in every mode. The main figures are in ``signoff_05.rst`` and
``signoff.csv``.

============================================ ======================== ======================== =================
Figure                                       Release 1.1              Release 1.2              Limit
============================================ ======================== ======================== =================
Cells synthesized                            89,321                   75,611                   about 48,000
Cells placed                                 101,809                  90,044                   --
Standard-cell area placed                    16,047 um2               15,065 um2               --
Die, die area                                172.044 x 258.120 um,    167.400 x 251.100 um,    44,410 um2
                                             44,408 um2               42,034 um2
Utilization placed                           60.0%                    61.0%                    54% to 64%
Power and leakage on the workload            88.8 mW, 1.90 mW         81.8 mW, 1.92 mW         --
Setup at SS, func, capture, mbist, shift     +54.7, +54.7, +54.7,     +54.1, +54.1, +54.1,     0
                                             +2,084.1 ps              +2,129.5 ps
Hold at FF, every mode                       +11.4 ps                 +11.5 ps                 0
Hold cells                                   1,304                    1,923                    --
Wire length                                  931.2 mm                 918.7 mm                 --
Static IR drop, VDD and VSS                  1.23%, 1.13%             1.19%, 1.32%             2.4%
============================================ ======================== ======================== =================

Views written
-------------

``make handoff`` wrote these into ``build/flow/handoff/``:

=================================== ============= =====================================================
View                                Size          Content
=================================== ============= =====================================================
``toe_engine.gds``                  158.3 MB      merged layout, the 14 SRAMs as empty cells
``toe_engine.lef``                  166 kB        abstract with 1,064 signal pins and the M9 straps
``toe_engine_slow.lib``             2.81 MB       SS timing view, written in a session of its own
``toe_engine_fast.lib``             2.85 MB       FF timing view, written in a session of its own
``toe_engine_slow.spef``,           83.4 MB each  parasitics of each corner
``toe_engine_fast.spef``
``toe_engine.v``                    12.2 MB       final netlist without physical-only cells
``toe_engine_physical.v``           37.0 MB       final netlist with taps, fillers and supplies
four ``toe_engine_MODE.sdc``        464 to 466 kB ``func``, ``shift``, ``capture``, ``mbist``, with values
``toe_engine_scan.def``             1.6 MB        SCANCHAINS of the 16 chains
``toe_engine_scan_chains.txt``      1.7 MB        the chain table
``toe_engine_scan_protocol.txt``    2.6 kB        test protocol
``toe_engine_tap.txt``              2.3 kB        TAP description with each macro's status bit
15 SVF procedures and their tables  0.9 and 4.3   BIST on all macros and on each macro alone
                                    kB each
=================================== ============= =====================================================

Read-back
---------

``make check-views`` passed all 8 sections (files, LEF, GDS, SDC, SPEF, Liberty, scan, TAP) in 516 s. The LEF
holds the new outline and straps, and the GDS's top cell equals it::

   KLayout: GDS top toe_engine 167.400 x 251.100 um equals the LEF outline; empty cells fakeram_256x128 fakeram_256x64 fakeregfile_128x64; 1075 LEF pin shapes each covered and labelled in the GDS
   Liberty slow: 2110 port checks, view minus flat slack: setup -11.8 (pay_tkeep[24]) to +0.1 ps (pay_tuser[75]); hold -18.6 (tms) to +0.2 ps (pay_tuser[2])
   Liberty fast: 2110 port checks, view minus flat slack: setup -6.0 (pay_tid[3]) to +0.1 ps (scan_in[13]); hold -9.4 (tms) to +0.1 ps (seg_tuser[2])
   check_views: PASS, 8 sections in 516 s

In capture and shift, OpenSTA left 12,897 endpoints behind test-enabled clock gates unclocked, as the integration
notes describe, against 7,010 in release 1.1, because 41 more gates hold registers. ``make check-views-damaged``
then damaged one view in each of six copies, and every copy failed in its own section, as it must.

The first read-back on these views stopped in its SDC section with a Python error in shift. The loop that collects
the four modes' results, which run in parallel, bound its count to the name of the function that tells whether a
register sits behind a test-enabled gate, so a mode still running after the first result called a number. With more
registers behind gates, shift now ran long enough to meet it. The check keeps the two names apart since ``5f1583e``,
and the whole read-back above ran with that fix.

BIST procedure replay
---------------------

``make bist-sim``, part of the final checks, replayed the hand-off's vector tables on the final netlist: the
all-macro procedure passes on clean models, and with one macro's model faulted both the all-macro procedure and that
macro's own procedure name it, while another macro's procedure names none.

Not run
-------

The views were not read into a chip-level flow with a second instance or a JTAG chain with other devices, and the
SVF procedures were replayed only on the block's own TAP. The sign-off command does not judge the views.
