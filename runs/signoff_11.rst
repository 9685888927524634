Sign-off 11, release 2.0.4
==========================

Release 2.0.4 repairs the two defects of release 2.0.3 that the run record Repair 03 lists, in one change of the
RTL. ``make signoff`` (4 threads) on a clean clone of commit ``a2cbff9`` rebuilt the block at 900 MHz from synthesis
to a routed GDS in release 1.3's outline and pins, ran the whole sign-off with ``signoff/toe_engine_900mhz.toml`` and
``--record``, and then the project's own checks on the final netlist and layout. ``533f660`` keeps that commit's RTL,
constraints and layout scripts. No ECO patch or metal-only change was needed: the layout is new.

The run
-------

The run took 131 minutes (18:34 to 20:45), beside a CI run (``.ci/run`` with an empty ``HOME``, 18 steps passed and
``service-responses`` failed as a listed miss, on ``533f660``) on the same machine::

   FAIL  clocks       29 of 32 items passed, 5739 s
           fail port_skew/func/SS/clk: 0.056852 ns (at most 0.055555), u_ack.fifo_head_q[3]$_DFFE_PP_/CLK at 0.4056, mean 0.3488; 13 of 1946 port registers over
           (the same in capture and mbist)
   PASS  slack        87 of 87 items passed, 1748 s
   PASS  coverage     3 of 3 items passed, 1950 s
   PASS  mutants      2 of 2 items passed, 3989 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF FAIL toe_engine_900mhz (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Release 2.0.4 is therefore not signed off. The failing item is now a row of ``signoff/pending``, so a run of the same
layout gives SIGNOFF OPEN, and closing it needs a clock ECO or a new layout. The project's final checks passed 9 of 9
(scan, reset, BIST, two-engine chain and directed netlist simulations, floorplan, pins against release 1.3's table,
spares, damaged inputs). ``runs/signoff.csv`` holds this run's figures under ``toe_engine_900mhz``.

=================================== ====================== ====================== ================================
Figure                              Release 2.0.4          Release 2.0.3          Target
=================================== ====================== ====================== ================================
setup at SS, func, capture, mbist   +33.3 ps               +27.9 ps               at least +22.2 ps (2% of 1,111.1)
setup at SS, shift                  +2,075.3 ps            +2,051.4 ps            closed
hold at FF / SS, every mode         +12.4 / +39.1 ps       +12.8 / +35.7 ps       closed
clock slew at TT                    34.8 ps                34.5 ps                at most 60 ps
port registers from the mean        56.9 ps on ``clk``     28.7 ps on ``clk``     55.6 ps for ``clk`` (missed)
power of the workload               88.9 mW                88.2 mW                --, each SRAM at 2.71 mW or more
static IR drop                      1.29% VDD, 1.44% VSS   1.28% VDD, 1.43% VSS   within 2.4% per rail
placed cells                        94,482                 92,268                 about 48,000 (open)
cells after synthesis               78,399                 75,933                 --
synthesized cell area, no macros    12,695.2 um2           12,278.2 um2           at most 12,261.1 um2 (missed)
placed in the core                  63.1%                  62.0%                  54% at the start
coverage, lines / branches          98.5% / 95.8%          98.7% / 96.3%          90%; release 1.3.1 99.2% / 96.0%
coverage by the own bench alone     97.6% / 91.6%          97.5% / 91.4%          binds at a release
mutants, all / control              26 of 30 / 18 of 20    26 of 30 / 19 of 20    85% / 70%
mutants by the own bench alone      24 of 30 / 17 of 20    25 of 30 / 18 of 20    binds at a release
=================================== ====================== ====================== ================================

The synthesized figures come from synthesis's own count (``build/synth/cell_counts.txt``: 21,776.41 um2 with the
macros' 9,081.21 um2). The repair adds 2,466 cells and 417.0 um2: a fourth write-back store slot in each transmit
bank, two more release-queue slots, the waiting-read queue and the marks of queued connections. The area is listed
in ``signoff/pending``; the layout still places and routes clean in the same outline.

The mutant draw follows the RTL's lines, so the change moved it. The survivors of the draw of all lines are the same
four as in release 2.0.3 (5, 8, 10 and 16), argued in the run record Sign-off 09 and not proved. The own bench alone
misses two more, caught by the directed benches. The control draw's survivors are 112 (as before) and 109 (a
transmit bank's held macro enable inverted in the port start's hold path), which is new in this draw and was not
analysed in this session.

The router's figures: after the clock tree and its repair +9.9 ps of setup and +7.2 ps of hold at FF, after global
routing +21.0 ps, after detailed routing and its repair +36.3 / +12.3 ps, and after the ECO stage, which stepped 691
delay cells down to smaller ones, +36.3 / +11.4 ps. The sign-off read +33.3 ps, 3.0 ps below the router.

Three earlier layouts of this repair were stopped and are not kept: ``621dd9b`` after the clock tree at -20.2 ps of
setup, ``079c9bb`` in its sign-off, when CI's lock check found the edited top-level bench (+26.1 ps at the router
after its ECO stage), and ``5974649`` after its ECO stage (+33.4 ps at the router), when ``write_own`` found the
queue-offset fault (run record Repair 03).

Not run on this layout: ``make handoff`` and ``make check-views``, so no hand-off views of release 2.0.4 were
written or read back; the path-family and delay-cell counts of earlier records; and a second seed.
