Release 1.3.1
=============

Release 1.3.1 is commit ``d260b09``. It changes release 1.3 (``831af94``) through its metal and via layers only: a
window scale above 14 is stored as 14 (the TCP extensions for high performance, RFC 7323, section 2.3), and the ID
register's version field reads 0x02 and the TAP's IDCODE 0x20E70001. The RTL, scripts and settings of the tree stay
release 1.3's. The RTL, specification, model and test changes are the patches in ``eco/``, and the layout change is
the netlist patch ``eco/netlist_patch.txt`` on seven spare cells (``eco_02.rst``).

``make signoff`` on a clean clone of ``d260b09`` rebuilt release 1.3 from synthesis to GDS, found its final DEF's
checksum equal to the committed one, applied the change, and ran the change's sign-off (``signoff/toe_engine_eco.toml``,
with the same locked limits) with ``--record``, then the project's own checks on the change's final netlist, in
86 minutes in all.

Verdict
-------

The sign-off command gave::

   SIGNOFF PASS toe_engine-eco: 31 passed; not applicable: antenna, levels, record

The frozen check passed all 17 of its items against the rebuilt base: the ports, the clock tree, the placement and
the base layers (the same cells in the same places, fill and taps included), the pins, their order and the outline,
and the wires, vias and fill of V0, V5, M6, V6, M7, V7, M8, V8, M9 and V9. Its goals allow no added, removed, resized
or moved cell, and the run measured none. It counted 24 nets rerouted, which are the 22 nets of the change and the
two that it removed. The two faults of the configuration,
a base inverter resized in place and an unused spare moved by one site, each made the frozen check fail. The
``rebuilt`` check found the committed checksum of release 1.3's DEF equal to the one rebuilt. The equivalence check
proved the final netlist equal to the patched RTL's synthesis (76,235 cells), and the RTL check matched it to the
patched RTL, with 301 of its 69,999 compare points resting on 20,000 random cycles, as in release 1.3 (300). The
record check had no earlier figures of this configuration, and ``--record`` wrote them into ``signoff.csv`` under
``toe_engine-eco``. The lock check ran in this clone and passed.

Before and after
----------------

============================================ ======================== ======================== =================
Figure                                       Release 1.3              Release 1.3.1            Limit
============================================ ======================== ======================== =================
Cells placed, spares included                91,037                   91,037                   --
Spares used                                  0                        7                        --
Cells added, removed, resized, moved         --                       0, 0, 0, 0               0 each
Nets added, removed, routed again            --                       7, 2, 15                 --
Setup at SS, func, capture, mbist            +33.7 ps each            +33.1 ps each            24 ps kept
Setup at SS, shift                           +2,119.0 ps              +2,119.0 ps              0
Hold at FF, every mode                       +12.0 ps                 +12.0 ps                 0
Wire length                                  923.1 mm                 923.2 mm                 --
Power on the workload, leakage               81.3 mW, 1.86 mW         81.3 mW, 1.86 mW         --
Static IR drop, VDD and VSS                  1.19%, 1.32%             1.19%, 1.32%             2.4%
Mutants caught, all and control              26 of 30, 20 of 20       26 of 30, 20 of 20       85%, 70%
Lines and branches covered                   99.2%, 96.0%             99.2%, 96.0%             90%
ID register, IDCODE                          0x70E1_0108, 0x10E70001  0x70E1_0208, 0x20E70001  --
============================================ ======================== ======================== =================

Setup at the three modes at speed fell by 0.6 ps, because the port budgets' reference register moved with the mean
clock arrival (``eco_02.rst``). Every other slack is unchanged.

Project checks on the change's netlist
--------------------------------------

``make eco-final-checks`` ran the patched tree's simulations on the change's final netlist::

   PASS scan simulation of 16 chains in 14 s
   PASS reset simulation, 4 runs
   PASS BIST simulation, 4 runs of the hand-off procedures
   PASS scale cap bench on final.v in 1.3 s
   spare report: pass
   flow: the rebuilt base DEF has checksum c00c2836..., not the released 0000... of build/eco/checksum_case/wrong.sha256
   damaged-inputs: every check failed on its damaged input
   7 passed, 0 failed

The scan simulation shifts every chain from an all-X start and finds no X after capture, the reset simulation reads
IDCODE 0x20E70001 after ``trst_n``, and the BIST replay runs the SVF procedures that the patched tree wrote, whose
IDCODE scan expects 0x20E70001. The directed bench of the change (``tests/eco/scale_cap_tb.sv`` in the patches)
passed on the final netlist: scale 14 and 15 written, headers of that connection 1, 2, 3 and 8 cycles later, a credit
and a duplicate at a written scale of 15, the receive word read back within three cycles, a transmit-state write with
bits 11:8 at 0xF, a SCRATCH write of 0x0000_0F00, the ID register and IDCODE. The same bench fails on release 1.3's
RTL and synthesized netlist with 41 errors. The spare report on the final layout passed with the seven used spares,
and failed on a copy with one more spare wired. The change's script stopped on a wrong base checksum.

On the patched RTL the top-level bench, the unit benches and the reference model's checks pass (``make eco-bench``,
in CI). The sign-off's mutant check drew the same 30 mutants as release 1.3 and caught 26; the survivors are release
1.3's four (1, 7, 9 and 30, ``mutants_02.rst``). No drawn mutant falls in the changed lines. The directed bench's
failure on release 1.3's RTL, which lacks the cap and the new version fields, shows that it catches their removal.

Hand-off views
--------------

``make eco-handoff-checks`` ran on the same build after the sign-off, with the patched tree's scripts. It wrote the
views of the change (the GDS, LEF, Liberty and SPEF at SS and FF, both netlists, the SDC of each mode, the scan
views, and the TAP description and BIST procedures from the patched package, which give IDCODE 0x20E70001), then
read them back::

   check_views: PASS, 8 sections in 375 s
   check-views-damaged: every damaged view failed

Each of the six damaged copies (LEF, SDC, SPEF, Liberty, scan, TAP) failed in the section that reads it.

What was not run: the sign-off's antenna check (the kit has no antenna rules). Every figure that touches an SRAM rests
on the SRAMs' typical-only views and is an estimate.
