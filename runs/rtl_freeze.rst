RTL freeze
==========

Fourth freeze
-------------

The RTL is frozen again at commit ``40a5732`` for release 1.2. Since the third freeze it gained clock gates on the
storage that is written one entry at a time: the 13 segment-queue entries and the running CRC of each context
(``ed4bf42``), the first-byte send sequence and CRC enable of each context (``ed8f315``), and the three write-back
store entries of each transmit bank (``b163979``). The gated entries are held in packed arrays (``40a5732``), because
the sign-off's check against the RTL read each unpacked one as a memory with a write clock for each entry, which it
cannot model, and stopped. Synthesis gives the same netlist size either way. Each gate's enable is the entry's former write condition, and the
valid bits stay on the free clock (the plan, section Clocks; design review G1 to G4). Nothing seen at the ports
changed: the bench's figures are those of the third freeze. The synthesis now runs at effort ``high``
(``synthesis_effort.rst``).

==================== ============ ============ ================================================================
Unit                 Third        Fourth       Change
==================== ============ ============ ================================================================
``u_seg``            57,982       47,075       queue entries, running CRCs and send sequences behind gates
``u_txo``            20,576       18,009       write-back store entries behind gates
``u_hdr``            6,560        6,408        synthesis effort
``u_ack``            3,036        2,998        synthesis effort
``u_mbist``          403          381
``u_cfg``            389          336
``u_tap``            237          252
``u_reset_sync``     4            4
ports, clock tree    134          148
total                89,321       75,611
cell area, um2       13,410.4     12,261.1
clock gates          46           87
registers            22,555       22,555
==================== ============ ============ ================================================================

The counts are ``scripts/count_buffers.py --units`` on the synthesized netlists. Inverters on register outputs fell
from 12,917 to 8,027, because a register behind a gate no longer feeds its own hold multiplexer.

At this freeze the top-level bench passes all 12 runs with the third freeze's figures (header rate 1.0000, segment
rate 0.9983, ACK latency 5, CRC latency 7), the unit benches pass with no listed miss, among them the new bench of
the write-back store (``tests/unit/tx_store_tb.sv``), ``make model`` passes, and the equivalence proof of the
synthesized netlist against the RTL passes. The sign-off's mutant check catches 26 of 30 mutants (26 needed) and 20
of 20 in control logic (``mutants_02.rst``). The outline is derived again from this netlist (the plan, section Core
size).

Third freeze
------------

The RTL is frozen again at commit ``4a05001``. A first beat whose transmit-state read waited stood for one cycle in
the control stage's wait slot, where the look-ahead index did not count it, so a beat of the same response taken
three edges after it took the count of the beat before its own. A last beat of two output beats then got no hold
after it, and the beat taken at the next edge left a cycle late (``mutants_01.rst``, last section). The failing runs
were the segmenter unit run ``waited_two_beat`` and a part of the top-level ``contexts`` run with one response open
at a time. The fix adds a one-hot register of the waiting context and ORs it into the head's term of the index, so
the index's sum gets no new input. Placement timing moved from +66.65 to +67.75 ps on the same flow, and synthesis
gave 89,321 cells against 89,619.

At this freeze the top-level bench passes all 12 runs, the unit benches pass with no listed miss, and ``make
model`` passes (its models do not hold the look-ahead counts).

Second freeze
-------------

The RTL is frozen again at commit ``495d295``, after the redesign of the segmenter's input (the plan's "Last payload
beat to CRC beat", design review findings E1 to E8). Each RTL commit of the redesign named its failing run:
``reset_ready`` and ``reset_short`` for the asynchronous clear of both ready registers, ``late_word_fence`` for the
context's return after its connection's releases, ``serial``, ``serial_single_tail``, ``one_beat_chain_stall2``,
``held_last_unknown``, ``held_last_three`` and ``short_responses`` for the transmit word read in the port cycle with
the fold moved west and the one-edge ready crossing, ``padding`` and ``padding_stall_burst`` for paced padding, a
placed timing run for the retried start's own request, ``start_collision`` for the planned wait after a lost port
read, and ``mss128_contexts`` for the two-cycle look-ahead count.

At this freeze the top-level bench passes all 12 runs, among them the new run of four cases that reach the redesign
through the ports (one 4 KB response at a time, ``rst_n`` asserted with both sources offering, a response behind
released fenced sends, padding under sink stall bursts). The unit benches pass and ``tests/unit/known_misses.txt``
lists no run. The Murphi models of the ordering protocol and the state pipelines were brought to the new grant order
and context return and pass (``model/murphi/README.rst``). The mutant check catches 27 of 30 mutants
(``mutants_01.rst``).

======================= ========= ======== ======== ========
Workload figure         Limit     MSS 1460 MSS 536  MSS 128
======================= ========= ======== ======== ========
Header rate             0.999     1.0000   1.0000   1.0000
Segment rate            0.995     0.9983   0.9986   0.9966
ACK latency, cycles     7         5        5        5
CRC latency, cycles     10        7        8        8
======================= ========= ======== ======== ========

The bench's workload run uses MSS 1460. The other two columns come from the same run with the MSS changed in a local
copy of the testbench, which is not committed, as a probe of the segment rate at small segments.

The outline stays as the first freeze fixed it, and the layout settings now give it as numbers.

First freeze
------------

The RTL was frozen as it stands at commit ``bf31a36``, the last commit that changed ``rtl/``. From there an RTL change
needed a reason from a report, a review finding or a failing test, named in its commit message.

The reports called for these last changes before the freeze:

* the segmenter change for design review finding C7, after which every top-level bench run passes, so that the
  sign-off's coverage, mutant and netlist-simulation checks can run (``crc_latency_stalls.rst``),
* the realigner's residue registers as a packed array, and every per-context or queue read kept inside its array,
  after the sign-off's check of the final netlist against the RTL found 523 registers whose next states differed
  where an index passed the end of an array (``signoff_01.rst``).

At the freeze the top-level bench passes all 12 runs, the unit benches pass with ten listed misses
(``tests/unit/known_misses.txt``, design review D2 and D4 to D9), and the sign-off's coverage check passes (90% of
lines and branches). Coverage runs in CI from this commit on, with the mutant check, whose score (22 of 30 over all
modules, 26 needed) is listed as open. Design review findings D2 and D4 to D9 are open and are the known reasons for a
later RTL change.

The floorplan is sized from the frozen netlist (``NUM_CONTEXTS`` 8, 90,300 cells of 13,516 um2 and 14 macros of
9,270 um2 at 54% utilization):

======================== =====================
Figure                   Value
======================== =====================
Core                     167.724 x 251.640 um
Die                      172.044 x 258.120 um
Die area                 44,408 um2
======================== =====================
