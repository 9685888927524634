Metal-only change of release 1.3.1
===================================

Release 1.3.1 changes release 1.3 through its metal and via layers only. A window scale above 14 is stored as 14
(the TCP extensions for high performance, RFC 7323, section 2.3), and the ID register's and IDCODE's version fields
become 2. The RTL, scripts and settings of this tree stay release 1.3's, so make rebuilds release 1.3's layout, and
the change is applied to that layout from the files in this folder.

These files run at commit ``f5ac3e5`` (release 1.3.2), whose Makefile holds the targets below, and at ``d260b09``
(release 1.3.1). This tree's layout, at 900 MHz, no longer needs them, so they are kept here outside the build and
CI, which never read this folder.

============================== ====================================================================================
File                           Content
============================== ====================================================================================
``01_rtl_specification.patch`` the RTL and the interface specification of release 1.3.1
``02_model_tests.patch``       the reference model and its tests, the top-level scoreboard, the unit and netlist
                               benches, and the new directed bench ``tests/eco/scale_cap_tb.sv``
``netlist_patch.txt``          the netlist change on release 1.3's spare cells, with the reason for each spare
``base_def.sha256``            the checksum of release 1.3's final DEF
``release_1_3_1_final.sha256`` the checksums of release 1.3.1's final DEF, from a build of its commit (d260b09), and
                               of the GDS that the merge writes from that DEF without timestamps
============================== ====================================================================================

Make targets
------------

You run the change with these targets, in this order. ``make signoff`` runs them all from a clean checkout.

======================== ==========================================================================================
Target                   Work
======================== ==========================================================================================
``eco-source``           copies the tracked tree to ``build/eco/src`` and applies the patches
``eco-synth``            synthesizes the patched RTL, for the equivalence checks and the netlist check below
``eco-bench``            runs the patched model tests, unit benches, top-level bench and directed bench
``eco-layout``           compares the rebuilt base DEF with ``base_def.sha256``, applies ``netlist_patch.txt``,
                         routes the changed nets with every other net held, compares the two layouts shape by
                         shape and checks every register's next state against the patched synthesis
``eco-final``            writes the final DEF, netlist and GDS to ``build/eco``
``signoff-eco``          runs the sign-off command with ``signoff/toe_engine_eco.toml``
``eco-final-checks``     scan, reset and BIST simulations and the directed bench on the final netlist, the spare
                         report with the used spares, the final DEF and GDS against release 1.3.1's checksums, and
                         the failing cases of these checks
``eco-handoff``          hand-off views of the change, from the patched tree's scripts
``eco-handoff-checks``   the views, read back, and their damaged copies
======================== ==========================================================================================

Netlist patch
-------------

Each line of ``netlist_patch.txt`` creates a net (``net NAME``), moves one pin to a net (``connect INSTANCE PIN
NET``) or takes a pin off its net (``disconnect INSTANCE PIN``). Names are those of release 1.3's final netlist.
``scripts/netlist_cone.py`` prints the fan-in cone of a pin, and ``scripts/netlist_eval.py`` compares the next state
of every register of two netlists by simulation. Its ``diff`` finds the registers that a change moves (with random
patterns, so it can miss a rare condition), and its ``check`` compares named registers over every value of their
inputs where they have 24 or fewer. The sign-off's equivalence checks then prove the final netlist equal to the
patched RTL and to its synthesis.

A later change starts the same way: synthesize the new RTL, find the registers that differ, print their cones in
the final netlist, and map the difference onto the nearest unused spares (``make spare-report`` gives the distances
and ``build/eco/used_spares.txt`` the spares already used).
