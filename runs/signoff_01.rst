Sign-off 01: first whole run on a routed layout
===============================================

``signoff run signoff/toe_engine.toml`` at ``-j 4`` on the layout of routing run 02 (RTL of ``c3afa29``, flow of
``57a5c19``). It took 77 minutes. The verdict was SIGNOFF FAIL, with 21 checks passed::

   SIGNOFF FAIL toe_engine (not signed off): 21 passed; failed: coverage, mutants, gatesim, rtl, crossings,
   electrical, record; open: bench; not applicable: frozen, antenna, rebuilt, levels, faults

Timing closed in every mode at every corner (slack 87 of 87), with setup slack +45.3 ps and hold slack +5.9 ps on
extracted wires. Routing, DRC and LVS passed with the register files and RAMs as black boxes, and the grid held
1.83% of static drop on VDD at the workload's 123.3 mW, against the limit of 2.4%. Each failure, its cause and the
fix that followed:

* bench, coverage, mutants and gatesim: ``run test=stalls ... CRC beat 11 cycles after the last payload beat``.
  Fixed by the segmenter change for design review C7, after which every bench run passes.
* rtl: ``read_slang: these cells are in no Liberty file ...: $mem_v2``. The realigner's residue became a packed
  array. The check then found 523 registers whose next state differed where a tid or pointer passed the end of an
  array, and every such read was kept inside its array.
* crossings: ``226 crossings with no [[crossing]] entry``. Each crossing got an entry, the BIST request's enable as
  a static one.
* electrical: ``slew/func/SS: 11 pins over; worst u_tap.select_q[11]$_DFFE_PP_/SE 0.4297 ns (at most 0.32)``.
  Repair now runs on the extracted routes before fill, with the scan and test enables timed in shift mode
  (``route.tcl``).
* record: ``runs/signoff.csv has no row for toe_engine``. ``make signoff`` now records it.

The notes of the run that bound the figures: the SRAMs have typical-only timing views, so every path that touches
them, and the power and IR figures, are estimates; each SRAM is counted at 2.5 mW on top of its Liberty power; the
activity comes from the workload without cell delays, so glitch power is left out. The whole sign-off of the
frozen design is in ``signoff_02.rst``.
