Sign-off 03: make signoff on release 1.0
========================================

``make signoff`` on a clean clone of commit ``b36db60`` (release 1.0; RTL frozen at ``495d295`` with the redesigned
segmenter input), with the sign-off command at ``-j 4`` and ``--record``. It rebuilt every stage from synthesis to
GDS, the ECO stage included, ran the whole sign-off and then the project's own checks on the final netlist and
layout. The sign-off ended::

   SIGNOFF PASS toe_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

An earlier ``make signoff`` on ``2a1366e``, one commit before, failed the crossings check on the new asynchronous
clear of the two ready registers, which its configuration did not list (the entry had been dropped after a check on
an older layout)::

   FAIL  crossings    11 of 14 items passed, 447 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_seg.u_input.pay_tready (clk)

Commit ``b36db60`` lists it again, with its reason, and changes nothing else. That run was stopped once every other
check had passed up to DRC, because this run repeats it on the same layout (the two final DEFs and synthesized
netlists are the same byte for byte).

============================================ ======================== ======================== =================
Figure                                       signoff_02 (frozen RTL)  signoff_03 (release 1.0) Limit
============================================ ======================== ======================== =================
Verdict                                      FAIL (rebuilt), mutants  PASS, 29 checks
                                             open
Setup slack, every mode, SS                  +36.5 ps                 +28.8 ps                 0
Hold slack, every mode, FF                   +10.9 ps                 +12.6 ps                 0
Clock slew at TT                             29.3 ps                  36.3 ps                  60 ps
Static IR drop, VDD and VSS                  1.23%, 1.13%             1.24% VDD, 1.12% VSS     2.4%
Power on the workload                        89.9 mW                  89.1 mW                  --
Mutants caught, all and control              22 of 30, 19 of 20       27 of 30, 18 of 20       85%
Lines and branches covered                   99.3%, 96.3%             99.2%, 96.0%             90%
Cells synthesized, placed                    90,300, 112,200          89,619, 102,107          about 48,000
Hold cells                                   9,776                    1,403                    --
SLVT share                                   3.1%                     8.6%                     25%
Die                                          172.044 x 258.120 um     172.044 x 258.120 um     44,410 um2
Wire length                                  909.5 mm                 933.7 mm                 --
Workload: header, segment rate               1.0000, 0.9981           1.0000, 0.9983           0.999, 0.995
Workload: ACK, CRC latency                   5, 8                     5, 7                     7, 10
============================================ ======================== ======================== =================

Setup margin moved from +36.5 to +28.8 ps. The worst paths now end at the look-ahead count registers of the redesigned
input (``u_seg.u_control.sized_*`` to ``u_seg.u_input.look[*]``), a path of about 1.08 ns of logic that the
two-cycle count added. The same RTL laid out by the flow before the hold-cell work gave +53.6 ps at sign-off, so a
part of the change is placement. Hold rose from +10.9 to +12.6 ps with a sixth of the hold cells, because the scan
chains now follow the clock tree and the kit's delay cells serve hold repair (``hold_buffers.rst``).

The mutant check catches 27 of 30 mutants. Its survivors are a BIST address bit during reset, which no port can see,
and three in the redesigned input (a tid's stream flag, the look-ahead load of another tid, and the lost port read),
which change ``pay_tready`` only in cases that the bench does not yet produce on demand (``mutants_01.rst``).

The project's own checks on the final netlist and layout then ran (``make final-checks``)::

   PASS scan simulation of 16 chains in 18 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 4 runs of the hand-off procedures
   check_floorplan: PASS, 0 of 8 checks failed
   final-checks: damaged-inputs failed
   4 passed, 1 failed

The damaged run of the reset simulation fed the ``hdr_ready`` register its own output, so that it would keep its
unknown start through every reset. That register now clears asynchronously on ``rst_n``, so the damaged netlist came
out of reset clean and passed, and the check did not see its bad input fail. Commit ``8def894`` moves the damage to
the ``ack_valid`` register, and ``make damaged-inputs`` on the same build then ended with "every check failed on its
damaged input" (the damaged reset run with 116 misses). The floorplan check gave 60.1% of the core placed against the
54% start, 8,733 of 102,107 cells (8.6%) SLVT, and 16 chains of 1,408 to 1,409 cells with one lockup latch.

What was not run: the sign-off's antenna check (the kit has no antenna rules) and the frozen table (this is no ECO
of a frozen layout). Every figure that touches an SRAM rests on the SRAMs' typical-only views and is an estimate.

