Release 1.0
===========

Release 1.0 is commit ``b36db60``. ``make signoff`` ran once on a clean clone of it (``signoff_03.rst``), and
``make handoff``, ``make check-views`` and ``make check-views-damaged`` then ran on the routed database that this run
built, in the same build folder.

Verdict
-------

The sign-off command gave ``SIGNOFF PASS toe_engine: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. The project's own checks on the final netlist passed (scan, reset and BIST simulations, the floorplan check), and
the check that each of them fails on a damaged input passed once its reset damage was moved to a register without an
asynchronous clear (commit ``8def894``, rerun on the same build). The main figures are in ``signoff_03.rst`` and ``signoff.csv``.

Views written
-------------

``make handoff`` wrote these into ``build/flow/handoff/`` in about a minute:

=================================== ============= =====================================================
View                                Size          Content
=================================== ============= =====================================================
``toe_engine.gds``                  169.1 MB      merged layout, the 14 SRAMs as empty cells
``toe_engine.lef``                  166 kB        abstract with 1,064 signal pins and the M9 straps
``toe_engine_slow.lib``             2.83 MB       SS timing view, written in a session of its own
``toe_engine_fast.lib``             2.87 MB       FF timing view, written in a session of its own
``toe_engine_slow.spef``,           90.5 MB each  parasitics of each corner
``toe_engine_fast.spef``
``toe_engine.v``                    13.6 MB       final netlist without physical-only cells
``toe_engine_physical.v``           41.7 MB       final netlist with taps, fillers and supplies
four ``toe_engine_MODE.sdc``        464 to 466 kB ``func``, ``shift``, ``capture``, ``mbist``, with values
``toe_engine_scan.def``             1.6 MB        SCANCHAINS of the 16 chains
``toe_engine_scan_chains.txt``      1.8 MB        the chain table
``toe_engine_scan_protocol.txt``    2.6 kB        test protocol
``toe_engine_tap.txt``              2.3 kB        TAP description with each macro's status bit
15 SVF procedures and their tables  0.9 and 4.3   BIST on all macros and on each macro alone
                                    kB each
=================================== ============= =====================================================

Read-back
---------

The first ``make check-views`` on these views passed 7 of its 8 sections (files, LEF, GDS, SDC, SPEF, scan, TAP) and
failed the Liberty section on one port::

   Liberty slow: 2110 port checks, view minus flat slack: setup -105.7 (rst_n) to -0.2 ps (tdo)
   FAIL liberty: 1 port checks outside -60 to +2 ps: slow max rst_n: model 1112.25 ps, flat 1217.93 ps

The miss was the check's own. For each port it took the first path that the timer returned with one path per
group, not the worst of them, and ``rst_n`` has paths in two groups: the recovery check of the ready registers'
asynchronous clear (slack 1,217.97 ps) and the setup check of the reset synchronizer's first stage (1,149.48 ps).
The view's 92.45 ps arc belongs to the second. An earlier version of this record blamed the ``set_max_delay`` on
``rst_n``, but views written with and without that exception give the same arc, so that explanation was wrong.

The same study showed that the views are not free of derates, as the integration notes had said. Written without
the block's derate, the SS view's input setup and hold arcs move by up to 44.5 ps (``pay_tkeep[3]``), while its
clock-to-output arcs do not change. Clock uncertainty enters only the minimum period of ``clk`` (1,182.19 ps with
it, 1,146.19 ps without). The check now takes the worst slack over every path group and compares both sides with
the block's derates and no uncertainty, allowing 30 ps for a pessimistic view and 2 ps for an optimistic one. The
notes now say what the views carry.

``make check-views`` with the corrected check, on the same views of this build, passed all 8 sections::

   Liberty slow: 2110 port checks, view minus flat slack: setup -10.5 (pay_tid[2]) to +0.1 ps (hdr_data[123]); hold -19.1 (pay_tuser[111]) to +0.2 ps (ack_data[67])
   Liberty fast: 2110 port checks, view minus flat slack: setup -5.5 (pay_tid[2]) to +0.1 ps (pay_tuser[138]); hold -9.3 (pay_tuser[139]) to +0.1 ps (seg_tdata[71])
   check_views: PASS, 8 sections in 385 s

``make check-views-damaged`` then damaged one view in each of six copies, and every copy failed, as it must, the
Liberty copy with ``ack_valid`` 104.2 ps better through the view than flat.

BIST procedure replay
---------------------

``make bist-sim``, part of the final checks, replayed the hand-off's vector tables on the final netlist: the
all-macro procedure passes on clean models, and with one macro's model faulted both the all-macro procedure and that
macro's own procedure name it, while another macro's procedure names none.

Not run
-------

The views were not read into a chip-level flow with a second instance or a JTAG chain with other devices, and the
SVF procedures were replayed only on the block's own TAP. The sign-off command does not judge the views.
