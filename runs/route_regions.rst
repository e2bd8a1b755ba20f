Placement by region and the first converged global route
=========================================================

The fourth routing run had ended with 7,954 gcells of overflow over the banks. Of its nets, 374 joined a pin in
the south band to one in the channel or the north band, or the channel to the north band, and so had to cross a
bank row, where Metal2 to Metal4 are blocked. These runs took the same synthesis (commit 964a396,
``DESC_QUEUE_DEPTH`` 16, 685,889 um2 after scan replacement) through placement, the clock tree and global
routing, with the floorplan changed as below.

Diagnosis
---------

The congestion map of the fourth run put 3,159 vertical and 2,899 horizontal gcells without capacity over B1,
B2, B5 and B6, with the gaps between the banks full. The nets that crossed a bank row were, by driver and load:

.. list-table::
   :header-rows: 1

   * - Nets
     - Driven by
   * - 123
     - queue cells, 108 of them queue heads, with loads at the arbiter and issue registers in the channel
   * - 103
     - buffers that repair added on such nets
   * - 47
     - the raster reader, placed in the channel
   * - 39
     - the arbiter and issue registers
   * - 25
     - the scan enable tree
   * - 9
     - the clock tree, head clock gates among them
   * - 28
     - others (availability, ports, bank registers, fetch, resets)

The placer had no reason to keep a unit on its side of a bank row. The heads followed the issue registers into
the channel, the reader sat in the channel, and the availability unit split between the north-west corner and
the east end of the channel next to the slice table writes. The scan chains ran along one curve over the whole
core, and the scan enable tree was cut by location only, so both jumped across bank rows. Synthesis gives a tie
cell up to eight loads, which can stand on both sides of a row, and the OR tree of the read bus followed its
output to the reader.

Fix
---

- Each unit's cells belong to one placement group and region of the floorplan, each region one rectangle:
  queues 1 to 3, the registers and the resets in the south band; queue 0, the queue heads, the arbiter and the
  issue registers in the west column; the bank registers and the read bus in the channel; the reader in the
  north-west corner; fetch, availability, the buffer's logic and the output stage in the north band. Queue 0
  moved to the foot of the column, beside its ports, because the south band alone would have held the queues at
  70%. The regions now plan 59%, 59%, 32%, 30% and 62% of their area.
- Logic that feeds a queue head stays with its queue's storage, and logic whose inputs all come from the
  channel (the read bus) stays in the channel.
- A region of several boxes failed: the global placer spread its cells over the box around all parts, banks
  included, and legalization stopped (DPL-0017). Timing-driven placement stopped in its virtual repair
  (``RSZ-2008 wire step options empty``), so global placement is now driven by wire length only.
- Port buffers and every buffer added after global placement join the group of the region where they stand,
  before each legalization, which avoids DPL-0036.
- The scan enable, test mode and both reset trees have one subtree for each region, fed from a buffer at the
  region's entry beside the west column. Tie cells are split so that each region's loads get their own.
- No scan chain leaves its region. Each region gets chains in proportion to its flops, and a chain runs out and
  back along a strip, so that both ends lie at the west column.
- The clock tree's region buffers stand at their regions' entries, so the trunk runs up the west column.
- Global routing keeps back 0.4 of Metal2, 0.25 of Metal3, 0.15 of Metal4 and 0.05 of Metal5, instead of 0.3
  on every layer. Metal5 alone crosses the macros and has few pins.

Results
-------

Nets between regions that have to pass a bank row, counted on the placed database (the remaining ones have a
pin in the west column or the north-west corner, where the column leads past the banks):

.. list-table::
   :header-rows: 1

   * - Placement
     - Nets across a bank row
     - Of them with no pin in the column
   * - Fourth routing run
     - 374
     - most
   * - Regions, multi-box, OR tree with the reader
     - 148
     - 24
   * - Rectangular regions, ties split, reset trees, read bus in the channel
     - 120
     - 10

Global routing, judged with ten extra rounds on the placed database and after the clock tree with thirty:

.. list-table::
   :header-rows: 1

   * - Database
     - Layer adjustment
     - Overflow (gcells)
   * - Fourth routing run, clock tree
     - 0.3 on every layer
     - 7,954
   * - Regions, placed, OR tree with the reader
     - 0.3 on every layer
     - 4,859
   * - Regions, placed
     - 0.3 on every layer
     - 1,889
   * - Regions, placed
     - 0.4, 0.3, 0.15, 0.1
     - 89
   * - Regions, clock tree (route stage)
     - 0.4, 0.3, 0.15, 0.1
     - 168
   * - Regions, clock tree
     - 0.4, 0.2, 0.15, 0.1
     - 10
   * - Regions, clock tree
     - 0.4, 0.25, 0.15, 0.05
     - 0

The route stage with 0.4, 0.3, 0.15 and 0.1 left its overflow in the channel, in strips at the TopMetal1 via
stacks between x = 700 and 1,100 um::

    Metal3          311981        185355           59.41%             4 /  0 / 54
    Metal5          410572        133535           32.52%             4 /  0 / 113
    Total          1267778        507189           40.01%             8 /  1 / 168
    [ERROR GRT-0116] Global routing finished with congestion.

With 0.25 on Metal3 and 0.05 on Metal5 it closed after 19 extra rounds::

    Metal3          339889        183485           53.98%             0 /  0 /  0
    Metal5          438208        121405           27.70%             0 /  0 /  0
    Total          1323322        483999           36.57%             0 /  0 /  0

The route stage itself, on the clock tree database, closed its first global route after 30 extra rounds with no
overflow::

    Metal2          228653        117045           51.19%             0 /  0 /  0
    Metal3          339889        184646           54.33%             0 /  0 /  0
    Metal4          316572         64482           20.37%             0 /  0 /  0
    Metal5          438208        122784           28.02%             0 /  0 /  0
    Total          1323322        488957           36.95%             0 /  0 /  0

On global route parasitics, before repair, the slow corner read a setup WNS of -0.837 ns (TNS -16.2 ns) and hold
WNS of -0.758 ns, and the fast corner a hold WNS of -0.974 ns. repair_design then added 103 buffers and resized
36 cells. The incremental global route that followed spent 28 minutes in its maze router and stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The route stage now routes the whole design again after each repair, with up to 50 extra rounds. With that,
the first route closed again after 30 rounds, and the route after repair_design ended one gcell short, in the
channel at the pins of B1 (x = 1,015 um, y = 569 um), after 50 rounds::

    Metal5          438208        129532           29.56%             1 /  0 /  1
    Total          1323322        505717           38.22%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

Metal3 now keeps back 0.2 instead of 0.25, the setting that had left 10 gcells on the clock tree database
without the Metal5 change. With it the first route closed after 22 rounds and the route after repair_design
after 44, both without overflow::

    Total          1345168        486028           36.13%             0 /  0 /  0
    Total          1345168        507589           37.73%             0 /  0 /  0

Setup repair on global routes then stopped at the read bus, where the last OR gates in the channel drive the
reader's registers in the north-west corner, about 1.5 mm away through the channel's mouth and up the west
column::

    final |       0 |      55 |        5 |      0 |     8 |    +0.0% |   -3.174 |     -216.4 |       -4.0 |      2 | u_reader.result_data\[3\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

On placement parasitics the same path had 4.29 ns of slack, with 1.60 ns in an ``sg13g2_a22oi_1`` and 1.43 ns
in an ``sg13g2_nand4_1`` that drive the long wires. The stage starts detailed routing only above -0.1 ns, so it
was not reached.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed setup WNS, slow corner
     - +0.156 ns
     - -0.077 ns (TNS -0.216 ns)
   * - Grant path slack
     - 4.546 ns
     - 5.925 ns
   * - Insertion delay, slow corner
     - 3.031 ns
     - 2.575 ns
   * - Skew, slow corner
     - 0.778 ns
     - 0.498 ns
   * - Insertion delay and skew, fast corner
     - 1.608 and 0.501 ns
     - 1.396 and 0.366 ns
   * - Macro lead, slow corner
     - 0.167 to 0.358 ns
     - 0.147 to 0.330 ns
   * - Setup and hold WNS after the tree, slow
     - +0.132 and +0.033 ns
     - +0.115 and +0.039 ns
   * - Setup and hold WNS after the tree, fast
     - +3.237 and +0.034 ns
     - +2.926 and +0.042 ns
   * - Longest ``clk`` scan chain
     - 527 flops
     - 648 flops (the channel's one chain)

With no head gate's registers on both sides of a row, the register groups' means lie between 2.36 and 2.46 ns
and no group has to be delayed far. ``checks/clock_tree.py`` still fails on the macro lead, whose lower end is
0.147 ns against the plan's 0.2 ns.

Cell area
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells (um2)
     - Scan replacement
     - Placed
     - Clock tree
   * - Logic
     - 142,211
     - 142,639
     - 142,706
   * - Scan flops
     - 512,096
     - 512,100
     - 512,104
   * - Clock gates
     - 22,640
     - 22,640
     - 22,640
   * - Tie cells
     - 8,941
     - 9,312
     - 9,312
   * - Port buffers
     -
     - 9,725
     - 9,725
   * - Scan enable, test mode and reset trees
     -
     - 20,786
     - 20,786
   * - Repair buffers
     -
     - 32,841
     - 33,532
   * - Clock tree buffers
     -
     -
     - 66,561
   * - Hold buffers
     -
     -
     - 31,048
   * - Total (of 1,269,970 placeable)
     - 685,889 (54.0%)
     - 750,042 (59.1%)
     - 848,413 (66.8%)

The clock tree is the largest addition. It has 2,809 buffers, most of them at the root of the builder's tree
behind each of the 734 clock gates, although no gate drives more than eight registers. The hold buffers sit
mostly on the banks' inputs.

Not checked
-----------

- Detailed routing, antennas, fill and extraction, because no run passed the timing gate after repair on
  global routes. Hold repair on global routes was still running at the end of the last run.
- The macro lead, 0.147 to 0.330 ns against 0.2 to 0.4 ns in the plan, was not tuned.
- Routability of the settings 0.2 on Metal3 and 0.05 on Metal5 in detailed routing.

Next
----

- Place the reader in the west column at the channel's mouth, as the plan has it, or register the read bus
  there, so that the read bus ends at the mouth. The north-west corner then takes the reader's hand-off only.
- Build no tree behind a clock gate that drives eight registers or fewer, which should save most of the
  66,561 um2 of clock buffers.
- Order each scan strip in a serpentine, so that chains in the north-west corner and the channel get shorter.
