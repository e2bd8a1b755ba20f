Integration notes
=================

The macroblock reorder unit (``mbr``) is a hard block of about 2.01 x 1.44 mm in IHP SG13G2. It takes
descriptors from the four entropy engines on its west edge, reads syntax records through an AXI4 read port
on its north edge, sends records to reconstruction on its east edge and is controlled over APB on its
south edge. Its ports, registers and behaviour are given in the Interface specification, and its port
budgets in the Design plan, section Timing plan. These notes give what the chip must provide around it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Chip provides
   * - ``clk``
     - 100 MHz, from the clock tree that also clocks the engines, reconstruction and the AXI interconnect
   * - ``pclk``
     - 50 MHz from the APB bridge, with no phase relation to ``clk``
   * - ``rst_n``
     - The reset of the engines and of the interconnect's port for this master, asserted asynchronously
   * - ``presetn``
     - The APB bridge's reset, asserted asynchronously

- The insertion delay from ``clk`` to the block's registers is at most 3.0 ns at the slow corner, to
  match the engines and reconstruction. The Liberty view gives the block's own figure. The released
  databases give the figures below, in ``func`` mode with sign-off's extraction. A1 keeps A0's clock tree.

.. list-table::
   :header-rows: 1

   * - ``clk`` arrival
     - A0
     - A1
   * - Latest register, slow corner
     - 2.445 ns
     - not measured
   * - Earliest register, slow corner
     - 1.990 ns
     - not measured
   * - Register mean, slow corner
     - 2.236 ns
     - not measured
   * - Macros ahead of the register mean, slow corner
     - 0.252 to 0.283 ns
     - not measured
   * - Skew over every ``clk`` sink, slow corner
     - 0.493 ns
     - not measured
   * - Latest register and skew, fast corner
     - 1.125 ns and 0.265 ns
     - not measured
   * - Register mean, fast corner
     - 0.997 ns
     - not measured

A0's figures come from the final stage's clock report of run route_lead, whose final DEF the release
repeated, and agree with the own clock checks of runs release_1_0 and rel_repeat2; the fast-corner register
mean is rel_repeat2's. No clock check ran on A1's released database, so its column is empty. A1 keeps A0's
clock tree cells, places and sinks (sign-off's frozen check), but its clock wires run beside rerouted nets.

- The ten macros' clock arrives ahead of the register mean on purpose, for the macros' read paths and
  input hold.
- The port budgets count from the mean clock arrival at the block's registers, so the chip balances its
  neighbours' registers to that mean.
- ``rst_n`` must reset the four entropy engines and the interconnect with the core. AXI allows no reset of
  one side of an interface alone, and the engines must restart their picture numbers at 0.
- The engines are also held in reset, or reset once, while the core shows idle (``STATUS.IDLE``).
- The block synchronizes the release of both resets itself. The two resets need no relation to each
  other. Their minimum lengths are given in the Interface specification, section Resets.

Entropy engines
---------------

The engines must keep the rules in the Interface specification, section Descriptor ports. They cover when
a descriptor may be sent after its record's writes, the numbering and order of slices, one descriptor for
each macroblock, how far ahead of the reader an engine may run, and the engines' resets. The block cannot
check the first of these, so a stale record read is a fault of the system, not of the block.

AXI4 read port
--------------

The block is a read-only master with 3-bit IDs. Fields that never change are not ports, and the chip
ties them as follows:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Meaning
   * - ``ARSIZE``
     - 0b100
     - 16 bytes a beat
   * - ``ARBURST``
     - 0b01
     - INCR
   * - ``ARCACHE``
     - 0b0011
     - Normal, non-cacheable, bufferable
   * - ``ARPROT``
     - 0b000
     - Unprivileged, secure, data
   * - ``ARLOCK``
     - 0
     - Normal access
   * - ``ARQOS``
     - 0b0000
     - No priority
   * - ``ARREGION``, where present
     - 0b0000
     - One region

We use 0b0011 for ``ARCACHE`` rather than 0b0000 because the records are ordinary memory that the block
reads once and never caches. A modifiable, bufferable read lets the interconnect split or merge accesses
as it does for other bulk data, and it may still be served from a write on its way to memory, so the
engines' rule on write responses keeps the data current. A device read (0b0000) would forbid that and
gain nothing. With ``ARPROT`` at 0b000 the record window must accept unprivileged secure data reads.

The interconnect's port for this master has no write channels. Where it needs them, it ties ``AWVALID``
and ``WVALID`` low and ``BREADY`` high. Revision A0 ignores ``RRESP``, and revision A1 records any response
other than OKAY in ``STATUS.AXI_ERROR``.

Memories
--------

Memory BIST is not in scope. The BIST pins of the ten SRAM macros are tied inactive (``A_BIST_EN`` and
every other ``A_BIST_*`` input low) and ``A_DLY`` is tied to 1, so the chip has no test access to the
macros. Scan reaches the registers around them but not their arrays.

Power grid
----------

- The block's supply pins are its TopMetal1 straps, VDD and VSS, running north-south with a pair every
  50 um.
- TopMetal2 belongs to the chip, and the block draws nothing on it.
- The chip runs TopMetal2 straps of each net across the block no more than 100 um apart and joins them to
  the block's TopMetal1 straps at every crossing. The block's IR analysis assumes exactly these feeds.
- The chip's TopMetal2 straps keep 5 um between lines wider than 5 um that run side by side for over
  50 um (the kit's TM2.bR).
- The block's static drop is measured from ideal sources at those crossings. The drops of the levels add,
  so the chip's own drop from its pads to the crossings must fit in what its total budget leaves after
  the block's figure.

The drop of the released databases on each rail is not known. Sign-off's ir check passed on A0 and A1
against 3% in run release_1_0, at the power given below, but its figures were not kept. The last drop
measured on a routed A0 is that of run signoff_a0 (commit 71a9e57): 0.110% on VDD and 0.073% on VSS,
about 1.3 mV and 0.9 mV of 1.20 V, at 45.8 mW at the typical corner on the same workload. On that figure the
block leaves about 2.89% of the supply on VDD and 2.93% on VSS to the chip's own drop.

Power
-----

Sign-off's power check runs at the typical corner (``typ_1p20V_25C``, 1.20 V and 25 C), in mode ``func``,
on the activity of the bench run ``test=workload`` at 100 MHz, with parasitics extracted from the final
layout and no glitch power. It gives 45.10 mW for A0 and 45.13 mW for A1 (run release_1_0). The figure is
therefore neither a slow-corner nor a worst-case figure.

The check also reports clock, sequential, combinational, macro, leakage, internal and switching power.
Those figures are not known for the released databases, because release_1_0's sign-off reports were not
kept and neither repeat of the release build reached sign-off (runs rel_repeat and rel_repeat2). On A0's
route stage database, before the ECO stage, the check gives 45.09 mW: clock 10.776, sequential 16.197,
combinational 3.395 and macro 14.722 mW; internal 37.042, switching 8.033 and leakage 0.015 mW (run
a0_route_power, ``runs/b0_power.rst``). A1's split was not measured.

Hand-off views
--------------

``make views`` builds every view of A0 from a clean checkout into ``build/mbr/views``, and ``make a1-views``
the same views of A1 into ``build/mbr_a1/views``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout (A1 differs from A0 on Metal1 to Metal5 and their vias only, as ``checks/layer_compare.py``
       shows)
   * - LEF
     - Abstract with pins, Metal1 to Metal5 blockages and the TopMetal1 supply pins
   * - Liberty
     - Timing model in ``func`` mode at the slow, typical and fast corners, each written in a session of
       its own, from the ``func`` constraints without their ``set_driving_cell``: the arcs hold no driver of
       the chip's, so the chip's own drivers on the clock and data inputs add to them
   * - Netlist
     - Verilog gate netlist with the scan chains
   * - SPEF
     - Parasitics at the slow, typical and fast corners, extracted as sign-off extracts them (the kit's
       rules, 20 ohm cuts, capacitance scaled by 1.12 and 0.88 at the slow and fast corners)
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

Revision A1 has the same outline, pins, cells, clock tree and power grid as A0. Its differences are the
grant rule and ``STATUS.AXI_ERROR`` (Interface specification, section Revision A1), built from spare cells
that already stand in A0. In A1 each of ``axi_rresp[1:0]``, which A0 leaves unloaded, drives one spare
buffer beside the R port, the first of two that delay it for hold into the error flop; the chip's drivers and
budgets for these pins are those of the other R channel inputs. A1's timing views are built from A1's own
routed database (``make a1-views``), since the A1 route also moved neighbouring A0 nets.

Revision B0
-----------

B0 is A1's function built in every layer, for the chip's next tape-out. It is meant as a drop-in for A0 and
A1: the same die (2013.60 x 1443.96 um), the same pins in the same order on the same layers, the same
TopMetal1 supply straps and the same assumed TopMetal2 feeds, so the chip's floorplan, routing to the pins
and supply for A0 hold for B0. Its ports, registers and behaviour are A1's (Interface specification,
section Revision A1): a lockstep simulation of A1's and B0's RTL on the bench's twelve runs finds the same
handshakes on every cycle, the same data wherever a valid is high and the same register reads (``make
b0-lockstep``). B0 is not signed off, and no B0 views are released. The figures below come from run b0r, a
B0 candidate built to a final database that misses the skew limit, and from run b0s, the current RTL,
whose route stage was stopped unfinished (``runs/b0_power.rst``).

- Power: B0's goal is at most 40.6 mW on the bench's ``test=workload`` run at the typical corner in
  ``func``, against A1's 45.13 mW. Sign-off's power check gave 34.153 mW on b0r's final database. The
  current RTL keeps the index map's registers in A1's form, and its clock tree database is estimated at
  37.03 mW.
- The largest part of the saving, about 3 mW, comes from the descriptor queues: their input registers load
  only on an accept, so the 3,688 queue entries' data pins stay still between transfers. The bench's
  engines drive new data on the descriptor ports on cycles without a transfer. An engine that holds
  ``descN_data`` steady while ``descN_valid`` is low already leaves the entries still, and sees less of
  this saving from B0; one that toggles its data freely sees all of it.
- Static drop: 0.729 mV (0.06%) on VDD and 0.595 mV (0.05%) on VSS at 34.153 mW on b0r's final database
  (sign-off's ir check, same feeds as A0), which leaves about 2.94% of the supply to the chip's own drop.
- Clock: on the current RTL's clock tree database the latest register is at 2.279 ns and the skew over every
  ``clk`` sink 0.493 ns at the slow corner, with the macros 0.311 to 0.339 ns ahead of the register mean of
  2.125 ns; at the fast corner 0.984 ns and 0.227 ns (run b0s, placement parasitics). b0r's final database
  had its latest register at 2.687 ns and its register mean at 2.232 ns. The chip balances its neighbours to
  B0's register mean as it does to A0's; B0's routed figures come with its Liberty view.
- Until B0 is signed off, the timing views, hand-off views and clock figures to integrate against are A0's
  and A1's.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Use
   * - ``scan_en``
     - 0
     - 1
     - Selects the scan path of every flop and enables every clock gate
   * - ``test_mode``
     - 0
     - 1
     - Passes ``rst_n`` and ``presetn`` straight to the flops, around their synchronizers
   * - ``scan_in[15:0]``
     - 0
     - data
     - Chain inputs
   * - ``scan_out[15:0]``
     -
     - data
     - Chain outputs

- There are 16 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
  ``clk`` and chain 15 by ``pclk``. No chain mixes the clocks.
- Both clocks shift at up to 25 MHz. The chain lengths are given in the Design plan, section Scan.
- The spare flops are on the chains.
- The block is timed in ``func`` and ``shift`` only. Patterns capture at the shift rate with ``scan_en``
  low and ``test_mode`` high, and the tester holds ``rst_n`` and ``presetn`` high except to apply a
  reset.
