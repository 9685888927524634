Sign-off 05: make signoff on release 1.2
========================================

``make signoff`` ran twice on clean clones for release 1.2, each with the sign-off command at ``-j 4`` and
``--record``. The first, on the fourth freeze, passed every check but left setup under 2% of the period. The second,
on ``47962a6`` (release 1.2), carries the fix of its cause in the clock tree stage. Both rebuilt every stage from
synthesis to GDS and then ran the project's own checks on the final netlist and layout.

First run: setup below 2% of the period
---------------------------------------

``make signoff`` on a clean clone of ``40a5732`` (the fourth freeze) rebuilt every stage in 8 minutes and ran the
whole sign-off in 66 minutes in all. It ended ``SIGNOFF PASS toe_engine: 29 passed``, with hold at +9.6 ps, but setup
at +22.6 ps in func, capture and mbist, which is under the 24 ps (2% of the period) that no mode may go below. The
worst path ran from ``pay_tuser[0]`` into the address of transmit bank 2::

   pay_tuser[0] -> u_txo.u_tx_state.u_tx_bank[2].u_ram.u_macro/addr_in[0], func, SS
     input delay 540.0 ps after the reference register u_seg.u_fold.store_side[524] (381.3 ps)
     data arrival 1297.6 ps, macro clock 201.5 ps after the edge, slack +22.6 ps

The tree stage had hung bank 2's clock on a leaf four levels down at 234.9 ps, 84 ps ahead of the aim of 319.4 ps,
because the leaf nearest the macro came later than the aim by more than that. The macro's setup time then counted
from an edge 180 ps before the reference that the port budget starts from. The tree stage now delays each SRAM
clock with clock delay buffers until it lands within 15 ps of the aim (``47962a6``). Bank 2 takes three buffers and
arrives at 335.4 ps. On the same placement the tree stage's repair leaves +32.9 ps of setup into the macros against
+3.9 ps, and +20.7 ps of hold into them against +36.2 ps, and the routed flow's setup at SS rises from +23.3 to
+49.9 ps.

The first run's other checks all passed. The mutant check caught 26 of 30 and 20 of 20 in control logic, and the
project's own checks on its final netlist passed.

Release run
-----------

``make signoff`` on a clean clone of ``47962a6`` took 102 minutes. A first attempt of the same run stopped when the
build machine's disk filled during the DRC, and the run was started again from a clean build folder. The sign-off
ended::

   SIGNOFF PASS toe_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================================ ======================== ======================== =================
Figure                                       signoff_04 (release 1.1) signoff_05 (release 1.2) Limit
============================================ ======================== ======================== =================
Verdict                                      PASS, 29 checks          PASS, 29 checks
Setup slack at SS, func, capture, mbist      +54.7 ps                 +54.1 ps                 0, and 24 ps kept
Setup slack at SS, shift                     +2,084.1 ps              +2,129.5 ps              0
Hold slack at FF, every mode                 +11.4 ps                 +11.5 ps                 0
Clock slew at TT                             32.7 ps                  34.2 ps                  60 ps
Static IR drop, VDD and VSS                  1.23%, 1.13%             1.19%, 1.32%             2.4%
Power on the workload                        88.8 mW                  81.8 mW                  --
Leakage at TT                                1.90 mW                  1.92 mW                  --
Cells synthesized, placed                    89,321, 101,809          75,611, 90,044           about 48,000
Standard-cell area placed                    16,047 um2               15,065 um2               --
Utilization placed                           60.0%                    61.0%                    54% to 64%
Hold cells                                   1,304                    1,923                    --
SLVT share                                   6.0%                     9.4%                     25%
Die                                          172.044 x 258.120 um     167.400 x 251.100 um     44,410 um2
Die area                                     44,408 um2               42,034 um2               44,410 um2
Wire length                                  931.2 mm                 918.7 mm                 --
Mutants caught, all and control              27 of 30, 20 of 20       26 of 30, 20 of 20       85%, 70%
Lines and branches covered                   99.2%, 96.0%             99.2%, 96.0%             90%
Workload: header, segment rate               1.0000, 0.9983           1.0000, 0.9983           0.999, 0.995
Workload: ACK, CRC latency                   5, 7                     5, 7                     7, 10
============================================ ======================== ======================== =================

The worst setup paths run from ``pay_tuser`` into the transmit banks' addresses, at +54.1 ps, 0.6 ps below release
1.1's margin, which was set by the segmenter's size registers into the look-ahead counts. Hold at FF is +11.5 ps.

Cells by unit are in the plan's Size table. The placed count fell by 11,765 cells and the standard-cell area by
983 um2, mostly from the clock-gated storage (``area_02.rst``). Hold cells rose from 1,304 to 1,923:

=================== ========== ============ ========= ==========
Class               Tree       Global route Total     1.1 total
=================== ========== ============ ========= ==========
SRAM input pins     1          3            4         6
scan inputs         46         139          185       85
functional regs     371        600          971       775
ports               336        228          564       424
logic               5          194          199       14
total               759        1,164        1,923     1,304
=================== ========== ============ ========= ==========

The paths from input ports, whose least delay of 0 counts from a register near the mean clock arrival, draw most of
them, as ``hold_cells_02.rst`` found. That record's fix at the cause was not kept, because on this RTL it took 28 ps
of setup. Power on the workload fell from 88.8 to 81.8 mW; the gated entries take no clock while they hold.

The project's own checks on the final netlist and layout then passed (``make final-checks``)::

   PASS scan simulation of 16 chains in 15 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 4 runs of the hand-off procedures
   check_floorplan: PASS, 0 of 8 checks failed
   damaged-inputs: every check failed on its damaged input
   5 passed, 0 failed

The floorplan check gave 61.0% of the core placed against the 54% start, 8,455 of 90,044 cells (9.4%)
SLVT, and 16 chains of 1,408 to 1,409 cells with one lockup latch.

What was not run: the sign-off's antenna check (the kit has no antenna rules) and the frozen table (this is no ECO of a
frozen layout). Every figure that touches an SRAM rests on the SRAMs' typical-only views and is an estimate.
