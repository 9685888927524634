Sign-off 04: make signoff on release 1.1
========================================

``make signoff`` on a clean clone of commit ``c25d05d`` (release 1.1; RTL frozen at ``4a05001`` with the look-ahead
count of a waiting first beat), with the sign-off command at ``-j 4`` and ``--record``. It rebuilt every stage from
synthesis to GDS, the ECO stage included, ran the whole sign-off and then the project's own checks on the final
netlist and layout, in 109 minutes. The sign-off ended::

   SIGNOFF PASS toe_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================================ ======================== ======================== =================
Figure                                       signoff_03 (release 1.0) signoff_04 (release 1.1) Limit
============================================ ======================== ======================== =================
Verdict                                      PASS, 29 checks          PASS, 29 checks
Setup slack, every mode, SS                  +28.8 ps                 +54.7 ps                 0
Hold slack, every mode, FF                   +12.6 ps                 +11.4 ps                 0
Clock slew at TT                             36.3 ps                  32.7 ps                  60 ps
Port register skew, ``clk``, SS              16.9 ps                  25.9 ps                  60.2 ps
Static IR drop, VDD and VSS                  1.24%, 1.12%             1.23%, 1.13%             2.4%
Power on the workload                        89.1 mW                  88.8 mW                  --
Mutants caught, all and control              27 of 30, 18 of 20       27 of 30, 20 of 20       85%
Lines and branches covered                   99.2%, 96.0%             99.2%, 96.0%             90%
Cells synthesized, placed                    89,619, 102,107          89,321, 101,809          about 48,000
Hold cells                                   1,403                    1,304                    --
SLVT share                                   8.6%                     6.0%                     25%
Die                                          172.044 x 258.120 um     172.044 x 258.120 um     44,410 um2
Wire length                                  933.7 mm                 931.2 mm                 --
Workload: header, segment rate               1.0000, 0.9983           1.0000, 0.9983           0.999, 0.995
Workload: ACK, CRC latency                   5, 7                     5, 7                     7, 10
============================================ ======================== ======================== =================

The worst setup paths still run from the segmenter's size registers into the look-ahead counts
(``u_seg.u_control.sized_nb[0]`` to ``u_seg.u_input.look[5][2]``, +54.7 ps). The fix adds no input to the look-ahead
index's sum, and the 26 ps gained against release 1.0 come from placement of an almost equal netlist, as the
placement run of the fix (+67.75 against +66.65 ps on the parent) had suggested. DRC, LVS (SRAMs as black boxes), the
crossings and the equivalence of the final netlist with the RTL pass as before.

The mutant check drew the same 30 and 20 mutants. Control logic is now caught in full, since the bench's contexts
run follows every context's look-ahead and first beats whose transmit-state read waits (``mutants_01.rst``). Over
all modules 1, 7 and 9 survive, and none of them can reach the ports outside test mode.

The project's own checks on the final netlist and layout then passed (``make final-checks``)::

   PASS scan simulation of 16 chains in 22 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 4 runs of the hand-off procedures
   check_floorplan: PASS, 0 of 8 checks failed
   damaged-inputs: every check failed on its damaged input
   5 passed, 0 failed

The floorplan check gave 60.0% of the core placed against the 54% start, 6,149 of 101,809 cells (6.0%) SLVT, and
16 chains of 1,408 to 1,409 cells with one lockup latch.

What was not run: the sign-off's antenna check (the kit has no antenna rules) and the frozen table (this is no ECO
of a frozen layout). Every figure that touches an SRAM rests on the SRAMs' typical-only views and is an estimate.
