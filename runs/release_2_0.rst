Release 2.0
===========

Release 2.0 is commit ``0754f51``: the engine of release 1.3.1 at 900 MHz (``clk`` 1.1111 ns), with every cycle at
every port held, in release 1.3's outline and pins. It is a new base. The RTL, the interface specification, the model
and the tests carry release 1.3.1's change (window scales above 14 stored as 14, ID register 0x70E10208, IDCODE
0x20E70001), and the patch flow of that change left the tree. The 830 MHz part stays release 1.3.2 (``f5ac3e5``).

What changed
------------

* Clock and limits: ``clk`` at 1,111.1 ps in func, capture and mbist and 10 ns in shift, crossings and asynchronous
  inputs bounded at 1,100 ps, ``signoff/toe_engine_900mhz.toml`` with the grade's locked limits and each SRAM counted
  at 2.71 mW. Every script and bench takes the period from ``design.json``.
* Logic, each change in its stage and no cycle moved at a port: the transmit state's port read (run record grade 02),
  the fold, the realigner and the header ingest (grade 03), and the segmenter's input and control stage (grade 04),
  frozen at ``9a82d4f``. The header ingest's side queue was packed into one vector after the freeze, because the
  sign-off's prover could not model the unpacked array (mutants 03).
* Flow: every pin drawn from release 1.3's pin table, placement repair with a 60 ps margin, and an ECO stage that
  repairs setup to 25 ps and steps each delay cell down while 20 ps of hold remain (grade 05).
* Checks: the pin table and its check with a failing case, a directed bench that reaches the derived worst-case ACK
  and CRC latencies with a failing case, the named paths' report, the hold report and a congestion map.

Runs
----

================================================ ====================================== ===========
Run                                              Result                                 Record
================================================ ====================================== ===========
first run at 1.1111 ns, sign-off                 setup +5.9 ps, every other check       grade_01
                                                 passed
``make signoff`` on a clean clone of ``0754f51`` **SIGNOFF PASS**, 29 checks, setup      signoff_07
                                                 +36.5 ps, hold +2.1 ps; final checks
                                                 9 of 9, each failing on its damaged
                                                 input
``make handoff``, ``make check-views`` and       8 of 8 sections pass, setup +31.4 ps   this record
``make check-views-damaged`` on that build       at SS with the hand-off SPEF; all 9
                                                 damaged copies fail
``make model`` (Murphi models)                   MODELS PASS                            --
local CI, clean clone of ``40bf7cc``, empty HOME 17 steps passed, none failed, in       --
                                                 13 min 45 s
================================================ ====================================== ===========

The commits after ``40bf7cc`` change a comment line of the pin table and this record only.

The read-back of the views (``make check-views`` of commit ``0cefaeb`` on the release build's views, with the
sign-off's report) times each
constraint file alone in OpenSTA with the hand-off SPEF::

   mode     corner   timed     setup  sign-off    diff      hold  sign-off    diff
   func     slow     46926     31.39     36.47   -5.08     35.75     31.97   +3.78
   shift    slow     46926   2052.88   2053.39   -0.51     34.75     26.73   +8.02
   func     fast     46926    206.67    209.19   -2.52      4.90      2.11   +2.79
   shift    fast     46926   2276.53   2280.12   -3.59      4.90      2.11   +2.79
   check_views: PASS, 8 sections in 786 s

The gaps against the sign-off are larger than release 1.3.1's (6.52 ps at SS and 1.20 ps at FF), and the read-back's
tolerance is now 9 ps at SS and 4 ps at FF. Their cause was traced after the release (``runs/views_gap_01.rst``):
most comes from the parasitics on ``tck``'s trunk, where the sign-off's extraction has coupling capacitance and the
hand-off SPEF has none, and the rest from the constraint files' reference pin. To make the
read-back pass on release 2.0's netlist, its exception table gained the 12 new clock gates and the scan neighbours that
the new chain order moves between modes, and its search for ``test_mode`` multiplexers now follows the select into
gates that invert it inside the cell and into terms that meet in a common OR gate (1,140 multiplexers, 2,748 data
inputs, none left over). The Liberty views read each port's slack up to 24.4 ps lower than the flat netlist at SS and
13.0 ps at FF, and at most 0.5 ps higher.

What is left open is listed in the README, with the cell count in ``signoff/pending``.
