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
