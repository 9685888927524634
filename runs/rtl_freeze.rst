RTL freeze
==========

The RTL is frozen as it stands at commit ``bf31a36``, the last commit that changed ``rtl/``. From here an RTL change
needs a reason from a report, a review finding or a failing test, named in its commit message.

The reports called for these last changes before the freeze:

* the segmenter change for design review finding C7, after which every top-level bench run passes, so that the
  sign-off's coverage, mutant and netlist-simulation checks can run (``crc_latency_stalls.rst``),
* the realigner's residue registers as a packed array, and every per-context or queue read kept inside its array,
  after the sign-off's check of the final netlist against the RTL found 523 registers whose next states differed
  where an index passed the end of an array (``signoff_01.rst``).

At the freeze the top-level bench passes all 12 runs, the unit benches pass with ten listed misses
(``tests/unit/known_misses.txt``, design review D2 and D4 to D9), and the sign-off's coverage check passes (90% of
lines and branches). Coverage runs in CI from this commit on, with the mutant check, whose score (22 of 30 over all
modules, 26 needed) is listed as open. Design review findings D2 and D4 to D9 are open and are the known reasons for a
later RTL change.

The floorplan is sized from the frozen netlist (``NUM_CONTEXTS`` 8, 90,300 cells of 13,516 um2 and 14 macros of
9,270 um2 at 54% utilization):

======================== =====================
Figure                   Value
======================== =====================
Core                     167.724 x 251.640 um
Die                      172.044 x 258.120 um
Die area                 44,408 um2
======================== =====================
