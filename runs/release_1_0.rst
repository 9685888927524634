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

``make check-views`` passed 7 of its 8 sections (files, LEF, GDS, SDC, SPEF, scan, TAP) and failed the Liberty
section on one port::

   Liberty slow: 2110 port checks, view minus flat slack: setup -105.7 (rst_n) to -0.2 ps (tdo)
   FAIL liberty: 1 port checks outside -60 to +2 ps: slow max rst_n: model 1112.25 ps, flat 1217.93 ps

The SS view gives ``rst_n`` 105.7 ps less setup slack than the flat design, beyond the check's 60 ps allowance for a
pessimistic view. ``rst_n`` now also clears the two ready registers asynchronously, and the constraints bound its
paths by ``set_max_delay 1200 -ignore_clock_latency``. A Liberty view cannot hold that exception, so the view carries
the paths as a setup arc of 92.45 ps against ``clk`` (SS, slowest slew), and its required time is the period less that
arc, 1,204.70 - 92.45 = 1,112.25 ps, where the flat design keeps the exception and gives 1,217.93 ps. The view is only
pessimistic there (no arc reads better than the flat design by more than 0.2 ps), so it costs the chip margin on
``rst_n`` and hides no miss. The chip should bound ``rst_n`` at its own level as the block's constraints do. The item
stays open in ``signoff/pending``, since the read-back check fails on it.

``make check-views-damaged`` then damaged one view in each of six copies, and every copy failed, as it must.

BIST procedure replay
---------------------

``make bist-sim``, part of the final checks, replayed the hand-off's vector tables on the final netlist: the
all-macro procedure passes on clean models, and with one macro's model faulted both the all-macro procedure and that
macro's own procedure name it, while another macro's procedure names none.

Not run
-------

The views were not read into a chip-level flow with a second instance or a JTAG chain with other devices, and the
SVF procedures were replayed only on the block's own TAP. The sign-off command does not judge the views.
