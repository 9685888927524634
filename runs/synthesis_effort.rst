Synthesis effort
================

The synthesis builds at effort ``medium`` and for a balanced goal unless told otherwise. This record tries the
higher efforts and the area goal on release 1.1's RTL, in the same flow, and keeps the one that saves cells without
spending setup margin. Each variant was synthesized at 4 threads and placed with ``make place report-place
REPORT_MODES=func`` at 4 threads on release 1.1's outline. Cells are standard cells without taps, and the area is
the placed design's less the 9,081 um2 of the macros.

=========================== =========== ============ =========== ============== ================
Variant                     Synthesized Synth. um2   Placed      Placed um2     Setup, func SS
=========================== =========== ============ =========== ============== ================
medium, balanced (1.1)      89,335      13,410.4     100,382     16,183         +67.75 ps
high                        87,130      13,240.7     98,058      16,033         +68.91 ps
max                         86,852      13,228.0     97,358      15,978         +50.36 ps
medium, area goal           88,818      13,355.2     --          --             --
high, area goal             86,045      13,197.7     97,619      16,070         +61.71 ps
=========================== =========== ============ =========== ============== ================

Effort ``high`` takes 2,324 cells and 150 um2 off the placed design and keeps the slack. ``max`` takes 700 cells
and 55 um2 more but gives up 17 ps at placement, which would leave about 37 ps after routing, below the release's
+54.7 ps. The area goal trades slack for no gain in placed area. The saving of ``high`` is in logic and buffers
(46,138 and 18,375 cells against 47,452 and 19,266); the registers are the same 22,555.

The equivalence proof of the ``high`` netlist against the RTL passed (``make equiv``, 68 s). The synthesis now runs
at ``SYNTH_EFFORT = high``. The ``max`` and area-goal variants were run with a one-line change to the synthesis
script that passed the options through, and that change was not kept.

The slack at placement is the flow's own estimate before the clock tree. The effect on the routed design is measured
with release 1.2.
