Sign-off 06: make signoff on release 1.3
========================================

``make signoff`` ran on a clean clone of ``831af94`` (release 1.3, spare cells in the base), with the sign-off command
at ``-j 4`` and ``--record``. It rebuilt every stage from synthesis to GDS in 8 minutes, ran the whole sign-off, and
then ran the project's own checks on the final netlist and layout, in 97 minutes in all. The sign-off ended::

   SIGNOFF PASS toe_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone stood in the build machine's cache folder, where the locked limits' folder is not beside it, so the lock
check had nothing to compare and read as not applicable. ``signoff lock`` in the working checkout passed, and the
change's sign-off of release 1.3.1 runs the lock check from a clone beside them.

============================================ ======================== ======================== =================
Figure                                       signoff_05 (release 1.2) signoff_06 (release 1.3) Limit
============================================ ======================== ======================== =================
Verdict                                      PASS, 29 checks          PASS, 28 checks (lock    --
                                                                      not applicable)
Setup slack at SS, func, capture, mbist      +54.1 ps                 +33.7 ps                 0, and 24 ps kept
Setup slack at SS, shift                     +2,129.5 ps              +2,119.0 ps              0
Hold slack at FF, every mode                 +11.5 ps                 +12.0 ps                 0
Hold slack at SS, func and shift             +33.3, +25.3 ps          +38.1, +34.8 ps          0
Clock slew at TT                             34.2 ps                  34.9 ps                  60 ps
Static IR drop, VDD and VSS                  1.19%, 1.32%             1.19%, 1.32%             2.4%
Power on the workload, leakage               81.8 mW, 1.92 mW         81.3 mW, 1.86 mW         --
Cells synthesized                            75,611                   75,611                   about 48,000
Cells placed, with spares                    90,044                   91,037                   --
Cells placed, without spares                 90,044                   89,597                   --
Standard-cell area placed                    15,065 um2               15,192 um2               --
Utilization placed                           61.4%                    61.7%                    54% to 64%
Hold cells                                   1,923                    1,948                    --
SLVT share                                   9.4%                     2.8%                     25%
Wire length                                  918.7 mm                 923.1 mm                 --
Mutants caught, all and control              26 of 30, 20 of 20       26 of 30, 20 of 20       85%, 70%
Workload: header, segment rate               1.0000, 0.9983           1.0000, 0.9983           0.999, 0.995
Workload: ACK, CRC latency                   5, 7                     5, 7                     7, 10
============================================ ======================== ======================== =================

Why setup moved
---------------

The place stage's output is release 1.2's cell for cell: all 91,027 of its components have the same master, place
and orientation, and the spares only fill free sites after it. The clock tree stage is the first to see them. Its
buffers and the hold cells of the stages after it are legalized around 1,440 more cells, so the tree's leaves and the
repairs differ, and the ports' budgets count from a different mean clock arrival. The worst setup path now runs from
``pay_tuser[132]`` into the segmenter's look-ahead registers, 20.4 ps below release 1.2's worst::

   pay_tuser[132] -> u_seg.u_input.look[1][6]$_DFFE_PP_/D, func, SS
     input delay 540.0 ps after the reference register u_txo.u_tx_state.u_tx_bank[0].cache_word_q[71] (381.2 ps)
     hold21857 (HB3xp67, 76.7 ps) at the port, then nine gates of the look-ahead count
     data arrival 1,440.8 ps, required 1,474.5 ps, slack +33.7 ps

Release 1.2's worst path ran from ``pay_tuser[0]`` into a transmit bank's address at +54.1 ps. The paths from the
payload inputs carry hold cells because their least input delay is 0 from a register near the mean arrival, and this
one's 77 ps hold cell is the difference. Setup stays above 24 ps (2% of the period) in every mode, and hold at FF rose
by 0.5 ps. The flow's own figures on its extraction were +30.7 ps of setup and +12.3 ps of hold.

The spares add 1,440 placed cells (1.58%), 127 um2 of cell area and 0.3 points of utilization. Power fell by 0.5 mW
and the drop did not move. Leakage fell by 58 uW, because repair swapped fewer cells to SLVT (2,592 against 8,455).

Project checks
--------------

The project's own checks on the final netlist and layout then passed (``make final-checks``)::

   PASS scan simulation of 16 chains in 20 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 4 runs of the hand-off procedures
   check_floorplan: PASS, 0 of 8 checks failed
   spare report: pass
   damaged-inputs: every check failed on its damaged input
   6 passed, 0 failed

The floorplan check gave 61.3% of the core placed against the 54% start, and 16 chains of 1,408 to 1,409 cells with
one lockup latch, as in release 1.2. The flow's constraint check passed at placement and after the tree with the
spares in.

What was not run: the sign-off's antenna check (the kit has no antenna rules), the frozen table (release 1.3 is no
change of a frozen layout), and the lock check in this clone (above). Every figure that touches an SRAM rests on the
SRAMs' typical-only views and is an estimate.
