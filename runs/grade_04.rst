Grade 04: the segmenter's input and control stage
=================================================

The segmenter's input (the look-ahead and ``pay_tready``) and its control stage, a loop that feeds itself every
cycle, came last (grade 01). The same RTL moves by about 30 ps between placement seeds and by up to 40 ps between
synthesis runs of nearby RTL, and one edit tipped synthesis to its effort-2 build (+135 um2), so each change was
placed with seeds 1 to 3, and the start and the end with seeds 1 to 6 (copies that change only the seed, at 4
threads). Slack at placement, SS, func, with the flow's repair margin of 0 at the time, worst at seeds 1 / 2 / 3:

=============== ========================================================== ========== =========== ==========
Commit          Change                                                     Input      Control     Cells um2
=============== ========================================================== ========== =========== ==========
start                                                                      35/20/40   44/28/46    12,382.1
``809fee9``     the look-ahead's reach, end flags and bytes at hand        -4/-10/14  8/26/32     12,384.6
                formed a stage earlier from the count copies
``9ef2599``     the window count builds both marker outcomes, and the      39/42/34   53/46/44    12,291.4
                slot-valid bit selects at the end
``0e6a965``     payload and content left taken from the count copies into  48/43/36   47/45/53    12,279.2
                the sized registers
``0cb8960``     the port's start counts as range compares of the length    37/-11/26  44/7/22     12,413.6
``bb9dc45``     the control stage's continue flag held in a flop of its    -8/49/23   10/61/40    12,361.3
                own
``11feafb``     the sizing stage adds the low 14 bits only, sizes both     16/40/-36  26/44/9     12,423.2
                outcomes, and moves the marker increment into the limit
``9c39582``,    residue, beat offset and window limit formed for each      51/56/48   48/65/66    12,395.3
``9a82d4f``     payload width and then chosen; ``pay_tready`` takes
                ``seg_tready``, the extra beats and the start's ready last
=============== ========================================================== ========== =========== ==========

Over six seeds, worst slack at placement, least and mean:

======================================== ================= =================
Path                                     Start             ``9a82d4f``
======================================== ================= =================
u_seg.u_input                            20.1 / 30.8       38.4 / 47.9
u_seg.u_control                          28.2 / 37.3       48.0 / 58.8
``pay_tuser`` into the look-ahead        36.4 / 61.4       50.5 / 75.1
payload inputs into ``pay_tready``       20.1 / 45.0       51.2 / 68.8
``seg_tready`` into ``pay_tready``       79.8 / 105.9      75.1 / 121.7
segmenter control stage                  33.6 / 40.0       48.0 / 61.1
======================================== ================= =================

The area figures are those of each commit alone, which synthesis moves by up to 90 um2 either way. With the
transmit state's and the fold's changes in, the frozen RTL synthesizes to 12,114.8 um2 (grade 05).

Every commit passed the unit benches, the top-level bench, the directed benches and the sign-off's bench check. The
old and new modules were proved equal, outside the repository, for all commits but ``0cb8960``, whose old and new
count functions were proved equal by SAT, and ``0e6a965``, which is not equal combinationally: it relies on an
invariant of the state (a segment opened in the count cycle has taken nothing yet), which a new RTL assertion guards
and which the segmenter's unit bench reaches. A second new assertion compares the continue flag of ``bb9dc45`` with
the state that it stands for, and a mutant of the flag failed all 84 segmenter unit runs.

What is left: the look-ahead's segment-end arithmetic cannot move a stage earlier, since a segment opened in the
count cycle gets its sizes from the sizing pipeline only at the end of that cycle. ``pay_tready`` ends the transmit
state's connection compare and the buffer tree of the connection bits, with ``seg_tready`` arriving from the east
edge while the payload pins are on the west edge, which is placement. Tried and dropped: counting open windows and
the floor test a stage earlier (the count stage fell to +40 ps), one register for the working copy's hit (6 of 6
seeds worse), and subtracting before the tid pick (the effort-2 build).
