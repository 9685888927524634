Release 2.0.1
=============

Release 2.0.1 is commit ``fea2040``: release 2.0's engine at 900 MHz in release 1.3's outline and pins, with one RTL
change in the ACK builder. Directed benches written after release 2.0 found that eight ordered operations falling due
while ``ack_ready`` is 0 overflow the ACK output queue, so that an ACK is lost and a release is sent twice, against
the interface specification's statement that the queue holds every descriptor in flight (run record Benches 01).
Release, configuration response and error descriptors now enter the queue only while it is open to headers
(``8803d0a``). The same benches found a second miss, a transmit-state write landing later than 40 cycles on a busy
bank, which this release does not fix and which stays open with its test as a listed miss.

What changed against release 2.0
--------------------------------

* RTL: ``rtl/toe_ack_build.sv``, three picks gated by the queue's open flag.
* Specification: ``tdo_en`` outside the shift states, the macro select kept during a BIST run, and a start bit of 0
  ending a run, each as the RTL has always done.
* Benches: five directed benches (TAP pause states, long responses, ordered kinds with the eight-release burst, MSS
  clamp and bank contention) in ``make directed`` and as extra benches of the sign-off, each with a damaged run that
  must fail; segmenter unit-bench checks of two invariants and a case that reaches the sizing stage's carry.
* Read-back: its scan-dependent endpoint differences come from the views' chain table (``343c59d``), and
  ``make trace-view-gaps`` splits its gaps against the sign-off.

Runs
----

================================================ ====================================== ===========
Run                                              Result                                 Record
================================================ ====================================== ===========
directed benches on release 1.3.1's, 2.0's and   the burst fails on 1.3.1 and 2.0 and   benches_01
the present RTL                                  passes now; write_latency fails on all
sign-off function checks, ``fea2040``            coverage 99.1% / 97.0% with the        benches_01
                                                 directed benches, 98.9% / 94.9% alone;
                                                 mutants 26 of 30, 20 of 20
``make signoff`` on a clean clone of ``fea2040`` **SIGNOFF PASS**, 29 checks, setup      signoff_08
                                                 +35.5 ps, hold +12.7 ps; final checks
                                                 9 of 9
``make handoff`` on that build, then the         8 of 8 sections pass, setup +32.3 ps   this record
read-back (``make check-views`` and its damaged  at SS with the hand-off SPEF;
copies) of ``bbae09d``                           all 9 damaged copies fail
local CI, clean clone of ``bbae09d``, empty HOME 17 steps passed, none failed, in       --
                                                 13 min 36 s
================================================ ====================================== ===========

The read-back times each constraint file alone in OpenSTA with the hand-off SPEF::

   mode     corner   timed     setup  sign-off    diff      hold  sign-off    diff
   func     slow     46926     32.29     35.48   -3.19     37.54     36.85   +0.69
   shift    slow     46926   2146.07   2150.31   -4.24     37.54     36.85   +0.69
   func     fast     46926    215.55    215.80   -0.25     13.02     12.74   +0.28
   shift    fast     46926   2309.07   2307.97   +1.10     13.02     12.74   +0.28
   check_views: PASS, 8 sections in 527 s

The gaps against the sign-off are smaller than release 2.0's (4.24 ps at SS and 1.10 ps at FF, against 8.02 and
3.59 ps), inside the read-back's tolerance of 9 and 4 ps. The Liberty views read each port's slack up to 25.0 ps
lower than the flat netlist at SS (hold on ``tms``) and 13.2 ps at FF, and at most 0.2 ps higher.

What stays open is in the README: the cell count (``signoff/pending``), the transmit-state write latency on a busy
bank, coverage by the own bench alone below release 1.3.1's, 2,259 delay cells, and the earlier items. Release 2.0
and the 830 MHz part, release 1.3.2, carry the ACK queue defect; the integration notes give the limit to keep with
them.
