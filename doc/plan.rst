Design plan
===========

The macroblock reorder unit (``mbr``) sits in our HD broadcast AVC decoder between the four entropy
engines and reconstruction. Each engine decodes its own slices, writes one syntax record for each
macroblock to DRAM, and then sends the unit a 64-bit descriptor that says where the record lies. The
engines finish macroblocks in any order across slices. The unit files the descriptors in an index map that
covers a whole picture, walks the map in raster order, reads each record over a 128-bit AXI4 port, and
passes the records to reconstruction in raster order, tagged with the availability of the four neighbours
and the slice's deblocking flag. Software controls the unit through an APB register port on its own clock.

We build the unit flat in IHP SG13G2 for 100 MHz at the slow corner (1.08 V, 125 C). We planned it at
about 31,000 cells and ten SRAM macros. Synthesis of the released RTL at ``DESC_QUEUE_DEPTH`` 16 gives
24,484 cells besides the ten macros (run release_1_0). A flat block keeps the crossbar-to-bank paths, the
hardest in the design, inside one placement, and the metal-only A1 respin is simplest on one routed
database.

What is seen at the ports and registers is given in the Interface specification, and this plan does not
repeat it. Where the two differ, the Interface specification holds.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Contents
   * - Descriptor queues
     - ``desc_queue`` (four)
     - ``DESC_QUEUE_DEPTH`` entries in flops, a head register with the bank decoded one-hot, registered
       ``descN_ready``
   * - Write crossbar
     - ``write_xbar``
     - Head classification, eight bank arbiters, four issue registers, a bank register beside each bank,
       slice table writes, drop counting
   * - Index map
     - ``index_map``, ``bank_sram``
     - Eight RM_IHPSG13_1P_1024x32_c2_bm_bist banks, a read data register beside each, the 32-bit OR bus
   * - Raster reader
     - ``raster_reader``
     - Core state (idle, initialization, run, skip sweep, drain), captured configuration, x and y counters,
       stall counter
   * - Availability
     - ``avail_unit``
     - Slice numbers of the row above (120 x 7 bits), the 32-entry slice table, neighbour tags
   * - Fetch scheduler
     - ``fetch_sched``
     - Slot allocation, AXI read requests, R register and two-entry skid, beat counters, drain control
   * - Reassembly buffer
     - ``reasm_buffer``, ``buffer_sram``
     - Two RM_IHPSG13_1P_512x64_c2_bm_bist used as one 512 x 128 single-port memory
   * - Output stage
     - ``recon_out``
     - Registered 128-bit stream with a three-beat skid
   * - Registers
     - ``mbr_regs``
     - APB registers on ``pclk``, every crossing between the clocks, Gray-coded counts
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``spare_group``
     - sg13g2_slgcp_1 with its test enable on ``scan_en``, two-flop synchronizers, reset synchronizers
       bypassed by ``test_mode``, spare cells

Filing
~~~~~~

Each queue stores only the 57 defined bits of a descriptor, because the reserved bits are ignored. Every
entry is written through eight clock gates on one enable, so no gate drives more than eight flops. The
head register holds one of the ``DESC_QUEUE_DEPTH`` entries, so at depth 16 each queue has 15 entries
behind it and the four queues have 480 entry gates. IHP's Liberty limits every net to a fanout of eight,
clock nets included. The head register holds the oldest entry with its bank decoded one-hot, so the
arbiter sees no queue multiplexer. An accepted descriptor is first held in the queue's input register,
through which it also reaches an empty queue's head register.

Each cycle the head is classified against the reader's picture, position and slice, as the Interface
specification gives in section Filing. No head requests while the core is idle or initializing the map.
For each bank, an arbiter grants one requesting head, engine 0 first in A0. The grant pops the queue and
loads the engine's issue register with the 32-bit map entry, the 10-bit row and the 8-bit bank one-hot (50
bits), together with the slot, the slice number modulo 128 and the filter flag for the slice table. The
four issue registers run east along the channel between the bank rows. Beside each bank a bank register
takes the issue word addressed to it and drives the bank's pins. When no issue word addresses a bank, its
bank register carries the initialization or skip sweep write, or else the reader's poll.

Without contention a descriptor accepted on edge 0 is in the input register after that edge, in the head
register after edge 1, in the issue register after edge 2 and in the bank register after edge 3, and the
bank writes it on edge 4. The Interface specification allows up to the fourth edge, and the requirement
five cycles.

Reading and fetching
~~~~~~~~~~~~~~~~~~~~

The reader keeps x and y counters beside the macroblock address, so it needs no division. It polls the
entry's bank through the bank register. Each bank's read data is registered beside its pins and combined
on a 32-bit OR bus back to the reader, because only the polled bank's register is non-zero. A present
entry goes through a hand-off register to the availability unit, which adds the neighbour tag, and then to
the fetch scheduler.

The fetch scheduler gives each entry the next of eight slots and issues its read with ``axi_arid`` equal to
the slot. A record that crosses a 4 KB boundary is read as two bursts with one ID, so its beats still
arrive in order. A record has at most 64 beats (1 KB), so it crosses at most one boundary. R beats land in
the R register beside the pins, and a beat counter for each slot gives the buffer row ``{slot, beat}``.
Eight slots of 64 beats fill the 512 rows exactly. Slots drain in allocation order.

Fill and drain share the buffer's one port. A drain burst takes the port for ``length + 1`` consecutive
reads. ``axi_rready`` is a register beside its pin, so it falls one cycle after the drain takes the port.
By then the R register holds one beat and the interconnect can complete one more, so the R skid holds two
beats.

A drain read lands in the read data register two cycles after it is issued, and ``recon_ready`` is
captured in a register beside its pin, so the drain learns of a stall one cycle late. Three reads are
then in flight when the drain stops, and the output skid holds three beats.

Throughput and slots
~~~~~~~~~~~~~~~~~~~~

For a 12-beat record the port spends 12 cycles on fill, 12 on drain and one turning between them, so in
steady state a macroblock leaves every 25 cycles on average. Within a record the beats leave one a cycle.
The R channel then carries 192 bytes every 25 cycles (768 MB/s), 48% of its peak.

At that rate a slot is held for its read latency, about 25 cycles of fill interleaved with other drains,
and 25 cycles waiting for and making its drain. Eight slots cover 200 cycles, so the mean rate holds for
a read latency of up to about 150 cycles (1.5 us). The workload run measures the rate as the mean interval
between the first beats of consecutive records over its first picture (120 x 34 macroblocks, without the
first and last 100 records), with a read latency of 20 to 40 cycles for each burst. On the RTL the mean,
rounded up to whole cycles, is 24 (seed 1) against the 25 of the specification, as the unit benches of
the fetch side gave before. The bench runs of both sign-off runs of release_1_0 gave 24 as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Mean cycles between the first beats of consecutive 12-beat macroblocks
     - 25
     - 24 (``mbr_tb +test=workload``, read latency 20 to 40 cycles, run release_1_0)

Queue depth
~~~~~~~~~~~

The depth does not set the reader's rate. A queue fills only while its head waits: behind a bank
conflict, for a next-picture address that the reader has not passed, for a slice 16 or more ahead of the
reader's, or for a picture two to seven ahead. A bank conflict holds a head for a few cycles (in A1 at most
four after its first refusal), which one or two entries absorb. The other waits last until the reader
moves on, and no practical depth covers them, so the engine is held off by ``descN_ready``, which is the
intended flow control. The depth therefore sets how far an engine can run ahead of the reader before it
stops.

The depth is the parameter that moves the size most. Each entry adds, over the four queues, 228 flops,
32 clock gates and a wider read multiplexer, about 19,600 um2 of cells and 36,300 um2 of core at 54%.

.. list-table::
   :header-rows: 1

   * - ``DESC_QUEUE_DEPTH``
     - Cell area estimate (um2)
     - Core (um2)
     - Core, 1.4:1 (um)
     - Cell area measured (um2)
     - Core measured (um)
   * - 8
     - 581,600
     - 2,662,200
     - 1,931 x 1,379
     -
     -
   * - 12
     - 660,000
     - 2,807,400
     - 1,982 x 1,416
     - 609,049 (``place_depth12``)
     - 1,950.24 x 1,391.04
   * - 16
     - 738,400
     - 2,952,600
     - 2,033 x 1,452
     - 685,889 (placement at 8c25eaf)
     - 1,998.24 x 1,428.84

The measured cell area is taken after scan replacement, and the measured core is sized from it as
described under Outline arithmetic.

``DESC_QUEUE_DEPTH`` is 16, at the top of the accepted 8 to 16. The first synthesis gave 20,506 cells at
depth 12 and 22,792 at depth 16 (a quick synthesis of both in the same tool), against the 31,000 that we
planned, and 16 is the legal value nearest that. With the parameter at its limit the design stays about a
fifth below the planned size (24,484 cells at synthesis in run release_1_0), because the estimate counted
more logic than the units need. Nothing was added to reach the planned size. A deeper queue also lets an
engine run further ahead at a picture boundary before it is held off.

How long the engines are held off by a full queue is not measured. No bench run reports it: the testbench
prints the rate between macroblocks (``FIGURE mb_cycles``) and, in A1, the longest grant wait, and neither
counts the cycles in which ``descN_ready`` stays low behind a full queue.

Data formats
------------

The descriptor is given in the Interface specification, section Descriptor ports, and the registers in
section Registers. The internal words are:

- Map entry, 32 bits: the picture bit, the 5-bit slot, the 6-bit length and the 20-bit offset, which fill
  a bank word exactly. Bank = ``mb_addr[2:0]``, row = ``mb_addr[12:3]``.
- Issue word, 50 bits: the map entry, the row and the bank one-hot.
- Slice table entry: the slice number modulo 128 and ``filter_across``, 16 entries for each picture
  parity, indexed by the slot ``{picture[0], slice[3:0]}``.
- Row above: the slice number modulo 128 of each macroblock of the previous row.
- Tag: ``mb_addr``, the four availability bits and the filter flag, carried with the slot.
- Reassembly row: one 128-bit beat at row ``{slot, beat}``.

Slice numbers modulo 128 are exact, because a macroblock and its above-left neighbour are 121 addresses
apart in a 120-wide picture, so their slice numbers differ by at most 121.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 10 ns
     - Every unit but the register side of ``mbr_regs``, and the ten macros
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - The register side of ``mbr_regs`` only

Each reset is asserted asynchronously and released through its own domain's ``reset_sync``. The core
runs on ``core_rst_n`` from ``rst_n``, the register side on the synchronized ``presetn``. The register side
also samples ``rst_n`` through a ``reset_sync`` in the ``pclk`` domain that asserts on a ``pclk`` edge as
well, and clears its copies of core state and the ``pclk`` half of the skip handshake from it. Those
registers therefore change only just after a ``pclk`` edge, and the APB response registers, which only
``presetn`` clears, never sample them while they change. The reset lengths and what each reset alone does are given in the
Interface specification, section Resets. The Integration notes say which neighbours are reset with
``rst_n``.

Every crossing lives in ``mbr_regs``. Status bits cross through ``sync_2ff``. The reader picture and the
two counts change by at most one step a core cycle and cross in Gray code. The configuration is steady
whenever the core captures it, because writes are refused unless the core is idle and disabled. The skip
command crosses through a handshake, with its picture number held steady until the core has taken it.
The picture of an accepted ``SKIP`` write is taken from the bus on the edge that ends its setup phase and
stays until the skip is no longer pending. The access phase then sets a single bit, which raises the
request one ``pclk`` edge later, so a write cut by ``presetn``, whose bus inputs change with it, is taken
whole or not at all. None of these registers is cleared by ``presetn``, so a write that has completed is
taken however soon the reset follows it.
A core reset clears a Gray word at once, so the ``pclk`` copies of the words pass one more register,
which the sampled core reset clears before a mix of old and new bits can reach it. The project's reset
crossing check lists every path from a register that an asynchronous reset clears into one that it does
not clear, with its reason.
Each crossing path is bounded at 10 ns, one ``clk`` period, so the bits of a Gray-coded word never arrive
more than one step apart.

Clocking plan
~~~~~~~~~~~~~

- ``clk`` enters on the south edge at the foot of the corridor described under Floorplan. The trunk runs
  north through the corridor, with a repeater where it crosses the channel, to a spine in the north band.
  Spines run east and west in the south band, in the channel and in the north band, and the west column
  is fed from the west end of the channel spine.
- Insertion delay is at most 3.0 ns over every ``clk`` sink at the slow corner, and skew at most 0.6 ns,
  the ten macro clock pins included. From the pin, the farthest sinks (the north-west and north-east
  corners) are about 2.5 mm away. Four levels of buffers below the trunk and a clock gate give an
  estimate of 2.5 ns.
- The macros sit on a short branch that arrives 0.2 to 0.4 ns before the register mean. The banks tap
  the channel spine and the buffers the north spine, with fewer levels. The early clock gives the bank
  and buffer read paths time (see Timing plan) and helps the macros' large input hold. The clock tree
  stage sets the lead on estimates with delay buffers behind each macro group's buffer; the ECO stage
  measures it again on extracted parasitics and, for a group below 0.22 ns, takes out a delay buffer whose
  measured delay keeps the group inside the window and the skew bound, or sizes up the cell that drives the
  group's tap (run route_lead: 0.187 to 0.197 ns after routing, 0.252 to 0.283 ns after the step).
- With the macros up to 0.4 ns early and 0.6 ns of skew over all sinks, the registers must arrive within
  about 0.2 ns of their mean.
- Leaves are clusters of at most eight sinks, because the fanout limit of eight holds on clock nets too.
  The builder's own top level can fan out to 16 (the ``pclk`` root did), so any clock net over eight
  loads is split by location after the tree is built.
- Clock gates are leaves of their region's gate tree. Each gate drives one ``sg13g2_buf_4`` beside it,
  and the buffer drives the gate's registers (at most eight). A gate driving its registers directly left
  332 ps of clock pin slew at the typical corner against 150 ps. The gate trees and the register trees of
  each region are lined up by delay buffers ahead of the earlier roots, the gate's and buffer's delay
  included, so the gated branches are in effect tapped earlier by that much.
- Each macro group (one buffer between two facing banks, one for the two buffer macros) taps the tree
  in its own region near itself, at the tap whose arrival gives the lead, with ``sg13g2_buf_1`` delay
  steps beside the group buffer. One branch root for all ten macros had driven 0.76 pF across the macro
  field, and its tap another 0.52 pF, which made the macros late on the routed tree.
- In the channel, coupling to the parallel buses made up two thirds of a trunk net's capacitance. A rule
  of double width and spacing on the clock nets above the leaves was tried against it, and left 108 of
  them open after detailed routing (run ``route_a0``), so clock nets keep the default rule.
- The ECO stage balances the routed tree on extracted arrivals: the buffer behind a clock gate whose
  registers arrive more than 0.56 ns after the earliest sink is sized up, one size a round, and a round
  that does not bring the latest sink earlier is taken back. On run route_next three gated branches of
  queue 3 went to ``sg13g2_buf_8`` (2.472 to 2.435 ns before routing them again, skew 0.610 to 0.581 ns
  routed); ``sg13g2_buf_16`` loaded its gate so much that the branch came back to 2.472 ns.
- ``pclk`` enters on the south edge beside the register block and has its own small tree there.
- Clock nets are routed on Metal4 and Metal5, where the signal demand is light, so that the global router
  has no reason to take them around the crowded Metal2 and Metal3 in the channel. The tree's estimates
  use those layers' resistance and capacitance at sign-off's corner scale.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Estimate
     - ``route_detail``, routed (before)
     - ``channel150``, global routes
     - ``route_next``, routed
     - ``release_1_0``, released A0
   * - ``clk`` insertion delay, slow corner
     - 3.0 ns
     - 2.5 ns
     - 3.475 ns
     - 2.296 ns
     - 2.447 ns
     - 2.445 ns
   * - ``clk`` skew, registers
     - 0.6 ns
     -
     - 1.701 ns
     - 0.389 ns
     - 0.581 ns (all sinks)
     - 0.493 ns (all sinks)
   * - Macro arrival before the register mean
     - 0.2 to 0.4 ns
     -
     - -0.694 to -0.158 ns
     - 0.213 to 0.335 ns
     - 0.286 to 0.321 ns
     - 0.252 to 0.283 ns
   * - Largest fanout on a clock net
     - 8
     - 8
     - 16 (``clkbuf_0_pclk``)
     - 8
     - 8
     - at most 8 (sign-off electrical passes)

``route_detail`` (commit 71a9e57), ``route_next`` and ``release_1_0`` were measured by ``checks/clock_tree.py``
with extracted parasitics on the routed database, and ``channel150`` by the route stage's report of clock
arrivals on global routes (``build/mbr/reports/route_global_clock.txt``). On global routes the released A0
has its registers at 1.932 to 2.394 ns (mean 2.190 ns) and its macros 0.229 to 0.330 ns ahead of the mean
(run rel_repeat). A1 keeps A0's clock tree, which sign-off's frozen check confirms.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 10 ns
     - 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

In ``shift`` every flop takes its scan input, every clock gate is enabled through its test enable, and
the reset synchronizers pass the reset pins straight through. The port budgets apply in ``func``. In
``shift`` the scan ports are timed against the clock of their chain.

Scan
----

- Full scan, 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on ``clk`` and chain 15
  is on ``pclk``, so no chain mixes the clocks and none needs a lockup latch.
- We planned about 6,900 ``clk`` flops, spares included, in chains of about 460, and about 220 ``pclk``
  flops. The released A0 has 7,883 ``clk`` flops and 172 ``pclk`` flops (run rel_repeat).
- Chains are stitched by placement after global placement. No chain leaves its region of the floorplan, so
  that no chain crosses a bank row, and each clock's chains are shared among its regions so that the
  longest is as short as the regions allow. Within a region a chain runs out and back along a strip, so
  both its ends lie at the region's west or south end.
- Spare flops are on the chains from the start, so the A1 change uses flops that are already scanned.
- No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Placement at 8c25eaf
     - ``rel_repeat``, released A0
   * - Longest ``clk`` chain
     - about 460 flops
     - 527 flops
     - 653 flops
   * - Shortest ``clk`` chain
     -
     - 526 flops
     - 225 flops
   * - ``pclk`` chain
     - about 220 flops
     - 172 flops
     - 172 flops

At 8c25eaf the chains were balanced over the whole core. With chains kept inside their regions, the
released A0's ``clk`` chains hold 225 to 653 flops (scan stage report ``scan_chains.txt`` of run
rel_repeat), so shifting the longest takes about 26 us at 25 MHz.

Spares and the A1 change
------------------------

Spare groups take 2% of the standard-cell area. Most are RTL instances of ``spare_group``, each of two
flops with reset on the local clock (scan flops after scan replacement, so they are on the chains), one
each of NAND2, NOR2, AOI21, OAI21, MUX2 and XOR2, an inverter and a buffer, with the inputs tied. A group
is 205 um2 after scan replacement. The groups beside the arbiter are ``spare_logic_group``, one flop and 21
gates sized for the A1 grant rule. There are 54 core groups spread over the placeable regions and 15
groups where A1 needs them, 14,506 um2 in all. That is 2.11% of the 686,662 um2 of cells after scan
replacement, which is the share that the 2% target and ``checks/spares.py`` measure. Placement adds
repair buffers, so the same cells are 1.89% of the 768,872 um2 of cells in the placed database (run
rel_repeat). The share of the final database's cell area, with the clock tree and hold cells, was not
measured, because no final database of the release was at hand.

The count comes from a dry run of both A1 changes (``eco/a1_count.sh``): the patched RTL is synthesized
with the A0 flow, the changed cones are found against A0, and each is mapped onto the spare cells'
functions alone. Each location holds at least 1.5 times the count of every function.

.. list-table::
   :header-rows: 1

   * - Location
     - A1 logic on spare functions
     - Spares placed there
   * - Beside the arbiter (grant rule)
     - 36 NAND2, 25 NOR2, 9 AOI21, 2 OAI21, 19 XOR2, 16 inverters, 6 ``clk`` flops
     - nine ``g_spare_xbar`` groups: 54 NAND2, 45 NOR2, 18 AOI21, 9 OAI21, 36 XOR2, 27 inverters, 9 flops
   * - Beside the AXI R register (sticky error)
     - 1 NOR2, 1 OAI21, 1 inverter, 1 ``clk`` flop
     - two ``g_spare_axi`` groups: 2 of each gate, 4 flops
   * - Register block, ``clk`` (error bit registered again)
     - 1 ``clk`` flop
     - two ``g_spare_regs`` groups: 4 flops
   * - Register block, ``pclk`` (synchronizer and ``STATUS[3]``)
     - 1 NAND2, 1 OAI21, 1 inverter, 2 ``pclk`` flops
     - two ``g_spare_pclk`` groups: 2 of each gate, 4 flops

In the A1 netlist itself, before mapping, the grant rule's cone is 68 cells (17 XNOR2, 11 NOR2 and 40
others) and six flops. The plan had first counted about 50 gates, and the three groups of the first
floorplan held 24 (design review, DR-18).

Placement gathers each group's cells at one spot after global placement: the arbiter's groups at the centre
of the crossbar's cells, the AXI groups beside the ``axi_rresp`` pins, and the register block's groups at
its centre. The arbiter's spot lies in the west column beside the channel's west mouth, where the A0 route
is densest, and the A1 ECO's 333 nets do not route there on the routed A0 (design review, DR-19); the A0
route leaves tracks there for A1 through a global routing reserve over the groups (``ROUTE_RESERVE``
in the flow: 60% of Metal2 and 40% of Metal3 kept free in x 160 to 255 um, y 430 to 700 um).

The released A0 gives the figures below. Those of the spares come from ``checks/spares.py`` on the placed
database of run rel_repeat.

.. list-table::
   :header-rows: 1

   * - Design-in for A1
     - Released A0
   * - Grant path slack, slow corner, extracted parasitics
     - 5.446 ns after routing (run release_1_0), against the 2.0 ns kept for A1
   * - Spare groups beside the arbiter
     - ``g_spare_xbar[0..8]``, 9 flops and 189 gates, centres at (210 to 222, 516 to 537) um in the west
       column beside the channel's mouth, each group's cells within 65 to 111 um of its centre
   * - Spare groups beside the AXI R register
     - ``g_spare_axi[0..1]``, 4 flops and 16 gates, centred at (1950, 1422) um beside the read response pins
   * - Spare groups beside the register block
     - ``g_spare_regs[0..1]`` on ``clk`` and ``g_spare_pclk[0..1]`` on ``pclk``, centred at (545 to 627, 55
       to 62) um
   * - Reserved status bit
     - ``STATUS[3]`` reads 0 in A0 (Interface specification, section Registers)
   * - All spares
     - 69 groups, 798 cells, 14,506 um2, 2.11% of the cell area after scan replacement; all 129 spare flops
       clocked and on the scan chains; every gate input tied; no miss

The released A1 takes 123 spare cells, 5 spare buffers as repeaters and 4 as hold delays from these groups
(run a1_lead).

A1 changes Metal1 and above only, and every layer below Metal1 stays as in A0. Each change is a script on
the routed A0 database, with the RTL change as a patch that make applies to a copy. The result is proved
equivalent to the patched RTL and signed off as the level ``mbr_a1`` with the same limits as ``mbr``.

Floorplan
---------

The core is a rectangle of 1.4:1, width to height. Utilization is the standard-cell area (logic, scan
flops, clock gates and spares, with no fill, tap, decap or diodes) over the placeable area, which is the
core less each macro grown by a 10 um halo. It is measured on the synthesized netlist after scan
replacement and starts at 54%. The halo in this definition stays 10 um whatever the floorplan uses. The
sign-off reports its own utilization figure as cells and macros over the core. For the released A0 that is
78.2%, worked out from the cell and core areas that release_1_0 recorded (812,300 and 2,855,170 um2) and the
macros' 1,421,666 um2.

Outline arithmetic
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - Bank, eight
     - 416.64 x 336.46
     - 8 x 140,183 = 1,121,461
   * - Buffer, two
     - 784.48 x 191.34
     - 2 x 150,102 = 300,205
   * - Macros
     -
     - 1,421,666
   * - Bank halos, 10 um
     - 436.64 x 356.46 less the bank
     - 8 x 15,462 = 123,696
   * - Buffer halos, 10 um
     - 804.48 x 211.34 less the buffer
     - 2 x 19,916 = 39,833
   * - Macros grown by their halos
     -
     - 1,585,195

The halos do not overlap and stay inside the core, because the floorplan keeps macros 20 um apart and
10 um from the core edge. With a cell area A, the core is A / 0.54 + 1,585,195 um2, with a width of
the square root of 1.4 times that.

Our first estimate of the cell area, by unit, comes from flop counts at 63.5 um2 for a scan flop with
reset (sg13g2_sdfrbpq_1), 30.8 um2 for a clock gate and the multiplexers and logic of each unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cell area estimate (um2)
   * - Descriptor queues (entries and pointers)
     - 2,556
     - 214,500
   * - Heads, classification, arbiter, issue registers
     - 520
     - 51,000
   * - Raster reader
     - 230
     - 20,700
   * - Bank and read data registers, bank selects
     - 608
     - 56,100
   * - Availability
     - 1,168
     - 97,000
   * - Fetch scheduler, R register and skid
     - 757
     - 63,100
   * - Reassembly buffer registers
     - 268
     - 19,300
   * - Output stage
     - 594
     - 45,800
   * - Register block
     - 280
     - 26,100
   * - Synthesis buffers (6%) and spares (2%)
     -
     - 48,400
   * - Total
     - 6,981
     - 642,000

We plan with 660,000 um2, which leaves about 3% for what the table omits (tie cells of flops without
reset, more buffering than allowed). That gives a core of 2,807,400 um2, or 1,982 x 1,416 um (about
1.98 x 1.42 mm).

The floorplan script fixes the outline from the synthesized netlist by the same arithmetic, with the core
rounded to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_depth12``, depth 12
     - Placement at 8c25eaf, depth 16
     - ``rel_repeat``, released RTL
   * - Cells at synthesis
     - 21,692
     - 24,374
     - 24,484 besides the ten macros
   * - Standard-cell area after scan replacement
     - 609,049 um2
     - 685,888.6 um2
     - 686,661.5 um2
   * - Core width x height
     - 1,950.24 x 1,391.04 um (1.402:1)
     - 1,998.24 x 1,428.84 um (1.399:1)
     - 1,998.24 x 1,428.84 um (1.399:1)
   * - Die width x height
     - 1,965.60 x 1,406.16 um
     - 2,013.60 x 1,443.96 um
     - 2,013.60 x 1,443.96 um
   * - Utilization at the floorplan
     - 54.01%
     - 54.01%
     - 54.07%
   * - Utilization on the placed design, repair buffers included
     - 56.74%
     - 58.2%
     - 60.54%

The outline is fixed since RTL freeze, so the released RTL, with the spare groups of DR-18, starts at
54.07% in the same core. The register block's reset mend adds 42 registers and their logic, about
3,000 um2, for 54.29% (689,497 um2, run r30). The floorplan check holds A0's netlist between 53.75% and
54.5%, the requirement's 54% to the precision of that figure, and B0's between 53.75% and 55%. The last column
comes from the floorplan and placement reports of run rel_repeat (``floorplan_size.txt``, ``place_cells.txt``).

Placement
~~~~~~~~~

::

                              north: axi_*
    +------------------------------------------------------------------------+
    | north band: AXI registers, fetch scheduler, availability,              |  east:
    | slice table, reassembly registers, output stage (north-east)           |  recon_*
    +---------+------------------------------::------------------------------+
    | NW      | BUF0  MX, pins north         :: BUF1  MX, pins north         |
    +---------+------------------------------::------------------------------+
    | west    | B4         B5                :: B6        B7   R0, pins down |
    | column  |==============================::= channel ====================|
    | heads,  | B0         B1                :: B2        B3   MX, pins up   |
    | arbiter,|                              ::                              |
    | reader  |                              ::                              |
    +------------------------------------------------------------+-----------+
    | south band: descriptor queues, engine 0 westmost           | registers |
    +------------------------------------------------------------+-----------+
      west: desc*    south: clk at the corridor (::), apb_*, pclk, test

- The banks stand in two rows of four, 20 um apart, pins facing one east-west channel 150 um wide. The
  lower row is mirrored (MX) so that its pins face up. Metal1 to Metal4 are blocked over every macro, so
  signals cross a macro only east-west on Metal5.
- The buffers stand in one row above the upper bank row, mirrored so that their pins face the AXI
  registers in the north band. Their 20 um gap lies above the gaps between B5 and B6 and between B1 and B2,
  which gives a corridor through the whole macro field for the clock trunk. The gaps lie within the
  macros' halos and carry no cells.
- The west column, between the core's west edge and the bank rows, holds queue 0, the heads, the arbiter
  and the issue registers at the channel's mouth, and carries the north-south signals between the south
  band, the channel and the north band. The reader stands in the north-west corner above it. Its read
  result register stands in the channel, so that the OR bus ends there and only the registered result goes
  up the column. With the register in the north-west corner, the bus missed setup by 3.17 ns on global
  routes.
- The descriptor queues take the south band from the west edge over most of its length, engine 0
  westmost. The register block, the ``pclk`` entry and the test ports take its east end. ``clk`` enters
  within the queue region, at the foot of the corridor.
- The fetch scheduler, the availability unit, the reassembly registers and the output stage take the north
  band and the north-west corner, so the west column keeps room for its routes. The output stage sits in
  the north-east corner beside the ``recon_*`` pins.

At the planning outline the bank rows are 4 x 416.64 + 3 x 20 = 1,726.6 um long. With 10 um halos at
both ends, the west column is 1,982.5 - 1,746.6 = 236 um wide. The macro field is 10 + 336.46 + 120 +
336.46 + 20 + 191.34 + 10 = 1,024.3 um tall, so the two bands share 391.8 um. We give the south band 225
um and the north band 166.8 um, which balances their utilization.

At the depth-16 outline the floorplan run gives the bands their height in proportion to their planned
cells. The south band is 250.8 um high and the north band 150.2 um, and the west column is 251.1 um wide.

Regions
~~~~~~~

The floorplan script keeps a table of each region's placeable area and cell area, and places the macros,
halos, blockages and pins by query. A CI check compares the placed design with these rules. At the
planning outline the estimate is:

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Placeable (um2)
     - Cells (um2)
     - Utilization
   * - South band, queues
     - 1,650 x 225
     - 371,300
     - 232,100
     - 63%
   * - South band, east end
     - 332 x 225
     - 74,800
     - 28,200
     - 38%
   * - West column
     - 236 x 813
     - 191,800
     - 77,500
     - 40%
   * - Channel, between the halos
     - 1,727 x 100
     - 172,700
     - 60,600
     - 35%
   * - North band, north-west corner, east strip beside BUF1
     - 1,982 x 167, 305 x 211, 69 x 211
     - 409,700
     - 243,600
     - 59%
   * - Total
     -
     - 1,220,300
     - 642,000
     - 53%

Strips beside the halos make up the rest of the 1,222,200 um2 of placeable area. The bands carry most
of the cells, at about 60% before the clock tree and repair, which add 15 to 20% of area on IHP. The
channel and the column stay light because they are the routing paths of the design.

The floorplan and placement at commit 8c25eaf (``DESC_QUEUE_DEPTH`` 16) give the following. The planned
cells are those that the floorplan assigns to each region by unit, and the placed cells include the
repair buffers.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Placeable (um2)
     - Planned cells (um2)
     - Planned utilization
     - Placed cells (um2)
     - Placed utilization
   * - South band, queues, registers, resets
     - 1,998 x 251
     - 501,199
     - 353,989
     - 70.6%
     - 284,012
     - 56.7%
   * - West column
     - 251 x 814
     - 204,372
     - 39,287
     - 19.2%
     - 116,265
     - 56.9%
   * - Channel, between the halos
     - 1,747 x 101
     - 176,319
     - 52,062
     - 29.5%
     - 113,208
     - 64.2%
   * - North-west corner
     - 388 x 214
     - 83,110
     - 0
     - 0%
     - 42,325
     - 50.9%
   * - North band
     - 1,998 x 150
     - 300,136
     - 225,060
     - 75.0%
     - 182,989
     - 61.0%
   * - Total
     -
     - 1,269,970
     - 685,889
     - 54.0%
     - 738,799
     - 58.2%

The planned total includes 15,490 um2 of top-level logic and spares, which no region is assigned. The
descriptor queues take 335,301 um2 of the south band's 353,989 um2, so they do not fit the west half of
the band. At the band's planned utilization they run from the west edge over about 1,890 of its 1,998 um,
and the register block and the resets take the last 100 um or so. The placer was not held to the regions
in this run. It left the south and north bands near 60%, and the west column and the channel hold about
77,000 and 61,000 um2 more than planned, which loads the routing paths that were meant to stay light.

Channel and column
~~~~~~~~~~~~~~~~~~

The channel carries the four issue words (4 x 50 bits), the 32-bit OR bus and the reader's row, bank
selects and sweep controls, about 250 nets. They run east-west on Metal3 and Metal5 at a pitch of 0.42
um. With half the tracks left for the bank registers' own wiring and the macro pin access, 250 nets need
250 tracks on each layer, 105 um. We first made the channel 120 um, which gives 571 tracks on the two layers
and leaves 100 um of rows between the halos for the bank registers.

The routed design needs more. Repair buffers split the issue words into fanout trees whose branches run
side by side, so that 376 distinct nets crossed the channel's middle on global routes, in 507 segments on
Metal3 and Metal5, where about 420 tracks were free. The global router then took 92 nets 0.3 to 1.3 mm
round the banks, and those detours gave the issue registers 0.74 pF against 0.3 pF, the antenna faults on
Metal3 and a read bus net of 0.5 pF on a 291 um run (run ``cts_trial``). The channel is now 150 um, which
leaves 130 um of rows between the halos and about 620 tracks. The bands give up 15 um each and stand at
about 70% after placement. With it 20 nets keep a detour over 300 um (run ``channel150``), and at 170 um 11
did, with less slack in the denser bands (run ``channel170``).

The west column carries, north-south on Metal2 and Metal4 at a pitch of 0.48 um:

- Below the channel, the queue read data to the heads (4 x 57 bits), the pops and valid bits, and the
  configuration and status between the register block and the reader, about 300 nets.
- Above the channel, the hand-off to the availability unit, the four slice table writes (4 x 13 bits) and
  the captured base and width, about 130 nets.

At 236 um it has 491 tracks on each layer, 983 in all. With half kept free for the cells, 491 remain, so
the busier lower part uses about 61% of them. The column holds about 77,500 um2 of cells over 191,800
um2 (40%).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Position
   * - West
     - Descriptors
     - 264
     - Beside the head registers, from the south band up to the channel mouth
   * - East
     - Reconstruction stream
     - 150
     - Upper part, beside the output stage
   * - North
     - AXI4 read master
     - 181
     - ``axi_r*`` over the buffers' pin edges, ``axi_ar*`` beside the fetch scheduler
   * - South
     - APB, clocks, resets, test
     - 115
     - ``clk`` at the corridor, APB and ``pclk`` beside the register block

Pins use Metal3 and Metal5 on the west and east edges and Metal2 and Metal4 on the north and south edges.
The 264 west pins, spread over about 290 um on two layers, stand five tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Where
     - Purpose
   * - Metal1
     - east-west
     - every row
     - Cell rails, 0.44 um
   * - Metal5
     - east-west
     - over each macro only
     - Crosses the macros' Metal4 supply pins
   * - TopMetal1
     - north-south
     - the whole core
     - Block straps, which are also the block's supply pins
   * - TopMetal2
     -
     - nothing in the block
     - Belongs to the chip

- TopMetal1 carries a VDD and a VSS strap every 50 um, 2.2 um wide, and the two nets alternate 25 um
  apart. Each TopMetal2 strap that we assume for the chip, every 100 um, crosses every strap of
  its net, so the feeds of each net lie 50 um apart east-west and 100 um apart north-south. Via stacks
  join the straps to the Metal1 rails, and TopVia1 joins them to the Metal5 straps over the macros.
- Over each macro, one VDD strap crosses the periphery stubs of ``VDD!``, which reach only 38.8 um from the
  pin edge. Further VDD and VSS straps cross the full-height ``VSS!``, ``VDD!`` and ``VDDARRAY!`` pins.
  ``VDD!`` and ``VDDARRAY!`` both join VDD.
- The chip is assumed to feed each net from TopMetal2 straps every 100 um, so the IR analysis feeds at
  the crossings of those straps with our TopMetal1 straps.
- Static drop is at most 3% of the supply on VDD and on VSS.

The block's own drop is small. At an estimated 20 mW (17 mA), a Metal1 rail between straps of its net
50 um apart carries about 0.1 uA/um and drops about 0.01 mV at its middle, and a strap section between
feeds drops well under 0.01 mV. The via stacks, at about 6 uA each, add one or two tenths of a
millivolt. Most of the 3% is therefore left for the chip's share, as the Integration notes say.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - A0
     - A1
   * - Static drop, VDD
     - 3%
     - passes, figure not kept
     - passes, figure not kept
   * - Static drop, VSS
     - 3%
     - passes, figure not kept
     - passes, figure not kept

Sign-off's ir check passed on A0 and A1 in run release_1_0, at the power of its power check (typical corner
``typ_1p20V_25C``, mode ``func``, bench run ``test=workload``: 45.10 mW for A0 and 45.13 mW for A1). The
drop of each rail was not kept, since release_1_0's sign-off reports were not kept and neither repeat of
the release build (runs rel_repeat and rel_repeat2) reached sign-off. The last drop measured on a routed A0 is that of run signoff_a0 (commit 71a9e57):
0.110% on VDD and 0.073% on VSS at 45.8 mW, about 1.3 mV and 0.9 mV of 1.20 V. That is several times the
estimate above, but still a small part of the 3% (36 mV).

Timing plan
-----------

At the slow corner a ``clk`` cycle has 10 ns less 0.3 ns of setup uncertainty, and every delay carries a
5% derate, late on the launch side and early on the capture side. A register's setup is about 0.35 ns and
its clock-to-output about 0.45 ns (sg13g2_sdfrbpq_1). For planning, a buffered wire costs about 0.5 ns
per mm at the slow corner.

Bank and buffer reads
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - Bank read
     - Buffer read
   * - Period less setup uncertainty
     - 9.70
     - 9.70
   * - Macro clock ahead of the capture register, least
     - +0.20
     - +0.20
   * - Clock-to-output with 5% derate (7.30 and 6.50)
     - -7.67
     - -6.83
   * - Clock derate on the uncommon tree, about 1 ns on each side
     - -0.10
     - -0.10
   * - Pin to register, derated
     - -0.10
     - -0.10
   * - Register setup
     - -0.35
     - -0.35
   * - Slack
     - 1.68
     - 2.52

So each macro's read data register sits beside its pins with no logic before it.

The macros' input hold is large at the slow corner. With 0.1 ns slews it is about 0.85 ns at the banks'
address and data pins and 1.0 ns at the buffers' data pins, and it rises to 1.4 ns at the address pins
with slow clock slews. The early macro clock covers 0.2 to 0.4 ns of it, and hold buffers on the macro
inputs cover the rest. The input setup paths have over 8 ns to spare.

Grant, channel and OR bus
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate before derate (ns)
     - Slack estimate (ns)
     - Requirement
   * - Grant: head register, classification, arbiter, grant, pop into the farthest queue's pointer
     - 4.3 + 0.35 setup
     - 4.8
     - 2.0 ns kept for A1
   * - Channel: issue register to the farthest bank register, about 1.8 mm
     - 1.75 + 0.35 setup
     - 7.5
     - a full cycle
   * - OR bus: read data registers to the reader's result register in the channel, about 1.8 mm
     - 1.95 + 0.35 setup
     - 7.3
     - a full cycle

The grant path keeps at least 2.0 ns of slack at the slow corner in A0, so the A1 priority terms fit
without new registers. The head registers, the arbiter and the issue registers sit together at the
channel's mouth. The classification compares ``mb_addr`` with the reader's position and ``slice`` with
the reader's slice plus 16, both 13-bit compares against registered values. The slice table is written
from the issue registers one cycle after the grant, so its route to the north band gets a full cycle.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. Every port that switches is driven from,
or captured in, a register beside its pin, and the port registers are held within about 0.2 ns of the
mean by the clock plan. The descriptor data pins also load the queue entries in the south band, up to
about 1.9 mm away, and the first row of the table below is that path. Each input is assumed driven by sg13g2_buf_4 and each output loaded with 20 fF.
The minimum delay is 0 ns in both directions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Left inside (ns)
     - Path estimate (ns)
     - Slack estimate (ns)
   * - ``desc*`` in, to the farthest queue entry
     - ``clk``
     - 4.5
     - 5.2
     - 1.7
     - 3.5
   * - ``descN_ready``
     - ``clk``
     - 4.5
     - 5.2
     - 1.1
     - 4.1
   * - ``recon_*`` out
     - ``clk``
     - 4.0
     - 5.7
     - 1.1
     - 4.6
   * - ``recon_ready``
     - ``clk``
     - 4.0
     - 5.7
     - 0.9
     - 4.8
   * - ``axi_*`` in
     - ``clk``
     - 5.0
     - 4.7
     - 0.9
     - 3.8
   * - ``axi_*`` out
     - ``clk``
     - 5.5
     - 4.2
     - 1.1
     - 3.1
   * - ``apb_*`` in and out
     - ``pclk``
     - 8.0
     - 11.7
     - 1.1
     - 10.6

With a minimum delay of 0 ns and port registers up to 0.2 ns late, some inputs need hold buffers.

The placed design must reach a slow-corner WNS no worse than -0.5 ns before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Placement at 8c25eaf
     - Released design
   * - WNS after placement, slow corner
     - -0.5 ns
     - +0.156 ns
     - +0.450 ns (rel_repeat)
   * - Grant path slack after placement, slow corner, A0
     - 2.0 ns
     - 4.546 ns
     - 5.252 ns (rel_repeat)
   * - Grant path slack after routing, slow corner, A0
     - 2.0 ns
     -
     - 5.446 ns (release_1_0)
   * - Grant path slack after routing, slow corner, A1
     - met
     -
     - 4.565 ns (release_1_0)

The placement figures come from the placement at commit 8c25eaf, with ``DESC_QUEUE_DEPTH`` 16, ideal
clocks and placement parasitics in the ``func`` mode. At depth 12 the ``place_depth12`` run gave +0.720 ns
and 5.06 ns. The worst grant path runs from a queue's head request register through the arbiter to an
issue valid bit. The released design's placement figures come from the placement reports of run
rel_repeat (``place_timing.txt``, ``place_grant.txt``), and its routed grant slacks from the final stage's
grant reports of run release_1_0, on extracted parasitics as sign-off extracts them. In A1 the grant path
also starts at the rank registers of the new rule.

Sign-off times both modes at the slow and the fast corner on extracted parasitics with 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - A0
     - A1
   * - Setup, worst over modes and corners (sign-off, release_1_0)
     - 0 ns
     - +0.274 ns
     - +0.544 ns
   * - Hold, worst over modes and corners (sign-off, release_1_0)
     - 0 ns
     - +0.050 ns
     - +0.050 ns
   * - Setup and hold, ``func``, slow corner (final stage, route_lead)
     - 0 ns
     - +0.274 ns and +0.120 ns
     - not kept
   * - Setup and hold, ``func``, fast corner (final stage, route_lead)
     - 0 ns
     - +3.402 ns and +0.050 ns
     - not kept
   * - Setup and hold, ``shift``, both corners
     - 0 ns
     - not kept
     - not kept

Run route_lead's final DEF is the release's, so its final stage report holds for the released A0. Sign-off's
slack check passed in both modes at both corners for A0 and A1 in release_1_0, but its figures by mode and
corner were not kept. Runs rel_repeat and rel_repeat2, which were to give them, stopped at the start of
their route and ECO stages.

B0 stepping
-----------

B0 is the block's next all-layer stepping: A1's function built as ordinary RTL in every layer, with power
recovered, as a drop-in for A0 and A1. It is the level ``mbr-b0`` (``signoff/mbr_b0.toml``), built into
``build/mbr_b0`` by ``make signoff-b0``. Its goal is sign-off's ``power_mw`` at most 40.6 mW on the bench's
``test=workload`` run, mode ``func``, corner ``typ_1p20V_25C``, 10% below A1's 45.13 mW. Every other
limit is A0's. B0 is not signed off yet: this section gives its plan and the figures measured so far, each
with its run.

RTL
~~~

B0's RTL is ``rtl/`` with the two A1 patches and then B0's own three, applied by ``make b0-rtl`` to a copy
in ``build/b0_rtl``; ``rtl/`` itself is A0's. The A1 grant rule and ``STATUS.AXI_ERROR`` are ordinary RTL
there. B0's patches:

- ``b0/b0_queue_input.patch``: each queue's input register loads only on an accept. The entries load
  from it, so their data pins stay still while an engine drives data without a transfer. The register
  stays where it was, so filing keeps A1's cycles (design review, B0-4). It is a load enable, not a clock
  gate, because its bits spread over the queue's storage and a gated leaf net there arrived late (run b0q).
- ``b0/b0_payload_gates.patch``: clock gates on payload registers that A1 loads every cycle but uses only on
  a filing, a poll, a read, a grant or a beat: the buffer read register, the crossbar's issue payload
  (opened by the head's request), the reader's configuration and entry, the availability lookup, and the
  output register (opened while a beat waits). One-hot bank
  selects, valid bits, slot allocation and release, counters and every register that drives a macro's
  ``A_MEN``, ``A_WEN`` or ``A_REN`` load every cycle as in A1 (B0-1, B0-2). Every new gate takes
  ``scan_en`` on its test enable, and every new register resets as its neighbours do.
- ``b0/b0_spares.patch``: 65 core spare groups instead of 54 (below).

Three planned groups of gates are not in B0, each dropped for a clock tree report. The fetch scheduler's
request, address, beat and skid registers spread along the north edge, and their gated leaf nets reached
1,073 um, so that the tree missed its insertion and skew limits (run b0p). The availability unit's tagged
entry, gated, had a 791 um leaf net and was the latest sink of run b0q. The index map's bank port registers
(row and write data, opened by a filing or the reader's bank select) and bank read registers (opened by a
pending read), 80 gates in the channel, met the tree limits on the clock tree (run b0r: skew 0.548 ns),
but after routing their branches came up to 0.35 ns later while the rest of the tree came 0.14 to 0.19 ns
later: the channel's gate tree drives its gates along the 1.7 mm channel, and its routed nets carry about
40% more capacitance than the placement estimate gave (0.331 against 0.230 pF on one tree buffer). The
latest registers, the banks' read data at 2.650 ns, stood 0.749 ns after the earliest macro, and the ECO
stage's clock balance, which sizes up gate buffers, left 0.782 ns on the final database. All three keep
A1's form (run b0s, on the current RTL).

Power
~~~~~

The budget, the candidates and the power by class and unit are in ``runs/b0_power.rst``. Sign-off's power
check needs a routed database, so each candidate was first judged on its clock tree database by
``flow/power_estimate.py`` (the bench's workload on the database's netlist, OpenROAD's power report at the
typical corner on placement parasitics). On run b0r's clock tree the estimate was 34.16 mW against 43.12 mW
for A0 on the same footing: registers clocked every cycle -5.27 mW, gated registers -1.35 mW, clock
buffers -1.37 mW, logic -1.30 mW, new clock gates +0.33 mW, macros unchanged. Sign-off's power check on
b0r's routed databases then gave 34.143 mW after the route stage and 34.153 mW on the final database
(runs b0r_route_power and b0r_signoff), 6.4 mW under the goal and 11.0 mW under A1's 45.13 mW: the
estimate came within 0.1%. The queues' isolation gives the largest share (-3.1 mW on the estimate), and
depends on the engines' data between transfers (Integration notes, section Revision B0).

The current RTL (run b0s) gives back the index map's gates: 37.03 mW on its clock tree database by the
same estimate, 3.6 mW (9%) under the goal. Its routed figure is not measured yet.

Clock tree
~~~~~~~~~~

The new gates hang on the regions' gate trees as A1's do. A gate adds one clock gate and one
``sg13g2_buf_4`` to its branch, and a branch whose registers stand far apart adds a long leaf net; those
are why runs b0p and b0q missed the tree limits. Run b0r met them on its clock tree database (insertion
2.302 ns, skew 0.548 ns over all ``clk`` sinks at the slow corner) but not once routed: its final database
has insertion 2.687 ns, skew 0.782 ns and macro lead 0.186 to 0.327 ns at the slow corner, and 1.145 ns and
0.279 ns at the fast corner (``checks/clock_tree.py``, run b0r_signoff), for the cause given under RTL.
The current RTL's clock tree database has insertion 2.279 ns, skew 0.493 ns and macros 0.311 to 0.339 ns
ahead of the register mean of 2.125 ns at the slow corner, 0.984 ns and 0.227 ns at the fast corner (run
b0s), against A0's 2.241 ns, 0.462 ns and 0.254 to 0.310 ns on its own clock tree database (run
rel_repeat2). Whether it holds the 0.6 ns skew once routed is not measured: its route stage was stopped
unfinished (run b0s, ``runs/b0_power.rst``).

Floorplan and spares
~~~~~~~~~~~~~~~~~~~~

B0 has A0's die (2013.60 x 1443.96 um), pins, pin order, layers, macro places, channel, bands and supply
straps. The core is fixed at A0's 1998.24 x 1428.84 um, so B0's utilization at floorplan follows from its
cells: 54.63% for the current RTL's 24,879 cells at synthesis (run b0s) and 54.70% for b0r's 24,916,
against A0's 54.07%. The floorplan check holds B0 to A0's core exactly and to at most 55%, A0's planned
54% plus one point for B0's gates, and passes on both placements.

With the A1 logic real, the spares are planned again: 65 core groups (13 in each placeable region) and
A0's groups beside the arbiter, the AXI R register and the register block, 908 cells and 16,763 um2. That
is 2.42% of the cell area after scan replacement and 2.06% of the global route database's cell area for the
current RTL (run b0s), and 2.05% of b0r's final database's 817,948 um2 (``checks/spares.py``, which for B0
also requires 2% of the database's own cell area). The margin over 2% is small: the clock tree, hold and
repair cells take the share down by about 0.35 point from scan replacement to the final database.

Timing
~~~~~~

On placement the current RTL has setup slack +0.362 ns and grant path slack 6.144 ns, and +0.168 ns setup
and +0.047 ns hold after the clock tree; on global routes, after repair, -0.089 ns setup and +0.047 ns hold
(run b0s). Run b0r ended its global route at -0.247 ns on eight enables of the output stage's second skid
entry, reached from ``recon_ready`` through a ``sg13g2_nor3_1`` and two ``sg13g2_buf_1`` fanout buffers
after the last hold repair's nets were routed again, so B0 routes in detail from global-route setup slack
down to -0.3 ns, where A0 stops at -0.2 ns, and leaves the rest to the ECO stage's setup sizing on extracted
parasitics. On b0r's final database sign-off's slack check passed in both modes at every corner (setup
+0.322 ns, hold +0.026 ns; run b0r_signoff), and its electrical and clocks checks each failed on one pin:
a crossbar issue register's output at 321.5 fF against 300 fF, and one clock pin's slew at 150.87 ps
against 150 ps at the typical corner.

Verification
------------

The Interface specification and a Python reference model come before the RTL. The map filing and reader
protocol and the AXI read and slot protocol are checked in small Murphi models before their RTL. The
self-checking top-level testbench is written from the specification by another author than the RTL's,
and its sustained workload gives the throughput figure and the activity for power. The tests that cover
each finding of the design review are named in the Design review.
