Release 1.3
===========

Release 1.3 is commit ``831af94``. It puts 90 groups of spare cells into the base layers of release 1.2 (``47962a6``),
so that a later change of a few gates can be made through the metal and via layers alone. Nothing seen at the ports
changes: the RTL, the testbench, the generated cases, the constraints, the outline, the pins and the power straps are
release 1.2's. ``make signoff`` ran on a clean clone of it (``signoff_06.rst``).

Verdict
-------

The sign-off command gave ``SIGNOFF PASS toe_engine: 28 passed; not applicable: lock, frozen, antenna, levels,
faults, record`` (the lock check is described in ``signoff_06.rst``). The project's own checks on the final netlist
passed, the spare report among them, and so did the check that each of them fails on a damaged input.

The checksum of the final DEF, which every rebuild of this commit must give before a metal-only change is applied
to it, is committed in ``eco/base_def.sha256``::

   c00c2836ca7ab0be92acda2c756f241f999bba62ce3079450c1391b7c57a237e  build/flow/final.def

A second build of the same commit in another folder gave the same checksum.

Before and after
----------------

============================================ ======================== ======================== =================
Figure                                       Release 1.2              Release 1.3              Limit
============================================ ======================== ======================== =================
Cells placed, with spares                    90,044                   91,037                   --
Cells placed, without spares                 90,044                   89,597                   --
Spare cells                                  0                        1,440 (1.58%)            1 to 2%
Standard-cell area placed                    15,065 um2               15,192 um2               --
Utilization placed                           61.4%                    61.7%                    54% to 64%
Setup at SS, func, capture, mbist            +54.1 ps each            +33.7 ps each            24 ps kept
Setup at SS, shift                           +2,129.5 ps              +2,119.0 ps              0
Hold at FF, func, capture, mbist, shift      +11.5 ps each            +12.0 ps each            0
Hold cells                                   1,923                    1,948                    --
Wire length                                  918.7 mm                 923.1 mm                 --
Power on the workload, leakage               81.8 mW, 1.92 mW         81.3 mW, 1.86 mW         --
Static IR drop, VDD and VSS                  1.19%, 1.32%             1.19%, 1.32%             2.4%
Scan chains                                  16 of 1,408 to 1,409     16 of 1,408 to 1,409     within 2%
============================================ ======================== ======================== =================

Setup fell by 20.4 ps in the three modes at speed and stays above 24 ps. ``signoff_06.rst`` traces it to the
clock tree and the hold cells on the payload inputs, since the function's placement is release 1.2's cell for cell.

Spares
------

The spare stage (``flow/spares.tcl``, at the end of placement) put in 64 groups on the lattice and 26 at the units'
registers. The report on the final layout (``make spare-report-final``)::

   90 groups, 1440 spare cells, 89597 other cells, 1.58% of 91037 placed cells

   kind       master                   west north west south east north east south  total  farthest, um
   invx1      INVx1_ASAP7_75t_L                34         14         28         14     90          23.4
   invx2      INVx2_ASAP7_75t_L                34         14         28         14     90          23.3
   bufx2      BUFx2_ASAP7_75t_L                34         14         28         14     90          23.2
   bufx4      BUFx4_ASAP7_75t_L                34         14         28         14     90          23.4
   nand2x1    NAND2x1_ASAP7_75t_L              34         14         28         14     90          22.6
   nand3x1    NAND3x1_ASAP7_75t_L              34         14         28         14     90          22.6
   nor2x1     NOR2x1_ASAP7_75t_L               34         14         28         14     90          23.2
   nor3x1     NOR3x1_ASAP7_75t_L               34         14         28         14     90          23.5
   aoi21x1    AOI21x1_ASAP7_75t_L              34         14         28         14     90          23.4
   aoi22x1    AOI22x1_ASAP7_75t_L              33         14         29         14     90          23.8
   oai21x1    OAI21x1_ASAP7_75t_L              33         14         29         14     90          22.7
   oai22x1    OAI22x1_ASAP7_75t_L              33         14         29         14     90          23.2
   xor2x1     XOR2x1_ASAP7_75t_L               32         14         30         14     90          24.4
   xnor2x1    XNOR2x1_ASAP7_75t_L              32         14         30         14     90          25.2
   tiehix1    TIEHIx1_ASAP7_75t_L              33         14         29         14     90          24.7
   tielox1    TIELOx1_ASAP7_75t_L              33         14         29         14     90          23.6
   spare report: pass

The north half holds more groups because the header ingest, the ACK builder, the configuration decoder and the TAP's
registers stand there. Each tie net has 16 loads. The report fails on a layout with the XNOR spares taken out
(``make spare-report-damaged``, in CI).

Hand-off views
--------------

``make handoff-checks`` ran on the same build in 19 minutes. It wrote the views with the spares in them (the
netlists name all 1,440 spare cells and their tie nets, and the GDS and LEF come from the same final DEF), then read
them back::

   check_views: PASS, 8 sections in 516 s
   check-views-damaged: every damaged view failed

Each of the six damaged copies (LEF, SDC, SPEF, Liberty, scan, TAP) failed in the section that reads it.

What was not run: the sign-off's antenna check (the kit has no antenna rules) and the frozen table. Every figure that
touches an SRAM rests on the SRAMs' typical-only views and is an estimate.
