Mutant check on the 900 MHz grade
=================================

The sign-off's mutant check on the 900 MHz grade's RTL (``f7fd312``) catches 25 of the 30 mutants drawn over all
modules, against 26 needed, and 17 of the 20 in control logic, against 14 needed. None of the five survivors can
change a port while ``test_mode`` is 0, so no test was written for them. The check fell below its bar because the
prover that replaces equivalent mutants no longer runs.

Cause
-----

Commit ``5759445`` writes the four side queue entries of the header ingest through their own clock gates, from an
unpacked array. The sign-off reads such an array as a memory with a write clock for each entry, which its prover
cannot model, as it did with the 13 arrays that ``40a5732`` packed::

   Line 559910: Cannot find the model for subcircuit $mem_v2.
   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

Every survivor then stays a survivor without a verdict. Mutant 13, which the prover replaces as equivalent, counts
against the bar, and so do the control mutants 104, 106 and 107.

Survivors
---------

==== ============================================== ==============================================================
No.  Change                                         Why no port shows it
==== ============================================== ==============================================================
1    ``end_advance_b_q`` stuck at 1                 Every end request with drop at 0 comes from a finished
     (``toe_tx_state.sv``)                          response and has advance at 1. The merge reads advance only
                                                    when drop is 0 (``mutants_01.rst``).
8    bit 4 of the BIST address's reset value        The test bus neither reads nor writes in reset, and the
     (``toe_mbist.sv``)                             sweep overwrites the bypass registers before any read
                                                    (``mutants_01.rst``).
10   ``stream_q`` of tid 13 inverted in             ``in_bad`` is 1 whenever the change acts, and ``tid_stream``
     ``tid_stream`` (``toe_seg_input.sv``)          is read only where ``in_bad`` is 0 (``mutants_01.rst``).
13   MBIST_CTRL decode stuck at 1 at Update-IR      See below. The prover replaces it once it runs.
     (``toe_tap.sv``)
28   ``ws_valid`` stuck at 0                        The working copy and its table row load on the same edges
     (``toe_seg_control.sv``)                       with the same data. A row loads on other edges only while
                                                    ``test_mode`` opens every gate (``mutants_02.rst``).
==== ============================================== ==============================================================

``bist_request`` is ``start_q`` ANDed with ``mbist_ctrl_q``. The start bit is set only at Update-DR while MBIST_CTRL
is the instruction, and is cleared in Test-Logic-Reset and at Capture-IR, which every instruction scan passes before
its Update-IR. ``trst_n`` and Test-Logic-Reset clear ``mbist_ctrl_q`` in the mutant too. The mutant therefore raises
``mbist_ctrl_q`` only after an instruction scan that loads another code, while the start bit is 0, and the request
never differs.

Result
------

A copy of the tree outside the repository held the side queue in a packed array, a one-line change to
``toe_hdr_ingest.sv``::

   logic [SIDE_DEPTH-1:0][SIDE_W-1:0] side_entry_q;

``signoff run signoff/toe_engine_900mhz.toml --only lock,design,bench,mutants`` on both:

=============================== ============================== ==============================================
Item                            ``f7fd312``                    Side queue packed (copy)
=============================== ============================== ==============================================
all modules                     25 of 30 (26 needed)           26 of 30
control logic                   17 of 20 (14 needed)           20 of 20
13                              survived                       equivalent, replaced by 30 (caught,
                                                               ``test=violations``)
104, 106, 107                   survived                       equivalent, replaced by 110 to 112 (caught,
                                                               ``test=violations``)
1, 8, 10, 28                    survived                       survived, without a verdict
check time                      54 s                           209 s
=============================== ============================== ==============================================

The bench check passed on both trees. With four survivors left, 26 is the bar with no margin. Only these checks
were run on the copy, where the lock check had nothing to compare. Synthesis, the equivalence proof, coverage and the
unit benches were not run on it. The sign-off's rtl check stopped on the same kind of array before ``40a5732`` and was
not run on either tree. On ``f7fd312`` ``make directed directed-damaged`` passes (38 s), and ``--only
lock,design,bench,coverage`` passes with lines at 99.0% and branches at 95.2%.

The packed array went into the tree as ``2bb2683``, after the grade's RTL freeze, with this failing check as its
reason. On that commit ``signoff run signoff/toe_engine_900mhz.toml --only lock,design,bench,mutants,coverage``
passes: 26 of 30 (86.7%) over all modules, 20 of 20 in control logic, with survivors 1, 8, 10 and 28 as above, and
coverage at 99.0% of lines and 95.2% of branches. Coverage stays below release 1.3.1's 99.2% and 96.0%: the lines
that the grade's logic changes added in the segmenter's control and sizing stages and in the fold's CRC mask are not
all reached by the locked testbench, and five more random runs of it reached none of them (the sign-off allows 12
runs, so they cannot stay in the list).
