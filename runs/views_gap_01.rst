Read-back gaps of release 2.0's views, traced path by path
============================================================

The read-back of the hand-off views (``make check-views``) compares each mode's worst setup and hold in OpenSTA, with
the hand-off netlist, constraints and parasitics, against the sign-off's figures for that mode and corner. On release
2.0's views the largest gaps were 8.02 ps at SS (shift hold) and 3.59 ps at FF (shift setup), and the read-back's
tolerance was set to 9 ps at SS and 4 ps at FF without their cause (``runs/release_2_0.rst``). This record traces
them.

What was run
------------

``make trace-view-gaps`` of commit ``8920ffa`` (``scripts/trace_view_gaps.py``, ``flow/trace_view_gap.tcl``) on the
build of release 2.0 (``make signoff`` and ``make handoff`` on a clean clone of ``0754f51``), with ``HANDOFF_DIR`` and
``SIGNOFF_OUT`` pointing into that build. For each case it takes the sign-off's worst path from the sign-off's own
timing report (its slack equals the sign-off's figure), and times that path in OpenSTA with the hand-off netlist and
the mode's hand-off constraint file twice: with the hand-off parasitics and with the sign-off's. The first difference
is what the parasitics give; the rest, between the run with the sign-off's parasitics and the sign-off's own slack, is
the constraint file's reference pin and the sign-off's own timing setup. It then lists the four stages whose delay
moves most and the parasitics of the nets that those stages drive, in both files. The three cases are the largest gap
of each kind: shift hold at SS, func hold at FF (the next largest at FF), and shift setup at FF.

Excerpt (launch is the clock arrival at the reference or launching pin, capture the clock arrival at the endpoint,
check the library's setup, hold or recovery time; all in ps)::

   trace_view_gaps: shift slow hold to u_tap.dr_shift_q[10]$_DFFE_PP_/SI
                                            slack    launch   arrival   capture    check
     OpenSTA, hand-off parasitics           34.75    301.15    390.47    350.91    -3.19
     OpenSTA, sign-off's parasitics         27.38    301.61    389.40    357.07    -3.05
     sign-off                               26.73    301.00    388.80    357.10    -3.00
     gap +8.02 ps: +7.37 from the parasitics, +0.65 from the rest (reference pin and timing setup)
     stage capture    +2.42 ps with the sign-off's parasitics  clkbuf_1_0_0_tck/Y (BUFx16f_ASAP7_75t_L)
     stage capture    +1.81 ps with the sign-off's parasitics  tck_delay_018337/Y (BUFx4_ASAP7_75t_R)
     stage data       -1.44 ps with the sign-off's parasitics  input14571/Y (BUFx3_ASAP7_75t_R)
     stage capture    +1.25 ps with the sign-off's parasitics  clkbuf_0_tck/Y (BUFx16f_ASAP7_75t_L)
     coupling capacitors in the hand-off parasitics: 0
     coupling capacitors in the sign-off parasitics: 2937842
     net clknet_0_tck (hand-off): ground 12.08 fF, coupling 0.00 fF, 1423 ohm in 31 resistors
     net clknet_0_tck (sign-off): ground 8.43 fF, coupling 3.36 fF, 1430 ohm in 7 resistors
     net tck_delay_017396 (hand-off): ground 7.38 fF, coupling 0.00 fF, 994 ohm in 22 resistors
     net tck_delay_017396 (sign-off): ground 7.97 fF, coupling 0.50 fF, 1000 ohm in 7 resistors
   trace_view_gaps: func fast hold to u_seg.u_input.in_data[110]$_DFFE_PP_/D
     OpenSTA, hand-off parasitics            4.89    184.15    239.58    219.48     7.20
     OpenSTA, sign-off's parasitics          3.59    185.15    239.28    221.00     6.68
     sign-off                                2.11    183.70    237.80    221.00     6.70
     launch reference in the hand-off constraints: u_seg.u_fold.store_data[428]$_DFF_P_/CLK
     launch reference in the sign-off: u_txo.u_tx_state.u_tx_bank[3].cache_word_q[112]$_DFF_P_/CLK
     gap +2.79 ps: +1.30 from the parasitics, +1.48 from the rest (reference pin and timing setup)
   trace_view_gaps: shift fast setup to u_tap.instruction_q[0]$_DFFE_NN1P_/SETN
     OpenSTA, hand-off parasitics         2276.53    196.16   2860.34   5175.30    -2.43
     OpenSTA, sign-off's parasitics       2280.42    199.80   2860.23   5178.99    -2.35
     sign-off                             2280.12    200.10   2860.50   5179.00    -2.30
     gap -3.58 ps: -3.88 from the parasitics, +0.30 from the rest (reference pin and timing setup)
     stage capture    +2.00 ps with the sign-off's parasitics  clkbuf_1_0_0_tck/Y (BUFx16f_ASAP7_75t_L)
     stage data       +1.93 ps with the sign-off's parasitics  clkbuf_1_0_0_tck/Y (BUFx16f_ASAP7_75t_L)
   trace_view_gaps: traced 3 cases

The shift setup case at FF is a recovery check from ``trst_n``, which the sign-off counts among the mode's setup
figures.

What the gaps come from
-----------------------

* The parasitics give most of each shift gap: +7.37 of the +8.02 ps at SS, and -3.88 ps at FF against +0.30 ps from
  the rest, which leaves -3.58 ps. Both paths run through ``tck``'s trunk, the chain of five delay buffers at the
  ``tck`` pin and the tree's first levels, whose stages are 1.0 to 2.4 ps slower with the sign-off's parasitics. In
  the hold path that moves the capture clock 6.2 ps later; in the recovery path it moves both the launch reference
  and the capture clock by about 3.7 ps, and the data path from ``trst_n`` is 3.8 ps faster. On those nets the two
  files carry the same resistance within 1% and the same total capacitance within 2 to 15%, but the sign-off's
  extraction gives part of it as coupling capacitance (0.5 to 6.4 fF a net here) and describes each net with fewer
  resistors (7 against 31 on the trunk's widest net, 1.4 kohm), which places the capacitance differently along the
  wire. The hand-off parasitics come from the flow's extraction with the platform's rules and hold no coupling
  capacitance (none in either corner's file, against 2,937,842 coupling capacitors in the sign-off's), so they
  read these clock wires slightly faster.
* The rest is the reference pin of the port budgets. The sign-off finds the register clock pin nearest the mean clock
  arrival at each corner and mode; the hand-off constraint files name the pin that the flow found in the routed
  block (``u_seg.u_fold.store_data[428]$_DFF_P_/CLK`` for ``clk``), at every corner. At FF the sign-off's pin is
  reached 1.45 ps before the named one, which gives 1.48 of the 2.79 ps of func hold; at SS the two pins differ by
  0.6 ps.
* Neither is a fault of the views. The parasitics gap is the difference between two extractions of the same wires,
  of which the sign-off's is the one that signs the block off; a chip team that times with the hand-off parasitics
  reads hold on the shift paths into ``tck`` registers up to about 8 ps better than the sign-off did, which the
  integration notes now state. The reference pin is a property of the constraint files, which a chip team reads as
  written.

The read-back's tolerance stays at 9 ps at SS and 4 ps at FF; it covers the measured gaps with 1.0 and 0.4 ps to
spare, so it still catches only faults larger than that.
