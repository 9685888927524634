Mutant check on the fourth freeze
=================================

The sign-off's mutant check on the fourth freeze (``signoff run signoff/toe_engine.toml --only
lock,design,bench,coverage,mutants``, the draw unchanged) catches 26 of the 30 mutants drawn over all modules, which is
the 26 needed, and 17 of the 20 in control logic, against 14 needed. Release 1.1 caught 27 and 20.

========== ========== ============================================================== ==============================
Mutant     Draw       Change                                                         Release 1.1
========== ========== ============================================================== ==============================
1          all        ``end_advance_b_q`` stuck at 1 (``toe_tx_state.sv``)           survived
7          all        bit 4 of the BIST address reset value (``toe_mbist.sv``)       survived
9          all        ``stream_q[c]`` inverted (``toe_seg_input.sv``)                survived
13         all        ``ir_shift_q == IR_MBIST_CTRL`` stuck at 1 (``toe_tap.sv``)    proved equivalent
104        control    ``retry`` stuck at 0 in ``!retry`` (``toe_seg_input.sv``)     proved equivalent
106        control    ``new_tid == c`` stuck at 0 (``toe_segmenter.sv``)             proved equivalent
107        control    the setup stage's reset stuck at 0 (``toe_segmenter.sv``)      proved equivalent
========== ========== ============================================================== ==============================

Survivors 1, 7 and 9 are those of release 1.1, and ``mutants_01.rst`` shows from the RTL that none of them can reach
a port outside test mode. Survivors 13, 104, 106 and 107 are new. Release 1.1's run replaced each of them, because a
proof showed that it changes no output. On the fourth freeze the check's prover stops before it starts: its model
of the design holds 13 memories with a write clock for each entry (``proof_model.log``: ``Cannot find the model for
subcircuit $mem_v2``), which is how the synthesis front end reads the entries that now load through their own clock
gates. The four mutants therefore count as survivors without a verdict.

None of the four lies in logic that the fourth freeze changed. ``toe_tap.sv`` and ``toe_seg_input.sv`` are as in
release 1.1, and ``toe_segmenter.sv`` only passes ``test_mode`` on to the fold stage. The gates load every entry on
the edges on which it loaded before, and the bench, the unit benches and the equivalence proof of the synthesized
netlist pass. Each of these mutants is therefore taken to change no output, as the release 1.1 proof showed, but
this rests on that argument and not on a proof of the present RTL. No test can catch a mutant that changes no
output, so none was written for them.

Not done: the prover was not given a model of the gated entries, and the RTL was not rewritten to let it read them,
because the design is never changed to remove a survivor.
