Area of release 1.1
===================

This record breaks down the area of release 1.1 (commit ``c25d05d``, RTL equal to ``main``) by unit, by kind of
cell and by structure, sets the largest structures against what the pipeline needs, and lists the candidates for a
smaller block. The figures come from the sign-off build of that commit (``so-run3``), from its synthesized netlist
and from its final DEF, read with ``scripts/area_record.py`` and the slow-corner ASAP7 Liberty areas (RVT, LVT and
SLVT cells share their areas)::

   python3 scripts/area_record.py synthesized=BUILD/synth/toe_engine.v "final (DEF)=BUILD/flow/final.def" \
       --out build/area_01.rst

The final Verilog netlist gives the same tables as the final DEF. The DEF adds 392,269 fill and tap cells, which are
left out. The standard-cell area of the final netlist is 16,047.5 um2, the figure of the sign-off run (16,047 um2).

Method
------

A register, macro or clock gate keeps its RTL name, so it belongs to its unit directly. Every other cell belongs to
the nearest of them that it feeds, as in ``scripts/count_buffers.py --units``, and the unit counts below equal the
plan's table (section Size). The same owner rule gives the structure of a cell: the register bus that it feeds. Logic
shared by several buses counts once, to the bus that the search reaches first, so a structure's figure is an
attribution, not a cut. The shares moved between the two netlists for the CRC, whose tree counts to ``r6_crc`` in
the synthesized netlist and to ``crc_state`` in the final one.

The kinds are taken in this order.

=============================== ====================================================================================
Kind                            Rule
=============================== ====================================================================================
registers                       ``DFF*``, ``SDF*``, ``DHL*``, ``DLL*``
register-output inverters       an inverter whose input is a register's ``QN``
other inverters and buffers     ``INV*``, ``BUF*``
hold multiplexers               an AND-OR or OR-AND cell that reaches a register's ``D`` through buffers and
                                inverters and has that register's own output among its inputs, directly or through
                                inverters
other multiplexers              an AND-OR or OR-AND cell with at least two terms of two or more inputs
                                (``AO22``, ``AO222``, ``AOI22``, ``OA22`` and the like)
XOR and XNOR                    ``XOR*``, ``XNOR*`` not counted as comparators
comparators (estimate)          an XOR or XNOR whose every load is an AND, NAND, OR or NOR gate, and the reduction
                                gates fed only by such cells
adders                          ``FA*``, ``HA*``, ``MAJ*`` (synthesis also uses full adders as 3-input XORs)
hold cells                      cells named ``hold*`` and every ``HB*`` delay cell
clock gates                     ``ICG*``
other logic                     everything else, ties included
=============================== ====================================================================================

Multiplexers are known only by structure, because the library has no multiplexer cell. An ``AO21`` or ``OA211``
counts as other logic even where it selects. The comparator rule finds equality compares that end in an AND tree, and
misses compares that synthesis merged into AND-OR cells, so it is a lower bound.

The script exits with 1 on a netlist that it cannot read. Three damaged copies were tried, and each failed with its
cause:

==================================== ======== ======================================================================
Damaged input                        Exit     Message
==================================== ======== ======================================================================
one ``NAND2x1`` renamed ``NAND2x9``  1        ``_095269_: cell NAND2x9_ASAP7_75t_R has no Liberty area``
Verilog cut after 6 MB, closed       1        ``16112 nets have loads and no driver, such as _074465_``
DEF cut after 80 MB                  1        ``no END DESIGN, END NETS section``
==================================== ======== ======================================================================

By unit
-------

=================== ================ ============= ============== =============
Unit                Synthesized      um2           Final          um2
=================== ================ ============= ============== =============
``u_seg``           57,982           8,819.4       64,332         10,345.8
``u_txo``           20,582           9,721.5       22,929         10,191.7
``u_hdr``           6,568            3,157.0       8,482          3,404.0
``u_ack``           3,036            640.0         3,295          778.9
``u_mbist``         403              57.5          467            70.0
``u_cfg``           389              53.7          420            62.8
``u_tap``           237              35.4          271            42.1
``u_reset_sync``    4                0.7           4              0.7
ports, clock tree   134              6.3           1,623          232.5
total               89,335           22,491.6      101,823        25,128.7
=================== ================ ============= ============== =============

The counts include the 14 macros (6 in ``u_txo``, 8 in ``u_hdr``, 9,081.2 um2 together). Without them the transmit
state and ordering tracker take 2,842 um2 in the synthesized netlist, a third of the segmenter's 8,819 um2.

================ ========= ======== ========= ======== ==================== ========= ======== ========= ========
Segmenter part   Cells     um2      Final     um2      Transmit-state part  Cells     um2      Final     um2
================ ========= ======== ========= ======== ==================== ========= ======== ========= ========
``u_fold``       21,856    3,238.6  23,668    3,758.2  ``u_tx_bank[0]``     2,576     1,736.2  3,414     1,846.3
``u_control``    16,089    2,536.1  17,656    2,981.1  ``u_tx_bank[1]``     2,715     1,751.3  2,985     1,805.2
``u_realign``    8,675     1,447.0  9,890     1,702.6  ``u_tx_bank[2]``     2,721     1,750.4  2,934     1,806.5
``u_input``      8,267     1,125.3  9,648     1,348.2  ``u_tx_bank[3]``     2,858     1,762.8  2,874     1,791.9
own logic        3,095     472.4    3,470     555.7    own logic            3,071     431.7     3,513     505.4
================ ========= ======== ========= ======== ==================== ========= ======== ========= ========

Each transmit bank holds one ``fakeram_256x128`` (1,375.9 um2), so a bank's own logic is about 375 um2.

By kind
-------

=========================== ======== ======== ========= ======== =========
Kind                        Cells    um2      Final     um2      Final %
=========================== ======== ======== ========= ======== =========
registers                   22,555   6,579.0  22,556    8,222.3  32.7
register-output inverters   13,376   587.4    13,774    617.5    2.5
other inverters and buffers 5,890    314.4    15,499    1,080.5  4.3
hold multiplexers           12,370   1,487.3  12,368    1,487.3  5.9
other multiplexers          17,478   2,460.8  17,458    2,464.2  9.8
XOR and XNOR                3,375    542.5    3,421     561.6    2.2
comparators (estimate)      120      18.7     120       18.9     0.1
adders                      790      141.7    812       144.4    0.6
hold cells                  0        0        1,734     125.3    0.5
clock gates                 46       12.1     46        12.1     0.0
other logic                 13,321   1,266.5  14,021    1,313.5  5.2
macros                      14       9,081.2  14        9,081.2  36.1
total                       89,335   22,491.6 101,823   25,128.7 100.0
=========================== ======== ======== ========= ======== =========

The register area grows by 1,643 um2 in the layout because every flop becomes a scan flop (``SDFHx1`` in place of
``DFFHQNx1``). The extra register is the scan lockup latch. The register-output count is 13,376 here against 12,729
in the run record on hold cells and buffers, because that count takes the inverters at ports out first.

Of the 12,662 registers that synthesis built with an enable, 12,370 were found with a hold multiplexer.
The rest have their hold merged into wider logic. In the final netlist, the layout added 9,515 repair buffers
(641.5 um2), 1,053 port buffers (76.1 um2), 910 clock-tree cells (188.9 um2) and 1,304 hold cells (96.4 um2). It
replaced 3,873 synthesized gates by 2,966 restructured ones (334.1 um2 for 370.0 um2).

Largest structures
------------------

The ten largest structures of the synthesized netlist, each a register bus with the logic that feeds it, are set
against the work that the pipeline does with them in one cycle. The four transmit banks' write-back stores are taken
as one structure.

=== ======================================== ======= ======= ============================================================
#   Structure (file, signal)                 Cells   um2     Content, and what one cycle uses
=== ======================================== ======= ======= ============================================================
1   segment queue data (``toe_seg_fold.sv``, 10,397  1,548.6 13 beat registers (970.4 um2), a hold multiplexer on every
    ``store_data``)                                          bit (388.2 um2) and an inverter on every ``QN`` (147.0 um2).
                                                             One entry is written and one read per cycle.
2   context table (``toe_ctx_table.sv``,     4,156   863.9   8 rows of 272 bits behind one clock gate each (634.5 um2),
    ``entries``)                                             with the write data select. One row is written per cycle.
3   realigner west register and shifters     6,346   834.8   256-bit west register and its data path: the 512-to-256
    (``toe_realign.sv``, ``beat_out``,                       byte shifter (``content`` from ``cat`` by ``shift``), the
    ``content``, ``data``)                                   marker insertion shift (``data`` by ``pm`` and 4) and the
                                                             8-to-1 residue read. 4,235 multiplexer cells (560.0 um2).
                                                             All are used every cycle, once.
4   realigner residues (``toe_realign.sv``,  2,304   608.4   8 beat registers, one per context, clock gated. One is
    ``resid``)                                               read and at most one written per cycle.
5   transmit write-back stores               3,495   544.1   4 banks of 3 entries of 85 bits with hold multiplexers
    (``toe_tx_state.sv``, ``cache_word_q``)                  (124.8 um2). One entry per bank is written or drained
                                                             per cycle.
6   CRC fold (``toe_seg_fold.sv``,           3,583   514.3   one CRC32c over 256 bits (``u_crc``, 1,972 XOR cells and
    ``vector``, ``folded``, ``r6_crc``)                      214 adders used as XOR3, 360.1 um2) and the word shift of
                                                             ``prefix`` by ``shift_words`` (595 multiplexer cells). One
                                                             fold per cycle.
7   queue head and read select               3,566   485.4   the 13-to-1 read of the queue and the bypass
    (``toe_seg_fold.sv``, ``head_bits``,                     (``next_data``, 1,641 multiplexer cells, 258.3 um2) into
    ``next_bits``)                                           353 head bits in 8 groups. One read per cycle.
8   segment queue side band                  2,876   435.6   13 entries of 71 bits, hold multiplexers on 897 bits
    (``toe_seg_fold.sv``, ``store_side``)                    (106.9 um2).
9   fence queue free map (``toe_order.sv``,  2,627   350.1   512 free flags with a hold multiplexer on 453 bits.
    ``free_map_q``)
10  look-ahead counts (``toe_seg_input.sv``, 2,454   266.2   10 bits of counts for each of 8 contexts and their adders.
    ``look``)
=== ======================================== ======= ======= ============================================================

The beat-wide parts, against what one cycle uses:

=============================== ======= ======== ==========================================================================
Item                            Built   Used in  Where (file, signal)
                                        a cycle
=============================== ======= ======== ==========================================================================
256-bit pipeline registers      28      6 to 9   ``toe_seg_input.sv`` ``in_data``, ``load_data``, ``head_data``;
                                                 ``toe_seg_control.sv`` ``beat_data``; ``toe_realign.sv`` ``resid`` (8),
                                                 ``beat_out.data``; ``toe_seg_fold.sv`` ``r6.data``, ``store_data`` (13),
                                                 ``head_bits``
256-bit shifters and rotators   3       3        ``toe_realign.sv`` ``content`` (512 to 256 bytes) and ``data`` (marker
                                                 insertion); ``toe_seg_fold.sv`` ``vector`` (word shift)
CRC32c folds                    1       1        ``toe_seg_fold.sv`` ``u_crc`` (``toe_crc32c.sv``)
256-bit multiplexers            6       6        ``toe_realign.sv`` residue read (8 to 1); ``toe_seg_fold.sv`` queue read
                                                 (13 to 1), ``next_data`` bypass, CRC insertion ``data_in``;
                                                 ``toe_seg_input.sv`` ``head_data`` (input or middle register);
                                                 ``toe_seg_control.sv`` ``cur_data`` (pad zeroing)
256-bit hold multiplexers       19      --       on ``in_data``, ``load_data``, ``head_data``, ``beat_data``,
                                                 ``beat_out.data``, ``store_data`` (13) and ``head_bits``
forwarding comparators          37      --       ``toe_tx_state.sv``, per bank 3 store hits at the read stage, 1
                                                 merge-in-flight hit (``addr_c_q == addr_b_q``) and 3 store hits at the
                                                 write (8 bits each, 28 in all); ``toe_seg_input.sv`` ``match_q`` (8 of
                                                 10 bits); ``toe_seg_control.sv`` working-copy hit (``ws_hit``, 4 bits)
=============================== ======= ======== ==========================================================================

The pipeline carries one beat per cycle, and every shifter, the CRC fold and the wide selects are used once a cycle,
so none of them is spare. Of the 28 beat registers, six hold a beat in flight (input, head, control, realigner,
fold and queue head). The middle register holds one only while a beat waits, one residue is read and one written, and
the 13 queue entries hold the beats that the sink has not taken, a depth that the plan sets from the padding beat's
four output beats and the level's delay. The area is therefore in the storage and in what each stored bit carries:
a hold multiplexer and an output inverter cost 0.16 um2 per bit against 0.29 um2 for the flop itself.

The comparators cost little (120 cells, 18.7 um2 by the structural estimate). Forwarding costs its selects and
stores instead. In ``toe_tx_state.sv`` each bank picks the newest word from the merge in flight, the 3 store entries
and the macro (``bank_word_d``), keeps 3 entries of 85 bits and a merge register ``word_c_q``, and all four banks'
store and merge logic comes to 7,587 cells and 1,065.9 um2.

Candidates
----------

The savings are estimated from the synthesized netlist's figures, in cells and um2 of standard cells. None was tried.

.. list-table::
   :header-rows: 1
   :widths: 3 22 27 14 34

   * - #
     - Candidate
     - Cause
     - Saving
     - Risk to timing and test
   * - 1
     - Clock-gate the entries of the segment queue (13 gates for ``store_data`` and ``store_side``), the transmit
       stores (12), ``crc_state`` (8) and ``word_seq`` (8).
     - Every written register of a queue or table holds through a multiplexer on its own output (5,750
       multiplexers, 686.1 um2).
     - 5,709 cells, 675 um2 (the multiplexers less 41 gates), and part of the select buffers
     - Each enable must settle before the gate's clock edge, earlier than a flop's ``D``. ``push`` comes from the
       ``r6`` register and the store writes from ``valid_c_q``, so the risk is low. The gated branches add
       clock-tree levels, which drew scan hold cells in the past. The equivalence check must be given the gates.
   * - 2
     - Clock-gate the beat registers of the input and control stages.
     - Hold multiplexers on the input, middle, head and control registers and their descriptors.
     - about 1,440 cells, 160 um2
     - The enables (``accept``, ``load_free``, ``head_load``, ``head_take``) are late port and stall signals of the
       input stage, whose paths set the worst setup slack in earlier layouts. High risk.
   * - 3
     - Load the realigner's west register in reset as well (``toe_realign.sv``).
     - The data fields of ``beat_out`` hold during reset, because they sit in the else branch of ``rst``.
     - 355 cells, 46.0 um2
     - None on timing, because a multiplexer leaves the shifter path. The data fields then load during reset, and
       the reset simulation and the benches read them only with ``valid``.
   * - 4
     - Let synthesis store a register's complement where its ``QN`` feeds only inverters.
     - Synthesis keeps every register's RTL polarity, and the flops give ``QN`` only, so each register read in true
       polarity takes an inverter.
     - 4,657 cells, about 205 um2 (up to 13,376 cells and 587 um2 where logic absorbs the rest)
     - The equivalence check and the sign-off's register check must follow a polarity map. Scan data is inverted in
       those flops, so the scan simulation's expected values change. Timing gains one stage.
   * - 5
     - Shrink the transmit write-back store to 2 entries (``CACHE_DEPTH`` in ``toe_tx_state.sv``).
     - Read-merge-write forwarding keeps 3 entries per bank, a newest-word select over 5 sources and 7 compares.
     - about 1,200 cells, 190 um2
     - A full store sends a start to retry, so the rate with other writers in the bank must be shown again. A new
       directed test must fill the store.
   * - 6
     - Drop copies made for timing.
     - RTL copies: the working copy ``ws`` (1,167 cells, 171.8 um2) and the count and sized copies (2,578 cells,
       317.1 um2). Layout repair: 9,515 buffers (641.5 um2).
     - not proposed
     - Each copy takes a wide select or a self-feeding stage off a critical path, and removing one reopens that
       path.
   * - 7
     - Hold cells at the ports.
     - An input's least delay of 0 counts from the mean clock arrival.
     - up to 854 cells, 62.9 um2
     - A constraint matter for the integration, which must give the real least input delay.

Hold and delay cells in the final netlist, by the endpoints behind them (``scripts/count_buffers.py``'s rule):

==================== ======= ======== ===============================================================
Class                Cells   um2      Note
==================== ======= ======== ===============================================================
SRAM input pins      6       0.4
scan inputs          85      5.0
functional registers 775     56.1
ports                854     62.9     424 hold cells and 430 port buffers sized up to ``HB*`` cells
logic                14      0.9
total                1,734   125.3    1,304 named hold cells
==================== ======= ======== ===============================================================

Candidates 1 and 3 together would take about 720 um2 off the synthesized 13,410 um2 of standard cells (5.4%), and
more in the layout, where the wide enables are buffered. Candidate 4 is the next largest. The macros (36% of the final
area) and the scan flops (1,643 um2) are not candidates here.

Not measured
------------

No candidate was synthesized or placed, so every saving is an estimate from cell areas. The buffers that the layout
spends on the hold multiplexers' select nets, and what clock gating would add to the clock tree, were not counted.
The comparator count is a structural lower bound, and the multiplexer kinds rest on cell names. Structure figures
depend on the owner rule, which gives shared logic to one bus. Wire area, fill and the power grid are outside these
figures.
