First placement at queue depth 12
=================================

This run took the first complete RTL (commit a90b52b, ``DESC_QUEUE_DEPTH`` 12) through synthesis,
scan replacement, floorplan, power grid and placement with ``make place`` on eight threads. It decided
the outline method and the queue depth.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Note
   * - Synthesis
     - 21,692
     - 7,151 flops, 606 clock gates, 1,306 buffers from ABC, ten macros
   * - Scan replacement
     - 21,502
     - 609,049 um2, ABC buffers removed, 1,116 tie cells
   * - Placement
     - 24,975
     - 3,489 repair buffers

The floorplan script sized the core from the area after scan replacement::

    609,049 um2 / 0.54 + 1,585,195 um2 (macros grown by 10 um) = 2,713,063 um2
    core 1950.24 x 1391.04 um (1.402:1), die 1965.60 x 1406.16 um

Placed timing at the slow corner with the ``func`` constraints, ideal clocks and placement parasitics
was WNS +0.720 ns with no failing endpoint. The grant path, from the queue head registers to the issue
registers, had 5.06 ns of slack against the 2.0 ns that the plan keeps for A1. The worst path ran from
``issue_valid`` through the busy-bank logic into the queue registers.

Diagnosis
---------

- The queues took 260,345 um2 of cells, more than the west half of the south band that the plan gave
  them. The placer spread them over three quarters of the band and into the lower west column.
- The availability unit split between the north-west corner and the east end of the channel, next to
  the slice table writes, which adds to the channel load.
- Synthesis gave 21,692 cells against the planned 31,000. A quick synthesis of both legal ends of the
  parameter range gave 20,506 cells at depth 12 and 22,792 at depth 16.

Decision
--------

``DESC_QUEUE_DEPTH`` was set to 16, the legal value nearest the planned size. The design is still about
a quarter below the planned cell count with the parameter at its limit, because the plan's estimate
included more logic than the units need. Nothing was padded or cut to reach the figure.

Not run: clock tree, routing, hold at the fast corner, IR drop.
