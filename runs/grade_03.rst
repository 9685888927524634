Grade 03: the fold, the realigner and the header ingest
=======================================================

The segment fold, the realigner and the header ingest came next (grade 01). Synthesis trades every path's spare
time for area down to the miss that it estimates for the whole clock, and that estimate moved from 224 to 396 ps
with unrelated edits, so one run could move a family by 30 ps. Each change was therefore judged on three runs, with
synthesis alone clocked at 1,100, 1,111.1 and 1,122 ps, and placement and reports always at 1,111.1 ps. Slack at
placement, SS, func, in the standard run, with the flow's repair margin of 0 at the time:

========== ============================================================ ====== ======= ===== ========== =========
Commit     Change                                                       Fold   Realign Hdr   Cells um2  Est. miss
========== ============================================================ ====== ======= ===== ========== =========
start      release 1.3.1's RTL                                          55.5   67.5    52.7  12,382.1   268
9209711    only the valid bit of the realigner's west register resets   29.9   41.5    56.4  12,343.3   334
dd62287    the segment queue head loads through 8 clock gates, which    53.0   82.6    61.4  12,247.3   224
           removes the ``seg_tready`` select ahead of 353 bits
74e5cd7    the CRC fold masks bytes 1 to 3 of word 7 only               41.5   60.4    43.8  12,228.4   321
5759445    the header ingest's side queue loads through clock gates     96.8   >100    65.2  12,210.2   396
c3bd714    the 20-bit window add in halves, the upper half formed for   57.3   >100    83.0  12,225.9   261
           both carries and chosen late
========== ============================================================ ====== ======= ===== ========== =========

Over the three runs the means went from 39.4 to 69.5 ps for the fold, from 56.7 to at least 85 for the realigner,
and from 53.4 to 75.8 for the header ingest. The window update loop holds 176 to 208 ps, the register file's read into
the compute stage 72 to 83 ps, and the CRC fold 176 to 205 ps. The masked word was checked for every ``kcov`` from
1 to 63 by enumeration; at ``kcov`` 0 the fold differs, and that value is never stored. The unit and top-level
benches, the directed benches and the sign-off's bench check passed on each commit, and the synthesized and placed
netlists of ``c3bd714`` were proved equal to its RTL.

The fold's CRC family stays nearest: three late inputs (the word count, the context and the payload length) reach
its XOR tree within about 10 ps of each other, so speeding one alone gains nothing. The eight new clock gates of the
segment queue head take their enables from ``seg_tready`` (+252.8 ps at placement).
