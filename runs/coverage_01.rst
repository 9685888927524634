Coverage of release 2.0 against release 1.3.1
=============================================

Release 2.0's sign-off (``runs/signoff_07.rst``) reads 99.0% of lines (2,471 of 2,497) and 95.2% of branches (927 of
974), against release 1.3.1's 99.2% (2,415 of 2,435) and 96.0% (930 of 969), which the grade was asked to hold. The
locked testbench is the same in both, so the difference is in the RTL. This record names the points that release 2.0
leaves unreached and release 1.3.1 did not, says which of them any input can reach, and gives the unit-bench runs
that test them.

The new points
--------------

The sign-off's list of points not reached (``coverage/uncovered.txt`` of the release build, 48 points against release
1.3.1's 39) differs from release 1.3.1's by nine points, all in code that the grade's logic changes rewrote
(``runs/grade_03.rst``, ``runs/grade_04.rst``):

============================================ ====== ============================================================
Where                                        Points What reaches it
============================================ ====== ============================================================
fold: mask of a partial last word of the CRC   4    a stored fold beat whose CRC ends inside a word; argued
(``toe_seg_fold``, the ``if`` on ``kcov``)          unreachable, checked on every beat of the unit bench
sizing: branch for a negative adjustment       3    a sizing request with a negative adjustment; argued
(``toe_seg_setup``, the ``if`` on the sign)         unreachable, checked on every request of the unit bench
sizing: carry of the low 14 bits with a        1    a segment sized with its bytes left just below a multiple
positive adjustment (``toe_seg_setup``)             of 16,384; reachable, by a response longer than 16 KB,
                                                    which the locked testbench does not send
control: one more guard of a context index     1    a tid of ``NUM_CONTEXTS`` or more inside the control stage,
(``toe_seg_control``)                               which the input stage refuses before it; argued unreachable,
                                                    as the seven like guards that release 1.3.1 left unreached
============================================ ====== ============================================================

Release 1.3.1 handled the same cases without a branch: it masked every byte at or past the CRC's end in a loop whose
arms every beat reaches, and added the sign-extended adjustment to all 32 bits of the bytes left. The grade's
rewrites branch on the cases instead. The sizing rewrite's old and new modules were proved equal outside the
repository (``runs/grade_04.rst``). The fold's rewrite (``74e5cd7``, ``runs/grade_03.rst``) gives the same folded
value for every CRC end but 0, whose fold is never stored, by the argument in its comment (bytes past the end of a
partial last word are cleared, every other byte past the end leaves the block in the shift); that argument is not
proved (an attempt at an equivalence proof of the two fold modules left the running CRC values undecided, and is
not kept). Three of the new branches are on conditions that no input produces:

* The CRC's end in a beat is the content's end, at a whole number of words from the segment's start, because the
  content length (header, payload and pad) is a multiple of 4 and a marker moves the content by one whole word, so
  the output position of any content byte keeps its offset within a word.
* The adjustment is the residue count, plus the current beat's bytes where the segment continues in it, less the
  start index of the segment's content within those bytes, which lies inside them.

These are arguments from the RTL and the specification, not proofs.

What the unit bench now checks
------------------------------

The segmenter's unit bench (``tests/unit/segmenter_tb.sv``, ``make unit``) counts, on every beat of every run,
stored fold beats whose CRC ends inside a word, sizing requests with a negative adjustment, and sizing requests whose
low 14 bits carry with a positive adjustment, and fails a run that sees either of the first two. A new case,
``long_carry`` (``tests/cases/segmenter_cases.py``, from the reference model), sends five responses of 16,384 +
1,440 - d bytes at MSS 1460 with d of 1, 4, 8, 12 and 13: the second segment of each is sized with 16,384 - d bytes
left and an adjustment of 12, so four carry and one just does not, and every segment beat matches the model.

Run of ``tests/unit/run_segmenter_tb.sh`` at commit ``3b87005``, both simulators:

============================================ =================================================================
Runs                                         86 (43 cases, each in the two-state and the four-state simulator)
Stored fold beats checked                    70,588, none ending inside a word
Sizing requests checked                      2,790, none with a negative adjustment
Sizing requests that carry                   8 (4 in ``long_carry`` in each simulator), all segments matching
Inverted invariant check                     fails, naming 121 of 121 fold beats and 4 of 4 requests
``long_carry`` asking for 5 carries          fails, naming 4
Result                                       88 passed, 0 failed
============================================ =================================================================

What stays open
---------------

The sign-off's coverage counts the locked testbench and the extra benches, and at a release the locked testbench
alone; the unit bench is not among them. The directed benches added after release 2.0 (``runs/benches_01.rst``)
reach the TAP's pause states, the sizing stage's carry, the reserved ordered kind and a release held by the ACK
port, which takes branches over release 1.3.1's figure with all benches (97.0% against 96.0%) but leaves lines at
99.1% against 99.2%, and by the own bench alone 98.9% and 94.9%. Excluding the three branches argued unreachable and
the guard would not bring the own bench's figures to release 1.3.1's either, and no exclusion is made, since the
arguments are not proofs.
