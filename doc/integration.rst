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
  match the engines and reconstruction. The Liberty view gives the block's own figure. The layouts of this
  revision of the design give the figures below, in ``func`` mode with sign-off's extraction (the project's
  clock tree check and the final stage's clock report). A0's layout is signed off, A1's and B0's are not
  yet (the README's Status): theirs are figures to plan against.

.. list-table::
   :header-rows: 1

   * - ``clk`` arrival
     - A0 (run r30)
     - A1 (run r31)
     - B0 (run r31)
   * - Latest register, slow corner
     - 2.446 ns
     - 2.452 ns
     - 2.565 ns
   * - Earliest register, slow corner
     - 1.987 ns
     - 1.988 ns
     - 1.995 ns
   * - Register mean, slow corner
     - 2.205 ns
     - 2.208 ns
     - 2.265 ns
   * - Macros ahead of the register mean, slow corner
     - 0.237 to 0.330 ns
     - 0.239 to 0.332 ns
     - 0.247 to 0.296 ns
   * - Skew over every ``clk`` sink, slow corner
     - 0.572 ns
     - 0.576 ns
     - 0.597 ns
   * - Latest register and skew, fast corner
     - 1.062 ns and 0.235 ns
     - 1.065 ns and 0.238 ns
     - 1.152 ns and 0.277 ns
   * - Register mean, fast corner
     - 0.967 ns
     - 0.968 ns
     - 0.997 ns

Release 1.0's A0 gave 2.445 ns, 1.990 ns, 2.236 ns, 0.252 to 0.283 ns and 0.493 ns at the slow corner (run
route_lead); the register block's reset mend since then changed the netlist, so every stepping was laid out
again. A1 keeps A0's clock tree cells, places and sinks (sign-off's frozen check), but its clock wires run
beside rerouted nets.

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

On the layouts of this revision, sign-off's ir check gives A0 0.748 mV (0.062%) on VDD and 0.592 mV (0.049%)
on VSS at 45.584 mW (run r30_signoff_a0), and A1 0.764 mV (0.064%) and 0.595 mV (0.050%) at 45.647 mW (run
r31_signoff_a1). On A0's figure the block leaves about 2.94% of the supply on each rail to the chip's own
drop. The drop of release 1.0's databases on each rail was not kept; its ir check passed against 3%.

Power
-----

Sign-off's power check runs at the typical corner (``typ_1p20V_25C``, 1.20 V and 25 C), in mode ``func``,
on the activity of the bench run ``test=workload`` at 100 MHz, with parasitics extracted from the final
layout and no glitch power. The figure is therefore neither a slow-corner nor a worst-case figure.

.. list-table::
   :header-rows: 1

   * - mW
     - A0 (run r30_signoff_a0)
     - A1 (run r31_signoff_a1)
   * - Total
     - 45.584
     - 45.647
   * - Clock
     - 10.630
     - 10.652
   * - Sequential
     - 16.346
     - 16.366
   * - Combinational
     - 3.886
     - 3.908
   * - Macros
     - 14.722
     - 14.722
   * - Internal, switching, leakage
     - 37.273, 8.296, 0.015
     - 37.281, 8.351, 0.015

Release 1.0 gave 45.10 mW for A0 and 45.13 mW for A1 (run release_1_0).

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
b0-lockstep``). B0 is not signed off, and no B0 views are released. The figures below come from run r31,
B0's layout of this revision of the design (``runs/r31.rst``).

- Power: B0's goal is at most 40.6 mW on the bench's ``test=workload`` run at the typical corner in
  ``func``, against A1's 45.647 mW (run r31_signoff_a1). Sign-off's power check gave 37.346 mW on B0's final
  database (run r31_signoff_b0).
- The largest part of the saving, about 3 mW, comes from the descriptor queues: their input registers load
  only on an accept, so the 3,688 queue entries' data pins stay still between transfers. The bench's
  engines drive new data on the descriptor ports on cycles without a transfer. An engine that holds
  ``descN_data`` steady while ``descN_valid`` is low already leaves the entries still, and sees less of
  this saving from B0; one that toggles its data freely sees all of it.
- Static drop: 0.668 mV (0.056%) on VDD and 0.529 mV (0.044%) on VSS (sign-off's ir check, same feeds as A0).
- Clock: see the table of section Clocks and resets. The chip balances its neighbours to B0's register mean
  as it does to A0's.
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
