Sign-off 09, release 2.0.2
==========================

Release 2.0.2 repairs the ten defects of release 2.0.1 that the run record Repair 01 lists, and the same pattern
where it occurred elsewhere, in one change of the RTL. ``make signoff`` (4 threads) on a clean clone of the commit
rebuilt the block at 900 MHz from synthesis to a routed GDS in release 1.3's outline and pins, ran the whole
sign-off with ``signoff/toe_engine_900mhz.toml`` and ``--record``, and then the project's own checks on the final
netlist and layout. No ECO patch or metal-only change was needed: the layout is new.

First runs
----------

Two runs on earlier commits of the repair, ``d75513c`` and ``55a6852``, passed every check but one::

   FAIL  mutants      1 of 2 items passed, 3499 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 30 (all): rtl/toe_order.sv:465: u_txo.u_order.rel_pop stuck at 0 in
                 'rel_fill_q - 2'(rel_pop)', in the logic of u_txo.u_order.push_slot
   SIGNOFF FAIL toe_engine_900mhz (not signed off): 28 passed; failed: mutants

The other four survivors are on logic that no port shows at ``NUM_CONTEXTS`` 8, by arguments from the RTL, not by
proofs. Survivor 5 clears a flag of the control stage's working copy that matters only before the first beat after a
reset, 8 changes the reset value of the BIST address, which is loaded again before any access, 10 inverts a tid
flag of the entries above ``NUM_CONTEXTS``, and 16 lowers by 8 bytes the floor under which the sizing stage sizes the
next segment ahead, whose own sizes then still come in time (a hand-made copy passed streams of two to four segments
at every MSS from 128 to 256 with the last segment just below the floor). Survivor 30 writes a release made in the cycle in which
another leaves the two-entry release queue into the wrong slot, which no bench reached, because no release waited
in the queue while the next was made. The ordered-bound bench's new test ``release_stall`` sends unfenced sends back
to back and fenced ones held behind a read request while ``ack_ready`` falls for 1 to 12 cycles at random, and
checks every release in every field. It fails on a copy of the RTL with the mutation made by hand and passes on the
RTL, and the mutant check then caught 26 of 30. The same runs also showed that a completion releasing a long list
held queued operations back, which the sequencer change of ``3975899`` mends (run record Repair 01).

=================================== ============== ============== ==============
Figure                              ``d75513c``    ``55a6852``    Target
=================================== ============== ============== ==============
setup at SS, func                   +28.9 ps       +30.7 ps       at least +22 ps
hold at FF                          +7.2 ps        +12.9 ps       closed
placed cells                        91,283         92,395         --
mutants, all                        25 of 30       25 of 30       85%
=================================== ============== ============== ==============

The run of release 2.0.2
------------------------

``make signoff`` (4 threads) on a clean clone of commit ``95f1fba`` took 110 minutes, beside a CI run and helper
simulations on the same machine::

   PASS  slack        87 of 87 items passed, 1564 s
   PASS  coverage     3 of 3 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 3888 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   SIGNOFF PASS toe_engine_900mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a run that writes the record, and ``runs/signoff.csv`` now holds this run's
figures under ``toe_engine_900mhz``. The project's final checks passed 9 of 9 (scan, reset, BIST, two-engine chain and
directed netlist simulations, floorplan, pins against release 1.3's table, spares, damaged inputs).

=================================== ====================== ====================== ================================
Figure                              Release 2.0.2          Release 2.0.1          Target
=================================== ====================== ====================== ================================
setup at SS, func, capture, mbist   +22.9 ps               +35.5 ps               at least +22.2 ps (2% of 1,111.1)
setup at SS, shift                  +2,076.9 ps            +2,150.3 ps            closed
hold at FF / SS, every mode         +12.8 / +38.7 ps       +12.7 / +36.9 ps       closed
clock slew at TT                    33.6 ps                36.9 ps                at most 60 ps
port registers from the mean        44.8 ps on ``clk``     15.6 ps on ``clk``     55.6 ps for ``clk`` in func
power of the workload               88.9 mW                88.9 mW                --, each SRAM at 2.71 mW or more
static IR drop                      1.30% VDD, 1.43% VSS   1.28% VDD, 1.43% VSS   within 2.4% per rail
placed cells                        92,743                 91,342                 about 48,000 (open)
cells after synthesis               75,508                 75,179                 --
synthesized cell area, no macros    12,278.4 um2           12,220.2 um2           at most 12,261.1 um2 (missed)
SLVT share of placed cells          11.6%                  7.9%                   at most 25%
placed in the core                  61.7%                  61.3%                  54% at the start
coverage, lines / branches          98.6% / 96.1%          99.1% / 97.0%          90%; release 1.3.1 99.2% / 96.0%
coverage by the own bench alone     97.4% / 91.4%          98.9% / 94.9%          binds at a release
mutants, all / control              26 of 30 / 18 of 20    26 of 30 / 20 of 20    85% / 70%
delay cells                         3,021                  2,259                  --
=================================== ====================== ====================== ================================

The synthesized figures come from synthesis's own count (``build/synth/cell_counts.txt``: 21,359.61 um2 with the
macros' 9,081.21 um2). The repair adds 58.2 um2 and 329 cells, and the area stands 17.3 um2 above the figure from
which the outline was derived. It is listed in ``signoff/pending``.

The router's figures: after the clock tree and its repair +4.8 ps of setup and +9.0 ps of hold at FF, after
detailed routing and its repair +5.6 / +13.3 ps, and after the ECO stage, which stepped 1,842 delay cells down to
smaller ones, +26.4 / +13.3 ps. The sign-off read +22.9 ps, 3.5 ps below the router, as the run on ``d75513c`` did (31.5
against 28.9 ps), while the run on ``55a6852`` read 4.7 ps above it (26.0 against 30.7 ps).

Worst slack by family on the routed layout (``flow/report_paths.tcl`` on the ECO stage, ``scripts/path_families.py``)::

   family                                        failing  <100 ps  worst ps  worst endpoint
   u_seg.u_input                                       0      191      26.4  u_seg.u_input.match_q[5]$_DFFE_PP_/D
   u_seg.u_control                                     0       64      34.5  u_seg.u_control.ws[164]$_DFFE_PP_/D
   u_txo.u_tx_state                                    0      565      37.3  u_txo.u_tx_state.u_tx_bank[0].u_ram.u_macro/addr_in[3]
   u_seg.u_fold                                        0      184      72.5  u_seg.u_fold.crc_state[236]$_DFF_P_/D

   named path                                                        slack ps  hold cells
   pay_tuser into the segmenter's look-ahead                             32.0    1,  37.5 ps
   pay_tuser into a transmit bank's address                              37.3    0,   0.0 ps
   payload inputs into pay_tready                                        43.4    0,   0.0 ps
   seg_tready into pay_tready                                           155.8    0,   0.0 ps
   segmenter control stage                                               34.5    3, 106.9 ps
   CRC fold                                                             165.5    0,   0.0 ps

The sign-off's worst path at SS runs from ``pay_tkeep[1]`` through eight AO331 cells into
``u_seg.u_input.in_beat[7]``, with two delay cells (32.8 and 40.9 ps) that hold repair put at its end, and meets
setup by +22.9 ps. Those cells are the margin that an ECO on this database could take back, with the hold slack of
that endpoint checked at FF. None was run, because the run passes and a new sign-off would not have ended within the
session.

Delay cells by endpoint class (``scripts/count_buffers.py`` on the tree, route and ECO stages' DEFs)::

   Class                           tree         route           ECO    total  endpoints
   SRAM input pins                   39            25             0       64         60
   scan inputs                       24           123             4      151        109
   functional registers             477           989             1    1,467        633
   ports                            319           974             2    1,295        853
   logic                              1            42             1       44        593
   total                            860         2,153             8    3,021

The scan chains are 16 of 1,403 to 1,404 cells with one lockup latch, and the spare report finds 90 groups of 1,440
cells, 1.55% of the placed cells. This run was not repeated with another seed.

``make handoff`` on the same build wrote the views, and ``make check-views`` read them back in 835 s, after the
read-back learned the eight new clock gates of the end sequences (``9ccd10a``), whose test enables it had reported
as untimed endpoints that no exception named::

   mode     corner   timed     setup  sign-off    diff      hold  sign-off    diff
   func     slow     46763     19.69     22.86   -3.17     39.44     38.71   +0.73
   shift    slow     46763   2070.07   2076.91   -6.84     39.44     38.71   +0.73
   func     fast     46763    202.98    205.16   -2.18     13.29     12.83   +0.46
   Liberty slow: 2110 port checks, view minus flat slack: setup -13.3 (pay_tuser[70]) to +0.0 ps (pay_tvalid);
                 hold -18.8 (pay_tuser[139]) to +0.2 ps (ack_ready)
   check_views: PASS, 8 sections in 835 s

The hand-off SPEF holds no coupling capacitance, so it reads setup at SS 3.2 ps below the sign-off's extraction, at
+19.7 ps, which is below the grade's 22.2 ps. ``make check-views-damaged`` then failed each of its nine damaged copies for its own reason.
