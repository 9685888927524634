Area recovery for release 1.2
=============================

Release 1.1 placed 101,809 standard cells against the specification's about 48,000. The area record of release 1.1
(``area_01.rst``) listed where the cells go and the candidates for fewer. This record gives every attempt made for
release 1.2, kept or not, with its count and area, in the order in which they were made. Synthesis figures are
standard cells from ``build/synth/cell_counts.txt``, and placement figures are standard cells of ``3_place.def``
without taps, with func setup slack at SS from ``make report-place``. Every run used 4 threads.

==== ================================== ========== ========== ========== ========== =========== ====================
#    Attempt                            Synth.     Synth. um2 Placed     Placed um2 Setup, ps   Kept
==== ================================== ========== ========== ========== ========== =========== ====================
--   release 1.1 (third freeze)         89,335     13,410.4   100,382    16,183     +67.75      --
1    registers may store the complement 88,084     13,309.3   100,183    16,203     +33.57      no
2    synthesis effort ``high``          87,130     13,240.7   98,058     16,033     +68.91      yes
3    effort ``max``                     86,852     13,228.0   97,358     15,978     +50.36      no
4    effort ``high``, area goal         86,045     13,197.7   97,619     16,070     +61.71      no
5    area recovery in setup repair      87,130     13,240.7   98,058     16,033     +69.00      no
6    clock gates on storage             75,625     12,261.1   85,640     --         +78.44      yes
7    west register loaded in reset      75,845     12,285.8   --         --         --          no
8    port registers clocked earlier     75,625     12,261.1   --         --         +0.4 (tree) no
==== ================================== ========== ========== ========== ========== =========== ====================

**1. Register polarity** (``register_polarity.rst``). Under the register policy ``keep`` the synthesis never
stores a complement, and under ``free`` it stored none either. The saving came from logic, and setup at placement
fell by 34 ps. Where registers were made to store the complement by hand, the sign-off's ``rtl`` and ``equiv``
checks and the project's equivalence proof failed, because each pairs registers by name and polarity. Not kept.

**2 to 4. Synthesis effort and goal** (``synthesis_effort.rst``). Effort ``high`` is kept. ``max`` gave 55 um2 more
for 17 ps of setup, and the area goal saved no placed area.

**5. Area recovery in repair.** A pass of ``repair_timing -recover_power 50`` with a 40 ps margin after the setup
repair at placement changed nothing measurable, because the setup repair already sizes every cell for area where
paths meet (4,197 cells sized down). Not kept.

**6. Clock gates on storage** (area record 01, candidate 1; the plan, section Clocks; design review G1 to G4). The
segment queue's 13 entries and each context's running CRC (``ed4bf42``: 8,489 cells and 717.8 um2 at synthesis),
each context's send sequence and CRC enable (``ed8f315``: 341 cells and 32.5 um2, measured by taking them off the
final RTL), and the write-back store entries of each transmit bank (``b163979``: 3,190 cells and 256.0 um2) each
load through their own gate. The multiplexers that held them, their select buffers and the inverters that fed them
went. The gated entries were then held in packed arrays (``40a5732``), because the sign-off's check against the RTL
could not read them as unpacked ones, and synthesis gave the same 75,625 cells. Kept, and frozen (``rtl_freeze.rst``,
fourth freeze).

**7. West register loaded in reset** (candidate 3). The realigner's west register shrank by 297 cells and 42.1 um2,
but the segmenter's control grew by 590 cells and 36.3 um2, so the block grew by 220 cells. Not kept.

**8. Hold cells at their cause** (``hold_cells_02.rst``). Most hold cells sit on paths from input ports, whose least
delay of 0 counts from a register near the mean clock arrival while the west-edge registers are clocked after it. A
stage of the clock-tree step that moves those registers to earlier clock buffers of their own, chosen by the hold
shortfall left in the block, halved the tree stage's hold cells on the third freeze (677 to 345) with setup kept. On
the fourth freeze it took 979 to 668, but setup after the tree stage fell from +28.3 to +0.4 ps in func and to
-5.1 ps in mbist. Not kept for release 1.2.

Not tried
---------

The write-back store of each transmit bank keeps three entries (candidate 5). Two would save about 1,200 cells, but
a full store makes a first beat's start retry, so the rate with other writers in the bank would have to be shown
again with a new directed test, and the specification's rates are held as released. The copies that the RTL makes
for timing (candidate 6) stay, because each takes a wide select or a self-feeding stage off a path that set the
worst slack before.

What limits the count
---------------------

Eight attempts, of which two were kept (synthesis at effort ``high`` and clock-gated storage), leave the
synthesized netlist at 75,611 cells, and registers are 22,555 of them. At ``NUM_CONTEXTS`` 8 the contexts hold about
5,700 flops (the context table's 2,176 and the realigner's residues 2,048 among them) and the segment queue 4,251,
each read or written by a beat-wide path. The registers and the 8,027 inverters that the kit's QN-only flops need on their
outputs already make 30,582 cells, before the shifters, CRC folds, compares and selects that one cycle uses, the
port buffers, the clock tree and the hold cells. The specification's 48,000 therefore stays out of reach without
removing storage that the function needs, and the row in ``signoff/pending`` stays open with release 1.2's figures.
