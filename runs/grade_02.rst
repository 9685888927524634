Grade 02: the transmit state's port read
========================================

The first run's worst family was the transmit state, from ``pay_tuser`` through a port start's grant and read-address
select into a bank's address pins and the scan bypass register beside each bank (grade 01). The read must stay in
the cycle in which the first beat is offered, so the change is in its logic.

* ``03cf052``: the start's tid and read-address registers load without waiting for the blocking check and the grant,
  since they are read only after a granted read.
* ``d37de7a``: the start's blocking check is formed for each bank and chosen last at each macro pin, by one AND-OR
  gate of a hold pair, with the test bus and the other readers' inputs formed ahead. The scan bypass takes its own
  copy of that select.

Placement alone moves these paths a good deal. The same netlist placed with seeds 1, 2 and 3 gave the family's
worst from -31 to +72 ps, so each change was judged on three placements (seed 1 is the flow's). Slack at
placement, SS, func, with the flow's repair margin of 0 at the time:

=========== ======================= ============================ =====================
Commit      Family worst, seeds     Bank address path, seeds     Synthesized cells
            1 / 2 / 3 (ps)          1 / 2 / 3 (ps)               (um2, no macros)
=========== ======================= ============================ =====================
start       27.0 / -2.3 / -2.2      29.0 / 8.3 / -2.2            12,382.1
03cf052     21.7 / 19.3 / 31.1      22.6 / 26.7 / 31.6           12,353.7
d37de7a     32.4 / 35.3 / 48.3      33.1 / 39.4 / 58.6           12,370.0
=========== ======================= ============================ =====================

The unit and top-level benches, the directed benches and the sign-off's bench check passed on each commit. The
equivalence checker proved the netlist of ``d37de7a`` equal to the RTL of ``03cf052`` with ``test_mode`` held at 0
and at 1, and failed on a reference with one line changed. ``03cf052`` changes register contents only in cycles in
which they are not read, which that proof cannot cover, so the benches stand for it.

What is left is mostly wire. The blocking check is placed beside the held-connection registers, about 100 um from
both the payload pins and the banks' address pins, and copies of it for each bank went to the same place. The bypass
registers spread around each 84 um tall macro. Of the 556 endpoints within 100 ps in the frozen RTL's placement,
about 500 are bypass registers.
