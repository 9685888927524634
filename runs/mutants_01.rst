Mutant check
============

The sign-off's mutant check was the last check of the function group still open. On the frozen RTL it caught 22
of the 30 mutants drawn over all modules, against 26 needed, and 19 of 20 in control logic. Eight survivors were
left: five that change nothing at the ports outside test mode, and three that change only ``pay_tready`` timing.
The RTL and the draw are unchanged. Three additions to the testbench give the survivors a test that observes them.

Scan bypass through a configuration read
----------------------------------------

Two survivors sat in the SRAM wrappers' bypass registers, which only ``test_mode`` makes visible: the bypass clock
gate of receive bank 7 held open, and one bit of the bypass word of transmit bank 1. The ``+test=bist`` run now
resets the core, sends a configuration read of one state word and raises ``test_mode`` for the single clock edge at
which the read data is taken. Because the bypass clock gate stays closed in functional operation, the response must
carry the sweep's last write as the wrapper folds it, whose layout the plan now gives under Memories. For a receive
bank that edge is the compute stage, two edges after the record. The transmit-state edge is not fixed by the
specification, so each of edges 1 to 12 is tried, and exactly one must return the bypass word (edge 4 on this RTL).

::

   ERROR 1 @cycle 30254: configuration response 847400008800880088008800, expected 847400000000000000000000
   ERROR @cycle 30255: receive bank 7: a read with test_mode at its compute edge did not return the bypass word 7f7f7f7f7f7f7f7f

Reads of words never written
----------------------------

The fence-queue survivor keeps the chip enable of bank 1 high whenever the test bus owns the macro, so the macro is
read during the first core reset, before the sweep has written anything. The SRAM models now fail a run on a read
of a word that no write has reached, skipping the first 8 clock edges, in which the reset has not yet reached the
wrappers' registers. The clean design passes every run from zeros, ones and three random starts, and so do the unit
benches that use the models and the reset and BIST simulations of the final netlist. The scan simulation turns the
check off (``+sram_reads_unchecked``), because shift loads random enables and addresses into the wrappers, and it
failed on such reads before it did.

::

   %Error: fakeram_256x64.sv:91: Assertion failed in toe_tb.dut.u_txo.u_order.u_fq_bank[1].u_ram.u_macro: ... read of word 0, which was never written

Hold ahead of a last beat
-------------------------

The ``+test=contexts`` run now ends with one context sending 1,428-byte and 1,440-byte responses at MSS 1444
without markers, whose last beats make 3 and 4 output beats and whose other beats make one each. Up to two idle
input cycles are placed 1 to 8 beats ahead of the last beat. In every cycle in which the last beat is offered,
``pay_tready`` must be 1 exactly when no beat waits in the middle register and n - 2 of the 6 cycles before were
free slots. The survivor that drops one idle cycle from the count keeps the port closed a cycle too long.

::

   ERROR @cycle 9616: pay_tready 0 ahead of a last beat of 4 output beats, middle register empty, free slots 001001

Result
------

``signoff run signoff/toe_engine.toml --only lock,design,bench,mutants`` after these changes:

==== ========================================================= ==================== ==============================
No.  Change                                                    Before               After
==== ========================================================= ==================== ==============================
4    ``toe_seg_input.sv:418`` idle flag 2 stuck at 0           survived             caught, ``test=contexts``
11   ``toe_sram_tx.sv:84`` bypass bit 41 of transmit bank 1    survived             caught, ``test=bist``
15   ``toe_clock_gate.sv:10`` bypass gate of receive bank 7    survived             caught, ``test=bist``
     held open
16   ``toe_sram_fq.sv:60`` chip enable of fence-queue bank 1   survived             caught, ``test=window``
     held high under the test bus
--   all modules                                               22 of 30             26 of 30 (26 needed)
--   control logic                                             19 of 20             19 of 20 (14 needed)
==== ========================================================= ==================== ==============================

Every mutant caught before is still caught, and the mutant check passes. The 12 bench runs also pass on the final
netlist of the last sign-off from three random starts and from all ones, built as the sign-off's netlist
simulation builds it. The synthesized netlist was not simulated. Four survivors are left over all modules:

* 1, ``end_advance_b_q`` stuck at 1 in the transmit-state pipeline. Every end request has its advance flag equal
  to the inverse of its drop flag, and drop overrides advance, so no input sequence shows it.
* 8, the reset value of the BIST address. During a core reset the test bus has neither read nor write, so the
  address reaches only the macros' idle pins and the bypass registers, which the sweep overwrites before any unit
  or ``test_mode`` read can see them.
* 5, ``count_left`` bit 8 stuck at 1 in the look-ahead's last-beat flags. It marks positions beyond a response's
  last beat, which no beat takes, and no run showed a difference at the ports.
* 14, bit 3 of the payload floor in the sizing pipeline. It changes the port's holds only where a response's last
  segment is small (MSS 128), where the clean design already holds the port for beats of one or two output beats
  (unit run ``mss128_contexts`` in ``tests/unit/known_misses.txt``), so a strict check there fails the clean design
  as well.

The control-logic survivor is 99 (``port_before_last`` stuck at 1), as before. Note that a workload run at MSS 536,
tried while choosing the cases and not part of the bench, gives a segment rate of 0.9934 against 0.995, below the
specification's rate and not covered by the listed misses.

Redesigned segmenter input
--------------------------

The segmenter's input was then redesigned, and the interface now states that ``pay_tready`` is never held ahead of
a last beat. The hold check of ``+test=contexts`` was rewritten for the new rules. It follows ``pay_tready`` through
responses whose output beats per payload beat the bench works out from the segment layout (markers off): single
responses at MSS 1444 with one idle cycle at each distance ahead of the last beat, and a 1,440-byte response at
MSS 532 with a 60-byte or 100-byte response of another context starting inside it. While every open response has
exact counts, the port must be closed for each beat's extra output beats and open at every other edge, and after
the last beat of a long response it must reopen by the fourth edge. The bypass reads find the transmit-state edge at
4, as before.

The redesign moved the draw. On the merged RTL (main at ``b346f7c``), ``signoff run ... --only
lock,design,bench,mutants``:

==== =========================================================== ================== ==============================
No.  Change                                                      Before             After
==== =========================================================== ================== ==============================
11   ``toe_sram_tx.sv:84`` bypass bit 41 of transmit bank 1      survived           caught, ``test=bist``
16   ``toe_clock_gate.sv:10`` bypass gate of receive bank 7      survived           caught, ``test=bist``
     held open
17   ``toe_sram_fq.sv:60`` chip enable of fence-queue bank 1     survived           caught, ``test=violations``
     held high under the test bus
105  ``toe_seg_input.sv:243`` ``port_lost`` stuck at 0           survived           survived (see below)
--   all modules                                                 24 of 30           27 of 30 (26 needed)
--   control logic                                               18 of 20           18 of 20 (14 needed)
==== =========================================================== ================== ==============================

Every mutant caught before is still caught. Left over all modules are 1 and 7 (the former 1 and 8, reasons above)
and 9, ``stream_q`` inverted in ``tid_stream``, which changed no port in any run, so it is probably one of the tids
at or above ``NUM_CONTEXTS`` that no response uses. Left in control logic are 101 and 105. 101 writes the start
counts of a new response into every other context's look-ahead, which shows at the ports in the runs with
interleaved contexts at MSS 128 but within every limit. 105 keeps the port open after a first beat whose
transmit-state read was lost. One build of the mutant bench caught it in ``+test=contexts`` (the port open one edge
after a last beat) and the sign-off's latest build did not, with the same sources, so the outcome depends on the
order of evaluation. A deterministic case needs a first beat whose read is lost in its port cycle, which the bench
does not yet make.

Last survivors on the redesigned RTL
------------------------------------

The draw of the redesigned RTL left 9 over all modules and 101 and 105 in control logic without a run that
catches them. The RTL, the draw and the way the sign-off draws mutants are unchanged. Two survivors now fail the
``+test=contexts`` run. The third cannot show at the ports.

9 changes nothing at the ports. The change inverts ``stream_q`` of tid 13 alone in the one-hot look-up of
``tid_stream`` (the mutated netlist ANDs ``in_select[13]`` with the inverted ``stream_q[13]``), so it acts only on
a beat with tid 13 in the input register. Tid 13 is not below ``NUM_CONTEXTS`` (8), and ``in_select`` and ``in_bad``
load at the same edge from the same ``pay_tid``, so ``in_bad`` is 1 whenever the change is active. ``kept_stream``
holds the value of the beat's first cycle for the same beat, and feeds nothing but ``tid_stream``. ``tid_stream`` is
read in two places. For a first beat it sets ``forced_short`` only in the busy-tid branch, which the bad-tid branch
ahead of it never lets a beat with ``in_bad`` reach. For any other beat it is ANDed with ``!in_bad``. A beat with tid
13 is therefore dropped with the same code, discard flag and events whatever ``tid_stream`` is, and no tid that a
response can use (0 to 7) is touched.

101 writes the start counts of every response that starts on another context into the look-ahead of context 7 as
well, and leaves the start of a response on context 7 uncounted. The
part of the contexts run that starts a 60-byte or 100-byte response inside a 1,440-byte response at MSS 532 ran on
tids 0 and 1 alone. It now runs the long response on every context in turn, with the short one on the next
context, so context 7 is followed both while another response starts inside its own and from its own first beat.
Both fail on the mutant, as the port must be closed for each beat's extra output beats and open at every other
edge while every open response has exact counts::

   bench: contexts, long response on tid 6, short one on tid 7
   ERROR @cycle 15219: pay_tready 1 1 edges after a beat of 2 output beats
   bench: contexts, long response on tid 7, short one on tid 0
   ERROR @cycle 16703: pay_tready 1 1 edges after a beat of 2 output beats

105 keeps the port open at the edge after a first beat whose transmit-state read was lost in its port cycle. The
Hedonic-TOE interface (CRC latency, Payload back-pressure) states that such a beat waits one cycle inside the engine
and that ``pay_tready`` is then 0 at the next edge, and that with the sink ready the first output beat made from a
payload beat leaves 6 cycles after it. The plan (Last payload beat to CRC beat) says that the port read is granted
after the bank's other writers, so a first beat loses it when another update holds its bank in that cycle. The
contexts run now ends with 144 responses of 33 to 104 bytes on eight connections of transmit bank 1, whose ends
update the bank, while 60 transmit-state writes to another connection of the bank follow each group of 24. With the
sink held ready, each first beat is followed to its response's first output beat, which must leave 6 edges after
it, or 7 when its read waited, and in that case ``pay_tready`` must have been 0 at the edge after the first beat.
The run fails if no first beat waited. On the clean design 94 of the 144 first beats wait. The mutant fails at each
of its 103 waits, in the sign-off's build as in the bench's own, so the outcome no longer rests on the order of
evaluation::

   bench: 144 first beats followed, 103 waited for their transmit-state read
   ERROR @cycle 17466: pay_tready 1 at the edge after a first beat on tid 2 whose first output beat left 7 edges after it
   ERROR @cycle 17468: first output beat of tid 3 8 edges after its first beat

``signoff run signoff/toe_engine.toml --only lock,design,bench,mutants`` after these changes, with the same draw:

==== =========================================================== ================== ==============================
No.  Change                                                      Before             After
==== =========================================================== ================== ==============================
9    ``toe_seg_input.sv:151`` ``stream_q[c]`` inverted in        survived           survived, cannot show at the
     ``tid_stream`` (tid 13)                                                        ports (above)
101  ``toe_seg_input.sv:483`` ``pay_tid == 4'(c)`` inverted in   survived           caught, ``test=contexts``
     the look-ahead start (context 7)
105  ``toe_seg_input.sv:243`` ``port_lost`` stuck at 0           survived           caught, ``test=contexts``
--   all modules                                                 27 of 30           27 of 30 (26 needed)
--   control logic                                               18 of 20           20 of 20 (14 needed)
==== =========================================================== ================== ==============================

Every mutant caught before is still caught, some by another run than before. Left over all modules are 1, 7 and
9, none of which can show at the ports outside test mode, and none is left in control logic. The clean design
passes all 12 bench runs and the four-state run. The runs were not repeated on a netlist.

While the wait check was written, a variant of the new part with one response open at a time and no
transmit-state writes failed on the clean design, and it was not kept. When a first beat's read waits and the next
beat of its response is taken three edges after it, the look-ahead index of that context reads 0 at that edge
instead of 1, so the beat takes the count of the entry before its own. A two-beat response whose last beat makes
two output beats (54 and 64 bytes in the cases seen) then gets no hold after that beat. ``pay_tready`` is 1 at the
next edge, where the interface requires 0, and the beat taken there leaves a cycle late, a first beat's first
output beat at 7 edges instead of 6 and the CRC beat of a last beat of four output beats at 10 cycles instead of 9.
The 10-cycle limit held in every case tried, with and without a sink stall at that beat's acceptance, but the
interface's exact figures do not. No bench run checks this case, and it needs a change to the RTL.

The case was then made deterministic. The segmenter unit bench refuses the port read of chosen tids, and its run
``waited_two_beat`` (22 two-beat responses of 45 to 64 bytes, each last beat taken three edges after its first)
failed in all 22 responses on this RTL::

   CHECK pay_tready 1 at edge 22, inside the hold up to edge 22
   CHECK output beat at edge 29, expected at edge 28

The contexts run gained a part with one response open at a time, which failed 9 of its 32 responses. The cause was
a cycle in which the waiting first beat stood at the control stage's wait slot, outside every stage that the
look-ahead index counts. The input stage now counts it there too, from a one-hot register of the waiting context
(commit ``4a05001``). Both runs pass since, and the RTL was frozen a third time (``rtl_freeze.rst``).
