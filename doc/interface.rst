Interface specification
=======================

The macroblock reorder unit (``mbr``) takes macroblock descriptors from four entropy engines in any order,
files them in an index map that covers one picture, walks the map in raster order, fetches each
macroblock's syntax record over AXI4 and sends the records to reconstruction in raster order, tagged with
the availability of its neighbours. This note specifies what is seen at the ports and registers. It is the
reference for the testbench and the reference model.

The size parameter ``DESC_QUEUE_DEPTH`` (legal 8 to 16) sets the number of descriptors that each engine's
queue holds. The design is built with 16, the legal value that brings it nearest its planned size, and
every figure below that depends on the depth is given for 16.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 100 MHz. Every port except the register port is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-flop synchronizer.
   * - ``pclk``
     - in
     - Register port clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - Register port reset, active low. Asserted asynchronously, released through a two-flop synchronizer.
   * - ``scan_en``, ``test_mode``
     - in
     - Held low in functional operation. ``test_mode`` bypasses the reset synchronizers and ``scan_en``
       selects the scan path of every flop and enables every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``.

Descriptor ports
----------------

There are four identical ports, ``desc0`` to ``desc3``, one for each entropy engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``descN_valid``
     - in
     - A descriptor is offered.
   * - ``descN_ready``
     - out
     - The queue accepts a descriptor in this cycle. Driven from a register.
   * - ``descN_data[63:0]``
     - in
     - The descriptor.

A descriptor is transferred on each rising edge of ``clk`` at which both ``descN_valid`` and
``descN_ready`` are high. ``descN_ready`` does not depend on ``descN_valid`` in the same cycle. An engine
may hold ``descN_valid`` high with changing data while ``descN_ready`` is low, since nothing is taken then.

.. list-table:: Descriptor format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 12:0
     - ``mb_addr``
     - Macroblock address in raster order, 0 to width x height - 1.
   * - 16:13
     - ``picture``
     - Picture number modulo 16, counted from 0 after each enable.
   * - 29:17
     - ``slice``
     - Slice number within the picture, counted from 0.
   * - 30
     - ``filter_across``
     - Deblocking across slice edges is enabled for this slice.
   * - 31
     - reserved
     - Written as 0, ignored.
   * - 51:32
     - ``offset``
     - Record address in 16-byte units within the record window.
   * - 57:52
     - ``length``
     - Record length in 16-byte beats, minus one (1 to 64 beats).
   * - 63:58
     - reserved
     - Written as 0, ignored.

Each engine's queue holds ``DESC_QUEUE_DEPTH`` descriptors. ``descN_ready`` is high whenever the queue
holds fewer than that, so that with no descriptor leaving, exactly ``DESC_QUEUE_DEPTH`` descriptors are
accepted. ``descN_ready`` is low while the core is in reset, idle or initializing the map.

Rules for the engines:

- An engine sends a descriptor only after it has received the AXI write responses for the whole record,
  from a point of the interconnect where the unit's reads see the written data. AXI orders a read after
  another master's write only once the write response has returned.
- Slices are numbered from 0 in each picture, consecutively and in raster order, and an engine sends
  the descriptors of one slice in raster order. Several engines may carry parts of one slice. Each engine
  sends its descriptors in picture order and, within a picture, in increasing slice order.
- Every macroblock of a picture is sent exactly once. A picture whose descriptors never all arrive stalls
  the reader until software issues a skip command.
- The engines never run eight or more pictures ahead of the picture being read, and a descriptor of a
  picture that the reader has left reaches its queue head before the reader is seven pictures further
  on. Otherwise its picture number aliases a later picture.
- The engines are reset with ``rst_n``, and are also reset while the core shows idle, so that their picture
  numbers restart at 0 with each enable.

Filing
------

The oldest descriptor of each queue is its head. Each cycle, each head is classified against the reader's
picture number R, its position P (the macroblock address that the reader is reading or waiting for) and
its slice number S (the slice of the macroblock that the reader read last, 0 at the start of a picture).
P is the first macroblock of the picture not yet handed to the fetch scheduler.
The difference d is the head's picture number minus R, modulo 16.

The first row of the table below that matches a head gives its outcome.

.. list-table:: Head classification
   :header-rows: 1

   * - Condition
     - Outcome
   * - ``mb_addr`` at or beyond width x height
     - Dropped and counted in ``DROP_RANGE``.
   * - d = 0 during a skip of picture R
     - Dropped and counted in ``DROP_STALE``.
   * - d = 0 and ``mb_addr`` < P
     - Dropped and counted in ``DROP_STALE`` (a repeated descriptor).
   * - d = 0, ``mb_addr`` >= P, ``slice`` < S + 16
     - Requests its bank.
   * - d = 0, ``slice`` >= S + 16
     - Waits.
   * - d = 1, ``mb_addr`` < P, ``slice`` < 16
     - Requests its bank.
   * - d = 1, otherwise
     - Waits.
   * - d = 2 to 7
     - Waits.
   * - d = 8 to 15
     - Dropped and counted in ``DROP_STALE`` (a picture the reader has left).

At most one head is dropped in a cycle, the lowest-numbered engine first. The others keep their heads
until a later cycle. Heads are classified against the reader's state of the previous cycle, and every
head waits in the first cycle of a picture. The only effect that can be seen is that a repeat of the
macroblock the reader took in the previous cycle may be filed rather than dropped, which is an engine
error in any case.

A requesting head wants the bank ``mb_addr[2:0]``. Each cycle, each bank is granted to one requesting head,
the lowest-numbered engine first. A refused head requests again in the next cycle. A granted head leaves
its queue and its entry is written into row ``mb_addr[12:3]`` of its bank, together with the slice table
entry of its slot. A descriptor accepted while its queue is empty, whose head requests at once and meets no other
request for its bank, is written into the map no later than
the fourth rising edge after the one that accepted it, inside the limit of five cycles. When the reader is waiting for that macroblock, a reassembly slot is
free and ``axi_arready`` is high, its first read request is issued no later than 13 cycles after the
acceptance.

The slot of a descriptor is ``{picture[0], slice[3:0]}``. The slice table keeps, for each of the 32 slots,
the slice number modulo 128 and ``filter_across``.

Index map and reader
--------------------

Each map entry holds ``picture[0]``, the slot, ``length`` and ``offset``. An entry is present for picture R
when its picture bit equals R[0]. The reader starts each picture at macroblock 0, polls the entry at P,
and stays at P while the entry is absent. A present entry is handed to the fetch scheduler and the reader
moves to P + 1. After the last macroblock it moves to picture R + 1 at macroblock 0 with S = 0.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two or more heads on one bank
     - The lowest-numbered engine wins. The others retry in the next cycle.
   * - A filing write and a reader poll on one bank
     - The write wins. The reader polls again in the next cycle.
   * - A filing write and a skip sweep write on one bank
     - The filing write wins. The sweep repeats that entry in the next cycle.
   * - Two heads for the same macroblock of one picture
     - An engine error. The entry keeps the one written last, and the reader may use either.
   * - Two heads writing one slice table slot
     - Both carry the same slice, so the order is free.
   * - A head of the next picture and the current picture's entry
     - The head waits until the reader has passed its address.
   * - Fill and drain on the reassembly buffer
     - A drain burst keeps the port until its last read. R beats meanwhile wait in a two-entry
       register and then in the interconnect (``axi_rready`` low).
   * - A skip command and arriving descriptors
     - See the skip command below.
   * - A configuration write and the core's state
     - Refused with ``apb_pslverr`` unless ``ENABLE`` is 0 and ``STATUS.IDLE`` is 1.

Record fetch
------------

The fetch scheduler takes present entries in reader order. Each gets a reassembly slot (eight slots of
64 beats) in allocation order, and is read with ``axi_arid`` equal to its slot number. At most eight
slots are in use, and at most eight read bursts are outstanding. Besides the eight slots, the fetch side
holds up to three entries that wait for a slot. Bursts are issued in allocation order.
A slot is complete when all its beats have arrived, and is free again after its last drain read.

The record starts at byte address ``{RECORD_BASE[31:24], offset, 4'b0000}`` and has ``length + 1`` beats
of 16 bytes. A record that crosses a 4 KB boundary is read as two bursts with the same ID, the first up
to the boundary and the second from it. An address that would leave the 16 MB window wraps to its base.
Every burst has ARSIZE 16 bytes and ARBURST INCR, which are not ports.

.. list-table:: AXI4 read master
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - Address handshake. ``axi_arvalid`` stays high, with the address steady, until accepted.
   * - ``axi_araddr[31:0]``
     - out
     - Burst start address, 16-byte aligned.
   * - ``axi_arid[2:0]``
     - out
     - Reassembly slot.
   * - ``axi_arlen[7:0]``
     - out
     - Beats minus one, at most 63.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - Data handshake.
   * - ``axi_rdata[127:0]``, ``axi_rid[2:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - in
     - Data beat. Beats of different IDs may interleave; beats of one ID arrive in order.

Revision A0 ignores ``axi_rresp`` and delivers the data as it came. Revision A1 records any response other
than OKAY, as given below.

Reconstruction stream
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``recon_valid``, ``recon_ready``
     - out, in
     - Beat handshake. Once ``recon_valid`` is high it stays high, with the beat steady, until accepted.
   * - ``recon_data[127:0]``
     - out
     - Record beat, in record order.
   * - ``recon_sop``, ``recon_eop``
     - out
     - First and last beat of a record. A one-beat record has both.
   * - ``recon_mb_addr[12:0]``
     - out
     - Macroblock address, on every beat.
   * - ``recon_avail[3:0]``
     - out
     - Neighbour availability, on every beat: bit 0 left (A), bit 1 above (B), bit 2 above right (C),
       bit 3 above left (D).
   * - ``recon_filter_across``
     - out
     - The macroblock's slice has deblocking across slice edges enabled, on every beat.

Records leave in raster order, exactly once each, with their beats in order. A neighbour is available
when it lies inside the picture and belongs to the same slice as the macroblock. Slices are compared
modulo 128, which is exact because one row of 120 macroblocks spans at most 121 slices.

With the stream ready and a 12-beat record per macroblock, records start on average at most every 25
cycles in steady state (12 fill and 12 drain on the single buffer port, plus at most one turn). This holds
while the entries are filed ahead of the reader, ``axi_arready`` is high, the beats of a burst arrive back
to back, the read latency is under 150 cycles and the records are stored one after another in the
record window. Single intervals are longer where a later record's burst returns first, or where records
that cross 4 KB, which take two of the eight bursts, meet the burst limit.

Registers
---------

The register port is APB (AMBA 3) on ``pclk``, with byte addresses ``apb_paddr[7:0]`` and 32-bit words.
``apb_pready`` is low while the register block is in reset, and rises one ``pclk`` edge after its
synchronizer releases, so an access that starts then waits. Every
access otherwise takes two cycles (setup and one access cycle). Reserved bits read 0 and ignore writes.
An access to an address that is not listed reads 0 and returns ``apb_pslverr``.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x04
     - ``SKIP``
     - W, reads 0
     - 0
     - [3:0] ``PICTURE``. A write issues a skip command for that picture.
   * - 0x08
     - ``PIC_SIZE``
     - RW, configuration
     - 0x0000_4478
     - [6:0] ``WIDTH`` (1 to 120), [14:8] ``HEIGHT`` (1 to 68), in macroblocks
   * - 0x0C
     - ``RECORD_BASE``
     - RW, configuration
     - 0
     - [31:24] ``BASE``, bits 31:24 of the record window address
   * - 0x10
     - ``STALL_LIMIT``
     - RW, configuration
     - 0x00FF_FFFF
     - [23:0] core cycles that the reader may wait on one entry before ``STALLED`` is set
   * - 0x14
     - ``STATUS``
     - R
     - 0x0000_0001 (``IDLE`` reads 1 while the core is in reset)
     - [0] ``IDLE``, [1] ``STALLED``, [2] ``SKIP_PENDING``, [3] reserved for the A1 ``AXI_ERROR``,
       [7:4] ``READER_PICTURE``
   * - 0x18
     - ``DROP_RANGE``
     - R
     - 0
     - [15:0] descriptors dropped for an address outside the picture, modulo 65,536
   * - 0x1C
     - ``DROP_STALE``
     - R
     - 0
     - [15:0] descriptors dropped as repeated, abandoned or behind the reader, modulo 65,536

A write to a read-only register is refused with ``apb_pslverr`` and changes nothing. A read of ``SKIP``
returns 0 without an error. An address that is not a multiple of four counts as unlisted.

Writes to a configuration register are refused with ``apb_pslverr``, and change nothing, unless
``ENABLE`` is 0 and ``STATUS.IDLE`` is 1. A ``PIC_SIZE`` write with a width or height outside its range is
refused the same way, and the reserved bits of ``PIC_SIZE`` take no part in that check. A ``SKIP`` write
while ``SKIP_PENDING`` is 1 is refused and dropped. ``SKIP_PENDING`` is set by an accepted ``SKIP`` write
and clears when the four-phase handshake with the core has completed, about 170 to 220 ns later. A
``SKIP`` write that completes while the core is in reset returns OKAY and has no effect.

The status bits cross into ``pclk`` through two-flop synchronizers, so a read can lag the core by up to
three ``pclk`` cycles. The picture number and the counts cross in Gray code and pass one more register,
so they can lag by up to four. The counts change by at most one
in a core cycle. They and ``READER_PICTURE`` are cleared by the core reset, and read 0 while the core is
in reset. When the core restarts at picture 0 after an enable, ``READER_PICTURE`` steps up from the old
number through 15 to 0, one a core cycle, while the map is initialized, so that every value read is one
that the core-side Gray word held.

Operation
---------

The core is idle after reset. It leaves idle when it sees ``ENABLE`` set, captures ``PIC_SIZE``,
``RECORD_BASE`` and ``STALL_LIMIT``, and initializes the map in 1,024 cycles, writing every entry as absent
for picture 0. If it sees ``ENABLE`` clear during the initialization, it returns to idle, the captured
values are discarded, and ``READER_PICTURE`` keeps the value that its stepping had reached. After the
initialization, ``descN_ready`` rises and the reader starts at picture 0, macroblock 0.

The reader stops at macroblock 0 of any picture, picture 0 after the initialization included, if it sees
``ENABLE`` clear before it has taken that macroblock, including while it waits for it. From then on
nothing is filed or dropped, although ``descN_ready`` may stay high. Once every fetched record has left
on the stream, the core empties the four queues, discarding their descriptors uncounted, and shows idle
with ``READER_PICTURE`` at the picture it stopped in. It never goes idle in mid-picture except by a core
reset.

``STALLED`` is set once the reader has waited more than ``STALL_LIMIT`` cycles since it handed off the
previous entry, or since the initialization or a skip sweep ended, not counting cycles in which the fetch
side has no room for another entry. It clears when the reader moves on, a skip sweep starts or the reader
stops.

Skip command
------------

A skip command names a picture. The core accepts it only while the reader is walking picture R, not
sweeping and not waiting at the end of its last picture, and R equals the named picture. Otherwise the
command has no effect. A skip that software decided on for a
stalled picture that has since completed therefore does nothing.

From the cycle after the core accepts the command, heads of picture R are dropped and counted in
``DROP_STALE``. The reader writes every entry from P to the end of the picture as absent for picture
R + 1, one entry a cycle, and then moves to picture R + 1 at macroblock 0 with S = 0. Heads of picture
R + 1 file as the sweep passes their addresses. Records of picture R that were handed to the fetch side before the command still leave on the stream.
Macroblocks from P on produce no record, including one whose entry the reader found present in the
cycle of the command. ``SKIP_PENDING`` is set by the
``SKIP`` write and clears once the command has been taken by the core, whether or not it had an effect.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles (40 ns)
     - The core abandons the current picture. Queues, map state, fetch slots, the buffer and the
       stream are cleared, the counts and ``READER_PICTURE`` read 0, and a skip command in flight is
       dropped with ``SKIP_PENDING`` cleared. The registers keep
       their values. A register read that the reset cuts returns the value before the reset or the
       reset value. If ``ENABLE`` is still set, the core initializes the map again after the reset and
       starts at picture 0.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles (80 ns)
     - ``CTRL`` and the configuration registers return to their reset values, so ``ENABLE`` is
       cleared. ``STATUS`` and the counts report core state and keep their values. A running core
       finishes its picture and goes idle as above, and a core that is initializing returns to idle.
       A skip command in flight completes its handshake with the core, which takes it as usual; so does
       an accepted ``SKIP`` write that completed before the reset, however soon after it the reset
       falls. A ``SKIP`` write that the reset cuts is either taken with its picture or not taken at
       all, and a refused one leaves a pending skip and its picture as they were.
   * - both
     - the longer of the two
     - Both of the above. The core is idle after the resets.

Each reset acts on its assertion without a clock edge. Its release reaches the logic through the
synchronizer, so a core whose ``clk`` is stopped stays in reset until ``clk`` runs again, and ``STATUS``
reads the core's reset state meanwhile.

While ``rst_n`` is low, and until its synchronizer releases, ``descN_ready``, ``axi_arvalid``,
``axi_rready`` and ``recon_valid`` are low. While ``presetn`` is low, and until its synchronizer
releases, ``apb_pready`` is low. The AXI interconnect and the entropy engines are reset with ``rst_n``,
since AXI allows no reset of one side of an interface alone. Reconstruction sees no partial record
completed after a core reset: a record cut by the reset simply ends without ``recon_eop``.

A transfer offered in the first cycle after a reset ends is accepted once its port's ready rises, with
no loss and no duplicate.

Revision A1
-----------

Revision A1 changes two things, both in metal only.

- Grant priority. A head that was refused in the previous cycle outranks heads that were not. Among the
  refused heads of one bank, engines rank in the order c, c + 1, c + 2, c + 3 (modulo 4), where c is
  the value of a free-running modulo-4 counter. Heads that were not refused keep the engine-0-first
  order among themselves. Every bank still has exactly one winner, and a head that
  keeps requesting is granted within four cycles of its first refusal.
- AXI error bit. ``STATUS[3]`` (``AXI_ERROR``) is set by any R beat whose response is not OKAY and stays set
  until the core reset. It crosses into ``pclk`` through a two-flop synchronizer.
