Register polarity
=================

Release 1.1 holds every register at the polarity of the RTL. The plain flip-flops of the slow library have a QN
output only, so the synthesized netlist carries 12,917 inverters on register outputs (the synthesis buffer count,
class "register output polarity"). This attempt asks whether the synthesis may store the complement where that saves
the inverter, with every netlist check still passing. The synthesis got two settings for it, ``SYNTH_POLARITY``
(``same`` or ``either``) and ``SYNTH_REGISTER_POLICY`` (``keep`` or ``free``), described in Tools, section Synthesis.
With their defaults the netlist is that of release 1.1, byte for byte.

Synthesis
---------

``SYNTH_POLARITY=either`` alone gives the release netlist unchanged, because the register policy ``keep``, which pairs
every register with the RTL by name, never stores a complement. Only the policy ``free`` may, and
``SYNTH_REGISTER_POLICY=free`` was therefore set as well. Every register is still kept there (22,555 bits, 246 unread
bits removed, as in the release). The register record shows no bit that holds the complement, and the RTL names of
all registers are unchanged. 611 cells carry another suffix, mostly ``$_DFF_P_`` for ``$_DFFE_PP_`` in the
segmenter's end and error stores and the transmit order queue.

The cells saved come from the logic and not from the register outputs:

==================================== ============================ =============================
Synthesis, 4 threads                 release 1.1 (``same``, keep) ``either``, ``free``
==================================== ============================ =============================
cells                                89,335                       88,084
standard-cell area                   13,410.4 um2                 13,309.3 um2
logic cells                          47,452                       46,358
buffers and inverters                19,266                       19,109
inverters on register outputs        12,917                       12,526
inverters on register inputs         906                          1,662
register bits holding the complement 0                            0
==================================== ============================ =============================

Checks on the ``free`` netlist
------------------------------

The netlist was placed with ``make place`` (4 threads), and every netlist check passed:

=================================================== ======= ===================================================
Check                                               Result  Figures
=================================================== ======= ===================================================
equivalence proof, synthesized netlist              pass    equivalent, 73 s
``make equiv-placed``, placed netlist               pass    equivalent, 81 s
``make equiv-placed``, one gate changed             pass    1,530 points differ, so the change was found
sign-off ``structure``                              pass    7 of 7 items
sign-off ``equiv``                                  pass    6 of 6 items, 203 s
sign-off ``crossings``                              pass    15 of 15 items, 251 s
sign-off ``rtl``                                    pass    22,256 of 22,556 next states proved, 300 of 69,999
                                                            points on random cycles (release 1.1: 22,255 and
                                                            301), 950 s
``make scan-sim``                                   pass    16 chains, 15 s; the swapped record fails
=================================================== ======= ===================================================

The sign-off checks ran with a copy of the sign-off configuration whose ``def`` is ``build/flow/3_place.def``, with
``--only rtl,equiv,crossings,structure``. Nothing was added under ``[[retimed]]``.

Inverted registers
------------------

Because no register of the ``free`` netlist holds its complement, those passes say nothing about inverted
registers. Five registers of the placed netlist were therefore made to store the complement by hand, each with an
inverter before D and an inverter after QN that feeds every load but the next cell's scan input, as a synthesis
would leave them: ``u_ack.ack_open_q``, ``u_ack.error_count_q[0]``, ``u_seg.u_input.in_fresh``,
``u_tap.dr_shift_q[3]`` and ``u_txo.u_tx_state.u_tx_bank[0].u_ram.bypass_q[2]``. The probe and the placed netlist
were simulated side by side from reset, in functional mode, for 20,000 cycles of random inputs, and no output
differed. The same bench failed at cycle 381 once one of the added output inverters was made a buffer.

=================================================== ======= ===================================================
Check on the probe                                  Result  Reason
=================================================== ======= ===================================================
equivalence proof, search for moved registers       fail    no answer in 109 s
equivalence proof, full search                      fail    no answer, its budget was used up after 965 s
sign-off ``equiv``                                  fail    2,359 of 22,555 next states and 40 macro inputs
                                                            differ from the synthesized netlist
sign-off ``rtl``                                    fail    5,156 of 22,513 next states and 40 macro inputs
                                                            differ from the RTL
scan simulation                                     pass    the bench never compares a cell with its register
=================================================== ======= ===================================================

The sign-off's ``rtl`` and ``equiv`` checks pair registers by name and compare them from matching start states, so
a register that holds the complement differs in its own next state and in that of every register it feeds. Neither
check has a setting for polarity (the sign-off command's help on logic, section equiv, rtl). Listing the registers under
``[[retimed]]`` would only leave them to the random runs. The project's equivalence proof keeps registers free, but
its search does not relate a register to the complement of one of the RTL, and a full search ran out of time. The
full search used a copy of the job with a budget of 1,200 s, run by hand.

The scan simulation checks shift and looks for unknowns after capture, so it passes whatever a cell stores. If
registers were inverted, the chain table would need a polarity column taken from the synthesis's register record
(the scan swap keeps the names), the chain readers of the scan simulation and the scan views would have to accept
it, and the test protocol would list the inverted cells of each chain. This was not done, because no register is
inverted.

Timing at placement
-------------------

``make report-place`` gives func at SS with ideal clocks. The release netlist was placed again in this clone as the
reference and gave release 1.1's figure. Both worst paths run from ``pay_tuser`` into a transmit bank's
``bypass_q``.

===================== =========================== ============================
Placement             release 1.1 netlist         ``either``, ``free``
===================== =========================== ============================
func setup, WNS / TNS +67.75 ps / 0               +33.57 ps / 0
hold, ideal clocks    +1.09 ps                    +1.05 ps
placed components     105,516                     105,317
design area           25,264 um2                  25,284 um2
global place overflow 0.0995                      0.0998
===================== =========================== ============================

The placement's repair takes back the area that the synthesis saved, and the setup margin halves.

Decision
--------

Not kept. Leaving the polarity free changes nothing under the policy ``keep``, and the policy ``free`` stores no
register as its complement here. It saves 1,251 cells and 101 um2 in synthesis, ends 20 um2 larger after
placement and costs 34 ps of setup. A synthesis that did store complements would fail the sign-off's ``rtl`` and
``equiv`` checks and the project's equivalence proof. The defaults stay ``same`` and ``keep``. The clock tree,
routing and the whole sign-off were not run on the ``free`` netlist. The probe's editing script and its
side-by-side bench are not in the repository.
