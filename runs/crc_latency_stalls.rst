CRC latency under sink stalls
=============================

The top-level run ``+test=stalls`` fails: 2 or 3 of its 40 responses give a CRC beat 11 or 12 cycles after the last
payload beat, against the limit of 10. The workload run, with the sinks always ready, gives 9.

Three versions of the segmenter missed it: the first (11 to 12 with 20% random stalls), the second and third, which
fixed the rate and the control loop (11 and 12 in ``stalls``), and the fourth, which traced the cause::

   ERROR 1 @cycle 4045: tid 7 conn 6: CRC beat 12 cycles after the last payload beat

``seg_tready`` fell at edge 3962 while the output head held a beat. The ready crossing closed the port three edges
later (``ready_east`` at 3963, ``ready_west`` at 3964, ``pay_tready`` at 3965), and the last beat of tid 7 was
accepted at 3964, two edges into the stall. The stall edges up to the acceptance cost output slots but are not
discounted by the limit, which counts only the cycles after acceptance.

A unit-bench case with one context shows that no design with a registered ``pay_tready`` meets the limit under every
stall pattern. The 1,437-byte response 52 bytes past a marker at MSS 1460 has a four-beat tail, and all its beats
belong to one response, so they leave in order:

=========================== ================== ========= =========
``seg_tready`` low at edges Last beat accepted CRC beat  Latency
=========================== ================== ========= =========
none                        62                 72        10
61                          62                 73        11
62                          62                 73        11
60 to 62                    62                 75        13
=========================== ================== ========= =========

Holding ``pay_tready`` low before every last beat would keep the slack, but costs about one idle beat in each 4 KB
response and takes the workload rate below 0.995. The design review listed the miss as C7. Counting the stall cycles
from two cycles before the acceptance would meet the limit, but that would relax the specification's limit, so the
bench keeps its count.

Fix
---

Three changes close it. The east register of ``seg_tready`` now feeds the ``pay_tready`` register directly, so a
stall closes the port two edges after it begins and costs at most 2 cycles. A beat that does not wait in the middle
input register reaches its first output beat in 7 edges instead of 8, which leaves room for the 2 cycles under a
last beat of two output beats. The input then holds ``pay_tready`` before a last beat only while that beat would
wait, and before one of three or four output beats until the input has been idle for n - 2 cycles.

A first beat always waits for its transmit word, and the beats behind it would wait too until an idle cycle. Holding
the port for that idle cycle cost the workload 0.0035 of its rate (0.9948, below the limit). A last beat, and the
beat before a last beat with extra output beats, therefore passes another context's beat that waits in the middle
register. The workload's last beats now all take the short path (8 cycles at most with the sink ready), and the
holds cost 3 cycles of 4,232::

   bench: 4224 segment beats in 4232 cycles
   FIGURE segment_rate 0.9981

Two faults came out of the work. The look-ahead count gave a last beat in a segment not yet sized one output beat,
because it could not see the pad and CRC that end the segment, so ``stalls`` seed 11 let such a beat wait and gave
11. That beat is now counted as unknown. A first beat that stayed in the input register sent its start request every
cycle, and the second transmit word was later taken by the next response on the tid. It now asks once.

============================================ ================= ============== ==================
Design                                       ``stalls`` seeds  ``stalls``     Workload segment
                                             1 to 12 passing   latency max    rate
============================================ ================= ============== ==================
ready crossing of three edges                0                 11 to 12       0.9983
ready crossing of two edges                  6                 9 to 11        0.9983
hold until the last beat takes the short     12                9 to 10        0.9948
path
beats that pass a waiting beat               12 (and 13 to     9 to 10        0.9981
                                             120)
============================================ ================= ============== ==================

``random`` passes at seeds 1 to 120 as well, and the unit runs that stall the sink at the one or two edges up to
each last beat (``long_tail_stall1``, ``long_tail_stall2``, ``r2_stall2``, ``overlap_stall2``, ``workload_stall2``)
give 10.

One case is still open. The only beat of a one-beat response with two output beats must wait for its transmit word,
and the port cannot be held ahead of a response that has not arrived. Accepted while another first beat waits, under a
stall in the two cycles up to its acceptance, its CRC beat leaves at 11. No bench run meets it. A unit case of
one-beat responses of 13 to 32 bytes between three streaming contexts, with 5% random sink stalls, gave 11 at 2 of 32
seeds. It stands in ``signoff/pending``. Timing was not checked beyond synthesis, whose estimate of the worst
segmenter path (the control stage's check for work beyond the reservations, into ``pay_tready``) moved by up to
150 ps between runs of nearly the same RTL.
