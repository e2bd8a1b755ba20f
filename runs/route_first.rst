Routing, first runs
===================

Both runs started from the clock tree database with the ten macros placed as in the plan, signals on Metal2
to Metal5 and a layer adjustment of 0.3 on each of them. The route stage starts detailed routing only after a
global route without overflow, so neither run reached it.

Scan enable
-----------

The first run was stopped in the global router's extra rounds. The scan enable had kept every one of its
loads, because repair_design leaves a net under case analysis alone::

    [WARNING GRT-0281] Net net9361 has a large fanout of 7759 terminals.

The placement stage now builds a tree for the scan enable and the test mode, cut by location into groups of
eight (1,110 buffers in four levels), so the kit's fanout limit also holds on them.

Overflow over the banks
-----------------------

The second run ended after 100 extra rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          232218        114828           49.45%             1 /  3 / 2391
    Metal3          280225        173920           62.06%             3 /  1 / 1754
    Metal4          235445         49295           20.94%             1 /  2 / 1547
    Metal5          275354         93491           33.95%             2 /  1 / 1111
    Total          1023242        431534           42.17%             7 /  7 / 6803
    [ERROR GRT-0116] Global routing finished with congestion.

Usage is low on average, and the overflow lies almost all in gcells over the banks, where Metal2 to Metal4
have no capacity:

.. list-table::
   :header-rows: 1

   * - Where
     - Gcells in overflow
     - Of them with no capacity
   * - Over the banks, vertical
     - 3,814
     - 3,702
   * - Over the banks, horizontal
     - 2,039
     - 1,872
   * - Channel, horizontal
     - 575
     - 0

The vertical overflow lies between x = 550 and 1,350 um, over B1, B2, B5 and B6. Three hundred nets join a pin
in the south band to one in the channel or the north band. Most are bits of the queue heads (70), issue data
(48), the heads' gated clocks (11) and the scan enable tree (17). A net taken straight over a bank row costs
about 47 gcells of overflow, so these nets alone account for the figure, and the router found no detour for
them through the west column or the 20 um gaps between the banks. The heads are split across the bank row: of
their registers, 155 lie in the south band, 57 in the channel and 40 in the west column.

A third run, on a later synthesis with a larger core and the regional clock tree, ended after 30 extra rounds
with the same picture::

    Metal2          256760        131557           51.24%             1 /  3 / 3064
    Metal3          312896        193620           61.88%             4 /  1 / 2978
    Metal4          258283         54188           20.98%             1 /  3 /  866
    Metal5          306321         99400           32.45%             4 /  1 / 1110
    Total          1134260        478765           42.21%            10 /  8 / 8018

Of its overflow, 3,512 vertical and 2,975 horizontal gcells lie over the banks, nearly all without capacity,
and the vertical ones lie between x = 800 and 1,400 um. The stage wrote its database as
``build/mbr/route_global.odb`` and the congestion map as ``route_congestion.rpt``.

The cell area has grown from 609,000 um2 after scan replacement to 889,000 um2 after the clock tree, 79% of the
placeable area: 114,000 um2 of clock buffers (2,347 of them ``sg13g2_buf_16``, at the roots and leaves of the
trees behind the clock gates), 66,000 um2 of hold buffers and the scan enable tree. The clock tree stage now
uses ``sg13g2_buf_8`` throughout its trees, which brought the cells to 840,000 um2 and the overflow only to
7,954, so the area is not the cause.

A trial placement that held the heads, the arbiter, the issue registers and the reader (1,832 instances) to
the west column made it worse: a placed WNS of -0.528 ns, and 21,536 gcells of overflow after five rounds
against 5,231 for the current placement.

Next
----

- Hold each queue's head registers and their gate at the foot of the west column beside the channel mouth,
  and the issue registers in the channel's west end, by placement regions of their own rather than one for
  the whole unit. A region of the 328 head cells alone stopped legalization (DPL-0036). The cells it could
  not place were port input buffers (``input10947`` and others), so buffer_ports seems to put its buffers into
  the region of the cells that they drive. The region then has to be set after the port buffers.
- Cut the scan enable tree and the scan chains by region first, so that none of their nets spans a bank row.
- Judge the global route again, with a congestion map, before any detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Overflow (gcells)
   * - First
     - global route, stopped
     - not reported
   * - Second
     - global route, failed
     - 6,803
   * - Third, later synthesis, 30 rounds
     - global route, failed
     - 8,018
   * - Fourth, clock trees with ``sg13g2_buf_8``, 30 rounds
     - global route, failed
     - 7,954
   * - Trial region, five rounds
     - global route
     - 21,536
   * - Current placement, five rounds
     - global route
     - 5,231

Not run: detailed routing, antenna repair, fill and the GDS of a routed layout.
