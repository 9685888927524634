Hedonic-TOE integration notes
=============================

``toe_engine`` is the acknowledgment and credit engine of one port of the NIC, so the chip carries two of them. Each
is one hard block on ASAP7 with its own clock, resets, TAP and scan chains. Headers and read payload enter on its west
edge, ACK descriptors and segments leave on its east edge, and the clock, reset and test pins are on its south edge.
Its behaviour at the ports and registers is specified in the Hedonic-TOE interface, and its floorplan, clocking and
test are described in the Hedonic-TOE plan. These notes give you what you need to place it, feed it and test it.

Hand-off views
--------------

The views below are what the block hands over. ``make final`` builds the routed layout and its GDS from a clean
checkout and the installed tools, and ``make handoff`` then writes the other views into ``build/flow/handoff/``, the
timing views and parasitics in one session for each corner. The README's table says which results they carry and
which sign-off run judged them.

======================= =================================================================================
View                    Content
======================= =================================================================================
GDS                     the merged layout of ``toe_engine``. The 14 SRAMs are abstract masters of the kit
                        with no layout, so they appear as empty cells named after their masters
                        (``fakeregfile_128x64``, ``fakeram_256x128``, ``fakeram_256x64``), for you to replace
                        with the real memories. The register file was placed and routed with its M4 supply
                        stripes starting 100 nm from its pin edge, so its replacement must keep that room.
LEF                     the abstract view, with the outline, signal pins on M4 and M6 (west and east edges)
                        and on M5 and M7 (south edge), supply pins on the M9 straps, and obstructions
Liberty                 a timing model at SS (0.63 V, 100 C) and one at FF, each written in a session of its
                        own from constraints without the driving-cell lines, with the clock latency to the
                        port registers in its arcs
netlist                 the routed, flat Verilog netlist with scan flops, stitched chains and lockup latches
SPEF                    the extracted parasitics of the routed block
SDC                     one constraint set for each mode (func, shift, capture, mbist)
scan chain definitions  each chain's scan input, scan output and length, and its cells in shift order with
                        their clock and edge, and the lockup latches
BIST and TAP procedure  the Hedonic-TOE plan, section Memory BIST
======================= =================================================================================

The constraint files count the port budgets from the mean clock arrival at the block's registers, through the
procedure ``at_mean_arrival`` that the sign-off installation provides in its ``sdc.tcl``. You need that file to read
them as they are. For chip timing, use the Liberty views, or read the netlist and its SPEF flat into the chip's timing
run.

Ports and budgets
-----------------

Every port of an interface starts with its prefix, and the pins of an interface stay in one half of their edge. The
delays below are your side of each budget, counted from the mean arrival of ``clk`` at the block's registers. An input
delay is the latest time after the clock edge at which your logic delivers the input to the pin, and an output delay
is the time that your logic needs after the pin before the next edge. The block assumes each input driven by
``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF, and minimum delays of 0.

========================= ========== ============== ===== ======== ============== ===============
Interface                 Ports      Edge           Pins  Layers   Input, ps      Output, ps
========================= ========== ============== ===== ======== ============== ===============
header stream             ``hdr_*``  west, north    130   M4, M6   600            600
read payload and context  ``pay_*``  west, south    440   M4, M6   540            540
return
ACK descriptors           ``ack_*``  east, north    98    M4, M6   480            480
segments                  ``seg_*``  east, south    354   M4, M6   660            660
clocks, resets, TAP, test other      south          42    M5, M7   25% of period  25% of period
========================= ========== ============== ===== ======== ============== ===============

The test pins take a quarter of their own clock's period (``tms``, ``tdi``, ``tdo`` and ``tdo_en`` of ``tck``, the
others of ``clk``). In scan shift every port takes a quarter of the 10 ns period. The budgets apply in func, capture
and mbist. ``hdr_ready`` and ``pay_tready`` come straight from registers, and ``ack_ready`` and ``seg_tready`` are used
by the block's output stage within their input budget, so each interface can be timed as a whole.

The west edge carries 570 pins and the east edge 452. Expect one pin about every 0.25 um along the payload half of
the west edge and every 0.31 um along the segment half of the east edge, on two layers, so route the buses straight
into the edge. ``clk`` sits within 2 um of the middle of the south edge.

Clocks
------

============ ====================================================== ================================================
Clock        Functional and BIST                                    Scan
============ ====================================================== ================================================
``clk``      830.08 MHz (1.2047 ns)                                 100 MHz in shift, 830.08 MHz in capture
``tck``      up to 25 MHz, asynchronous to ``clk``, may be stopped  100 MHz in shift, on the same edges as ``clk``,
                                                                    held in capture
============ ====================================================== ================================================

The block's timing assumes 36 ps of setup uncertainty and 8 ps of hold uncertainty on both clocks, and your clock's
jitter must stay within them. The block builds its own tree
from ``clk``, the SRAM clock pins included, and its Liberty views carry the insertion delay. In shift you must pulse
``tck`` with ``clk``'s waveform, because chains pass from ``tck`` flops to ``clk`` flops.

Resets and start-up
-------------------

``rst_n`` (core) and ``trst_n`` (TAP) are low active and asynchronous, and either may be used alone. ``rst_n`` is
sampled by ``clk`` in a two-stage synchronizer and the core reset inside is synchronous, so ``clk`` must run while
``rst_n`` is low. ``trst_n`` acts at once, with ``tck`` running or not.

#. Power up with ``rst_n`` and ``trst_n`` low and ``clk`` running, with ``test_mode`` and ``scan_en`` at 0.
#. Hold ``rst_n`` low for at least four ``clk`` cycles.
#. Release ``rst_n``. The block writes every word of its state tables (256 cycles), and ``hdr_ready`` rises about
   260 cycles after the release.
#. The block then returns every tid on ``pay_done_valid`` and ``pay_done_tid``, one a cycle, and ``pay_tready``
   rises after the last. Your DMA takes all of them as free.
#. Release ``trst_n`` when you want to use the TAP. You may keep it low in mission mode, which also holds BIST off.

A transfer offered in the first cycle in which a ready is 1 is taken like any other. A core reset alone in traffic
discards everything in flight and returns every tid again. Payload beats of a response cut by the reset carry no
first flag and are dropped and reported as errors (code 6), so your DMA should abandon a response in progress when it
resets the engine. A TAP reset alone leaves traffic as it is, unless BIST is running, which it ends.

DMA and transmit-side rules
---------------------------

The DMA's rules are in the Hedonic-TOE interface, section DMA rules. In short, your DMA starts a read response only on
a free tid, and from the cycle after ``pay_done_valid`` names it. A connection has one response in progress at a time,
and its responses start in the order of their read requests. For a read request that the host will not answer, the
DMA sends a null response in its place. After a core reset every tid is free again.

Your transmit side passes every send and terminate of a connection through the header stream as an ordered
operation with its wire length, unfenced sends included, and sends it only when the release descriptor arrives. The
release carries the first sequence number of the operation, because the engine allocates the sequence space of
read responses and operations alike.

The ACK and segment sinks may stall at any time. Cycles in which a valid is held against a low ready do not count
toward the latency limits (7 cycles from header to ACK descriptor, 10 from a response's last payload beat to its CRC
beat). After a stall the block keeps its input closed until its output queue has drained.

Power
-----

The block has one supply rail pair, VDD and VSS, with its pins on the M9 straps. The IR analysis assumes this feed:

* a bump for each rail on a 50 um grid, VDD from (12.5, 12.5) um of the block's origin and VSS offset by half a
  pitch (25 um) in both directions, which puts 15 VDD bumps and 12 VSS bumps over the block at its present size,
* each bump feeding the M9 straps of its rail that cross under its pad, taken as 16 um across.

If your bump grid or pad size differs, the block's IR result does not hold. At the workload (back-to-back 4 KB read
responses with an ACK every cycle) the block is estimated at about 50 mW, of which 35 mW are the SRAMs counted at
2.5 mW each, and about 71 mA per rail at 0.7 V. The estimate is replaced by the measured power once the final
netlist has run the workload.

The IR limit is 3% of the supply per rail at 1.25 times the workload power, which is 2.4% at the workload power. The
block's analysis takes its bumps as ideal sources, so the drop from the package to the bumps is yours, and the two
drops add at the block's cells. The limit is therefore split between the chip and the block. Set the chip's share so
that both together stay within the chip's own limit. If the block's share has to shrink below 3%, the block's IR
analysis must be run again against the smaller limit.

Test access
-----------

======= ============== ============ ============ ============ ==========================
Mode    ``test_mode``  ``scan_en``  ``trst_n``   ``clk``      ``tck``
======= ============== ============ ============ ============ ==========================
func    0              0            as you need  830.08 MHz   up to 25 MHz, or stopped
mbist   0              0            1            830.08 MHz   up to 25 MHz
shift   1              1            0            100 MHz      pulsed with ``clk``
capture 1              0            0            830.08 MHz   held
======= ============== ============ ============ ============ ==========================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. IDCODE (0x10E70001) is the
instruction after a TAP reset, and every code not listed selects BYPASS. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR, where ``tdo_en`` is 1, so you can chain the block's TAP with others
or drive a common ``tdo`` line from ``tdo_en``. The instructions and registers are in the Hedonic-TOE interface, section
TAP, and the BIST procedure is in the Hedonic-TOE plan, section Memory BIST. A BIST run takes about 3.1 us of
``clk`` and closes the block's inputs while it runs.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and are balanced to within one cell. Each cell's scan
input takes the previous cell's inverted output, so the data inverts at every stage. Use the chain definition file for
the order, lengths and inversions. No unknown reaches a scan output after capture, because every SRAM's read data
comes from a bypass register while ``test_mode`` is 1. Once the shift simulation passes on the final netlist, your
pattern generator needs no X masking for this block.

What is not signed off yet
--------------------------

The README's table of targets against measured results carries the current state of the block, and
``signoff/pending`` lists every open item with its figure. Until the README states that the block is signed off, the
hand-off views come from the best routed database, and every figure in these notes that is marked as an estimate
stays one. Check both before you take a view into the chip.
