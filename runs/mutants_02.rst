Mutant check on the fourth freeze
=================================

The sign-off's mutant check on release 1.2 (``make signoff`` on ``47962a6``, run record sign-off 05) catches 26 of
the 30 mutants drawn over all modules, which is the 26 needed, and 20 of the 20 in control logic, against 14 needed.
Release 1.1 caught 27 and 20.

========== ========== ============================================================== ==============================
Mutant     Draw       Change                                                         Release 1.1
========== ========== ============================================================== ==============================
1          all        ``end_advance_b_q`` stuck at 1 (``toe_tx_state.sv``)           survived
7          all        bit 4 of the BIST address reset value (``toe_mbist.sv``)       survived
9          all        ``stream_q[c]`` inverted (``toe_seg_input.sv``)                survived
30         all        ``ws_valid`` stuck at 0 (``toe_seg_control.sv``)               not drawn
========== ========== ============================================================== ==============================

Survivors 1, 7 and 9 are those of release 1.1, and ``mutants_01.rst`` shows from the RTL that none of them can reach
a port outside test mode. Mutant 30 is new to the draw, which takes each mutant from its expression's text, so the
edits to ``toe_seg_control.sv`` moved one draw. The section below shows from the RTL that it cannot reach a port
outside test mode either.

Before the gated entries were held in packed arrays, the same check on ``c153dc5`` caught 26 of 30 and 17 of 20: its
prover could not model the gated entries, which its front end read as memories with a write clock for each entry
(``Cannot find the model for subcircuit $mem_v2``). Mutants 13, 104, 106 and 107, which release 1.1 had replaced
after proving that they change no output, then counted as survivors without a verdict. On the frozen RTL the prover
reads the entries as registers and replaces the four again.

Mutant 30
---------

The release 1.2 draw leaves mutant 30 as a survivor without a verdict, because the prover did not decide it within
its time. It holds ``ws_valid`` of the segmenter's control stage (``toe_seg_control.sv:863``) at 0. No test was
written for it, because it cannot change an output while ``test_mode`` is 0. What follows is an argument from the
RTL, backed by simulation, and not a proof.

``ws_valid`` is read only where ``kept_load`` is registered, and ``kept_load`` feeds only ``ws_hit``. With the flag
at 0, ``ws_hit`` loses the case in which the copy was not written at the last edge, the head moved at that edge and
the new head's tid equals ``ws_tid``. The hit then stays 0 through ``kept_head`` until the copy is written or the
head moves again. The mutant never raises ``ws_hit`` where the design does not. On those cycles every read that
``ws_hit`` steers takes the head's table row (``head_view()``) in place of the working copy ``ws``:

* ``left`` in ``drop_beat``
* the starting state ``cur`` of a beat that is neither a first beat nor a continuation
* the window count (``table_count`` for ``copy_count``) and the unsized flag (``table_unsure`` for ``copy_unsure``)

A continuation reads ``ws`` whatever the hit is, and a first beat reads neither source. The two sources hold the same
value on these cycles. The table row of context ``i`` loads only through its clock gate, whose enable is
``table_write`` with ``table_index`` equal to ``i``. ``ws`` and ``ws_tid`` load at every edge with ``table_write``
(``active_now``) from the same ``table_data`` and ``cur_ctx_tid``. Row ``ws_tid`` therefore loads exactly when ``ws``
does, with the same data, and equals ``ws`` from the copy's first load on. ``head_select`` is the one-hot of
``head.tid`` whenever the head is valid, which the RTL asserts, so ``head_view()`` is that row. The same holds in
BIST, which keeps ``test_mode`` at 0 (Hedonic-TOE integration notes, Test).

The one case outside this argument is ``test_mode`` at 1. Every clock gate is then open (Hedonic-TOE plan, Clocks),
so each row loads ``table_data`` at every edge and no longer follows ``ws``. A response that went on across such an
edge could show the difference, but only in scan shift and capture, where the traffic ports have no specified
behaviour and every other context's row is overwritten in the design as well.

Evidence
~~~~~~~~

A copy of the RTL outside the repository held ``ws_valid`` at 0. The assertion of ``ws_hit`` against the tids was
taken out of it, because the sign-off simulates a netlist without assertions. A probe was added that counts the cycles
in which the head's reads fall back to the table while ``ws`` holds the head's context, and compares the row with
``ws`` on each of them. The unmodified design was run next to it, and the logs were compared after the probe line,
paths and run times were removed.

=========================================== ====== ================= ================ =============== ===========
Runs                                        Runs   Mutant result     Fallback cycles  Row differs     Logs equal
=========================================== ====== ================= ================ =============== ===========
top-level bench, ``scripts/run_bench.sh``   13     14 passed, 0      1,603            0               13 of 13
                                                   failed (with the
                                                   time budget)
top-level bench, zeros and ones at start    24     24 pass           3,148            0               24 of 24
segmenter unit bench, both simulators       84     84 passed, 0      1,413            0               84 of 84
                                                   failed
engine unit bench                           10     10 passed, 0      0                0               10 of 10
                                                   failed
=========================================== ====== ================= ================ =============== ===========

Of the fallback cycles, 2,856, 1,457 and 1,403 were taken by a beat. Most came from the
``+test=serial,reset_offered,fence_start,padding`` run (708), ``+test=contexts`` (271) and the segmenter cases
``padding`` (235) and ``gap3`` (93). The ``+test=bist`` run, which raises ``test_mode`` at single edges, had 128 with
no difference::

   - MUT30 toe_tb.dut.u_seg.u_control fallback cycles 708, used by a beat 708, table differs 0
   - MUT30 segmenter_tb.dut.u_control fallback cycles 235, used by a beat 235, table differs 0

With ``ws_valid`` held at 0 and nothing else changed, the RTL's own check fails at the first copy hit in every bench
run, for example at 1,030 ns in ``+test=workload``. This check is not part of the mutated netlist::

   %Error: toe_seg_control.sv:949: Assertion failed in toe_tb.dut.u_seg.u_control: working-copy hit differs from the tids

Not checked: ``test_mode`` at 1 with traffic in flight, and runs from a random start state. From a random start
(``+verilator+rand+reset+2``) the unmodified design already stops at 1 ns on the control stage's assertions, before the reset has
reached the control stage, so those runs say nothing about the mutant.
