Sign-off 02: make signoff on the frozen RTL
===========================================

``make signoff`` on a clean clone of commit ``8b56c37`` (RTL frozen at ``bf31a36``), with the sign-off command at
``-j 4``. It rebuilt every stage from synthesis to GDS, ran the whole sign-off and then the project's own checks on
the final netlist and layout, in 83 minutes. The sign-off ended::

   SIGNOFF FAIL toe_engine (not signed off): 27 passed; failed: rebuilt; open: mutants; not applicable: frozen,
   antenna, levels, faults, record

The one failure was the committed copy of the bump feed points, which came from an earlier floorplan::

   FAIL  rebuilt      0 of 1 items passed
         fail signoff/toe_engine.power.toml: differs from build/flow/power_sources.toml

The gap between back-to-back macros had moved the extra M9 straps over the register-file columns. Commit ``af712cd``
copies the frozen floorplan's file, and ``--only power,ir,rebuilt`` on the same layout then passed (below). The
mutant check stays open with 22 of 30 mutants caught over all modules (26 needed) and 19 of 20 in control logic.

Every other check passed: lock, design, bench (all 12 runs), coverage, gatesim (every run on the synthesized and the
final netlist, from three random starts and all ones), size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, DRC, LVS, power, IR, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals.

============================================ ============================ =========================================
Figure                                       Value                        Limit
============================================ ============================ =========================================
Setup slack, every mode, SS                  +36.5 ps                     0
Hold slack, every mode, FF                   +10.9 ps                     0
Clock slew at TT                             29.3 ps                      60 ps
Port-register skew                           36.3 ps                      sign-off's limit for ASAP7
Clock latency, skew                          367 ps, 47 ps                --
Static IR drop                               1.82% VDD, 1.72% VSS         2.4%
                                             (1.23%, 1.13% on rerun)
Power on the workload                        124.0 mW (89.9 on rerun)     --
Lines and branches covered                   99.3%, 96.3%                 90%
Placed cells (no fill, taps or decaps)       112,200 (90,300 synthesized) about 48,000 planned
SLVT share                                   3.1% (3,481 cells)           25%
Utilization, cell area                       62.5%, 16,967 um2            --
Die                                          172.044 x 258.120 um         1.5:1 aspect
Wire length                                  909.5 mm, none above M7      signals on M1 to M7
============================================ ============================ =========================================

The tree inserted 5,508 hold buffers, global-route repair 2,332 and repair on the extracted routes 1,916, so about
9,760 of the placed cells hold the SRAM inputs and the short scan paths. ``NUM_CONTEXTS`` is already at 8, the least
that the plan allows, so the count cannot come nearer to 48,000 by that lever.

The project's own checks on the final netlist and layout all passed, and each failed on its damaged input::

   PASS scan simulation of 16 chains in 14 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 2 runs
   check_floorplan: PASS, 0 of 8 checks failed
   damaged-inputs: every check failed on its damaged input
   5 passed, 0 failed

The scan simulation starts from all X with the SRAM models returning X, shifts a flush and a random pattern through
all 16 chains (1,413 to 1,414 cells, one lockup latch), captures, and finds no X at any scan output. The BIST run
passes on all 14 macros through the TAP, and a run with a stuck bit in the model of transmit bank 2 reports that
macro alone.

The power figure counted 2.5 mW on top of each SRAM's view, which already gives 4.6 mW for each register file and
2.36 mW for each RAM on the workload. Commit ``d7e6680`` adds only the RAMs' difference to 2.5 mW, as the plan says.
The rerun of power, IR and the rebuilt view on the same layout (``signoff run ... --only power,ir,rebuilt --record``
on ``d7e6680``) passed all three and gave 89.9 mW, with a static drop of 1.23% on VDD and 1.13% on VSS. It renewed
the power figure in ``runs/signoff.csv``, which ``make signoff`` writes with ``--record``. These figures, and every path that
touches an SRAM, rest on the SRAMs' typical-only views and are estimates. The hand-off views (``make handoff``) were written from a layout of the same RTL and scripts in another build
folder, and the sign-off command does not judge them.
