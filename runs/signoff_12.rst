Sign-off 12, release 2.0.5
==========================

Release 2.0.5 repairs the defect of release 2.0.4 that the run record Repair 04 describes, in one change of the
header ingest's RTL. ``make final`` (4 threads) on a clean clone of commit ``9c31238`` built the block at 900 MHz
from synthesis to a routed GDS in release 1.3's outline and pins. The clone was then moved forward to ``27b1821``,
which adds the tests, a flow report and the pending list's new rows and changes no input of any stage, so make
rebuilt nothing. ``make signoff-full SIGNOFF_RECORD=--record`` ran the whole sign-off with
``signoff/toe_engine_900mhz.toml``, and ``make final-checks`` ran the project's own checks on the final netlist and
layout. Those are the steps of ``make signoff`` after its clean build. No ECO patch or metal-only change was needed:
the layout is new.

The netlist and layout are bit for bit those of a first clean build of ``b850d2c``, whose RTL differs from
``9c31238`` only in where two declarations stand (same synthesized netlist and same ``6_eco.v``). A sign-off run of
the clocks check alone on that first build found the port-skew row of the pending list with nothing under it, so
the row was dropped before this run.

The run
-------

The flow took about 16 minutes, and the sign-off and final checks 102 minutes (22:52 to 00:34), beside a CI run
(``.ci/run`` with an empty ``HOME`` on ``27b1821``: 18 steps passed, ``service-responses`` failed as a listed miss)::

   PASS  clocks       32 of 32 items passed, 5632 s
   PASS  slack        87 of 87 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 4250 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS toe_engine_900mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The clock check's worst port register is ``u_seg.u_input.in_data[208]``, 39.4 ps after the mean of 357.4 ps at SS in
func (``0 of 1950 port registers over``), and 40.6 ps over all modes and corners, against 55.6 ps. The project's
final checks passed 9 of 9 (scan, reset, BIST, two-engine chain and directed netlist simulations, floorplan, pins
against release 1.3's table, spares, damaged inputs). ``runs/signoff.csv`` holds this run's figures under
``toe_engine_900mhz``.

=================================== ====================== ====================== ================================
Figure                              Release 2.0.5          Release 2.0.4          Target
=================================== ====================== ====================== ================================
setup at SS, func, capture, mbist   +29.7 ps               +33.3 ps               at least +22.2 ps (2% of 1,111.1)
setup at SS, shift                  +2,055.2 ps            +2,075.3 ps            closed
hold at FF / SS, every mode         +13.7 / +38.4 ps       +12.4 / +39.1 ps       closed
clock slew at TT                    31.1 ps                34.8 ps                at most 60 ps
port registers from the mean        40.6 ps on ``clk``     56.9 ps on ``clk``     55.6 ps for ``clk``
power of the workload               89.2 mW                88.9 mW                --, each SRAM at 2.71 mW or more
static IR drop                      1.29% VDD, 1.43% VSS   1.29% VDD, 1.44% VSS   within 2.4% per rail
placed cells                        96,502                 94,482                 about 48,000 (open)
cells after synthesis               78,321                 78,399                 --
synthesized cell area, no macros    12,658.1 um2           12,695.2 um2           at most 12,261.1 um2 (missed)
placed in the core                  63.3%                  63.1%                  54% at the start
SLVT share                          11.5%                  11.4%                  at most 25%
coverage, lines / branches          98.6% / 95.9%          98.5% / 95.8%          90%; release 1.3.1 99.2% / 96.0%
coverage by the own bench alone     97.5% / 91.5%          97.6% / 91.6%          binds at a release
mutants, all / control              26 of 30 / 19 of 20    26 of 30 / 18 of 20    85% / 70%
mutants by the own bench alone      25 of 30 / 18 of 20    24 of 30 / 17 of 20    binds at a release
=================================== ====================== ====================== ================================

The synthesized area comes from synthesis's own count (``build/synth/cell_counts.txt``: 21,739.35 um2 with the
macros' 9,081.21 um2). The side queue's age matrix and marks add 24 registers (two 4 x 3 matrices and four valid
bits, less the two 2-bit pointers), yet synthesis gives 78 cells and 37.1 um2 less than for release 2.0.4, which was
not traced. The layout places 2,020 cells more than release 2.0.4's, which was not broken down by stage; the clock
tree stage added 3,651 cells, 776 of them hold buffers.

The survivors of the draw of all lines are release 2.0.3's four (5, 8, 10 and 16), argued in the run record Sign-off
09 and not proved. The control draw's one survivor is 109 (a transmit bank's held macro enable inverted in the port
start's hold path), as in release 2.0.4, and it was not analysed in this release either.

The router's figures: after the clock tree and its repair +2.5 ps of setup and +8.2 ps of hold at FF, after global
routing +24.3 ps, after detailed routing and its repair +27.0 / +10.3 ps, and after the ECO stage +32.2 / +14.3 ps.
The sign-off read +29.7 ps, 2.5 ps below the router. ``make port-spread`` on the first build read the port
registers 36.4 ps from the mean after the clock tree and 40.3 ps after the ECO stage, at the slow corner.

A first CI run on ``7d2cfa6`` failed its equivalence step with the checker's certificate not written. That run shared
its clone with the orphaned steps of an earlier CI run that had been stopped by its parent process only, so two runs
wrote the same build folder. The mutant proof of that step passed five times on its own afterwards, and the whole
step passed in the CI run above, in a fresh clone.

Hand-off views
--------------

``make route-picture`` and ``make handoff-checks`` ran on the same build. The first read-back failed its constraints
section alone: its exception list still counted 12 test enables of the transmit banks' store gates, where release
2.0.4's fourth store entry makes 16, and the hand-off files cut all 16. With that count mended (``de31517``) the
read-back passes all 8 sections in 894 s, and ``make check-views-damaged`` sees each of the nine damaged copies
fail in its own section (lef, four in sdc, spef, liberty, scan and tap)::

     mode     corner   timed     setup  sign-off    diff      hold  sign-off    diff
     func     slow     47955     27.91     29.66   -1.75     39.70     38.45   +1.25
     shift    fast     47955   2262.48   2261.59   +0.89     14.26     13.71   +0.55
     Liberty slow: 2110 port checks, view minus flat slack: setup -11.8 (pay_tkeep[23]) to +0.1 ps (rst_n); hold -26.5 (tms) to +0.2 ps (pay_done_tid[1])

Not run on this layout: a second seed, and the path-family and delay-cell counts of earlier records.
