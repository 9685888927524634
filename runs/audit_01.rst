Timing audit time-outs
======================

A clean clone of ``1ac3810``, run with ``make signoff`` on another build machine of the same kind, rebuilt release
1.1's layout with every figure equal, but ended in SIGNOFF FAIL. The sign-off's timing audit of ``capture`` at SS had
not finished after its 60-minute time-out, so ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` failed. There the
``func`` audit took 58 minutes and the whole sign-off 166. This record finds where an audit's time goes and sets the
sign-off's time-outs to match.

Where the time goes
-------------------

In the release 1.1 run on this machine (``runs/signoff_04.rst``) the four audits at SS took these times, each on one
thread, two at a time:

======== ============ =========================== ==================
Mode     Audit, min   ``clk`` and ``tck`` warnings  Path exceptions
======== ============ =========================== ==================
func     34.6         over 1,000                  8
capture  33.0         over 1,000                  8
mbist    32.8         over 1,000                  8
shift    25.3         none                        0
======== ============ =========================== ==================

An audit leaves the path exceptions out and then searches from every port on its own, once before and once after
putting them back. The block has 580 input ports and 475 outputs. ``scripts/port_search_time.tcl`` times such
searches on the release 1.1 layout with its SS parasitics, in ``capture`` and one thread:

.. code-block:: text

   worst slack                         1 paths     76.27 s
   pair clk to clk                 32797 paths      3.77 s
   pair clk to tck                    17 paths      1.14 s
   pair tck to clk                    16 paths      1.01 s
   inputs hdr_data (5)                 5 paths      5.89 s
   inputs pay_tdata (5)                5 paths      5.94 s
   inputs control (7)                  7 paths     11.76 s
   outputs seg_tdata (5)               5 paths      0.11 s

A search from one input takes 1.2 to 1.7 s whatever the port, because each one updates arrivals over the whole
design. The 580 inputs, searched twice, then take about 24 minutes, which is most of an audit. Outputs cost almost
nothing. The audit's time therefore follows the number of input ports and the size of the design.

The ``No common period was found between clocks clk and tck`` warnings come from the 40 ns ``tck`` against the
1.2047 ns ``clk``, whose periods have no common multiple in the timer's search. With ``tck`` at 33 ``clk`` periods
(39.7551 ns, ``TIME_TCK_PS=39755.1``) the warnings are gone, and the searches take the same time within 5%:

.. code-block:: text

   pair clk to tck                    17 paths      1.00 s
   inputs hdr_data (5)                 5 paths      6.15 s
   inputs pay_tdata (5)                5 paths      6.15 s
   inputs control (7)                  7 paths     12.43 s

The warning is not a cause of the time, so the constraints keep ``tck`` at the specification's 25 MHz. The extra eight
minutes of ``func``, ``capture`` and ``mbist`` over ``shift`` go to the searches that match each of their eight path
exceptions against real paths, and these exceptions are needed (the plan, section Timing). Nothing in the
constraints was found that lengthens an audit without a purpose, and none was changed.

What changed
------------

``signoff/toe_engine.toml`` now sets ``patience = 3``, which triples every time-out of the sign-off's tools to 180
minutes. The longest single tool runs of release 1.1 on this machine were the audits (35 minutes), and the slower
machine needed 58 minutes for one and over 60 for another, so the time-out now leaves about three times the slower
machine's audit time. The whole sign-off can take correspondingly longer on such a machine (166 minutes were seen).
A smaller design will shorten every audit in proportion to its size.

Not checked
-----------

No sign-off with the new setting was run on the slower machine itself. The figures above are from this machine only.
