Protocol models
===============

Two protocols of the reorder unit decide whether a record reaches reconstruction once, whole and in order:
the filing of descriptors into the index map against the raster reader, and the AXI read and slot protocol
of the fetch scheduler. We check both as small Murphi models with Rumur before their RTL is written. Each
model advances one core cycle per step, so the places where the pipeline reads protocol state and writes it
later (the reader's poll against filing writes, the skip sweep against filing) are modelled with their real
latency. A model contains only the stalls and bypasses that the interface specification states. Anything
else that a cycle brings is an input chosen freely at each step, and a message or state that the protocol
does not expect is an error.

``make model`` runs both models in five configurations (``murphi/run.sh``). It builds each verifier under
``build/murphi/``, gives every run five minutes, and fails when a run finds an error, cannot be built or runs
out of time. It is not part of CI.

Map filing and reader model
---------------------------

The model (``murphi/map_protocol.m``) contains the descriptor queues with their registered ready, the head
classification of the interface specification (section Filing), one drop a cycle, the engine-0-first bank
arbiters, the issue and bank registers, the single-port banks on which a filing write wins over the reader's
poll and over the sweep, the slice table, the raster reader with its poll pipeline and its hand-off to the
fetch scheduler, the map initialization, and the skip command with its sweep. Revision A1's grant priority
is a constant of the model.

The engines take slices in bitstream order, one slice each at a time, and offer a descriptor in any cycle.
A slice can be lost. Software writes ``SKIP`` while the reader is stalled and names the reader's picture or,
having read ``STATUS`` late, the one before it. The fetch scheduler takes an entry in any cycle or refuses it.

The model checks these properties:

- The reader hands off only an entry filed for its own picture and macroblock, in raster order, once, and
  the slice table slot of that entry still holds the entry's slice.
- No write (filing, sweep or initialization) replaces an entry that the reader has yet to read as present.
- Every map entry in the picture is rewritten once per picture, and entries of the next picture lie only
  behind the reader.
- Each bank grants at most one head a cycle, and at most one issue register addresses a bank. With A1, a
  refused head is granted within four cycles of its first refusal.
- Only heads of an abandoned picture are dropped, every such head is dropped, and none is granted.
- A skip takes effect only for the picture that software named.
- Without lost slices and skips, the reader can always hand off another entry (Rumur's liveness property,
  which holds when such a state is reachable from every state).

.. list-table:: Map model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Engines
     - 4
     - 2 (3 in the A1 run)
   * - Banks x rows
     - 8 x 1,024
     - 2 x 2 (1 x 3 in the A1 run)
   * - Macroblocks in a picture
     - up to 8,160
     - 3 (4 in the liveness run)
   * - Queue depth
     - 12
     - 1
   * - Picture number modulo
     - 16
     - 4
   * - Engines ahead of the reader
     - fewer than 8
     - fewer than 3 (2 in the A1 run)
   * - Slice table slots for each picture parity
     - 16
     - 2

Two engines on two banks are the least at which heads meet on a bank and a filing write meets a poll or the
sweep on a bank. Three macroblocks allow three slices, so the third slice reuses the slot of the first. A
next-picture head beyond the slot window can stand behind the reader only in a picture of four macroblocks,
so the liveness run has four. The A1 run puts three engines on one bank, the least at which two refused
heads meet, which is the case that the A1 priority decides. Picture numbers modulo 4 with engines fewer than
3 pictures ahead keep every class of the head classification: the reader's picture, the next one, a later
one that waits, and one the reader has left.

Three reductions keep the state count down without changing what the unit can do. Every picture number is
stored as its difference from the reader's picture, since the unit compares only such differences and picture
bits. An entry that the reader has taken keeps only its picture bit, and a slice table slot whose slice has
been read is undefined until it is written again, because the unit never reads either of them again. Idle
fields (empty queue places and pipeline registers, an idle engine's slice) are undefined.

The model leaves out the following:

- addresses outside the picture and ``DROP_RANGE``, the drop counters, and duplicate descriptors
- the registers, ``STALL_LIMIT`` (the reader counts as stalled after one absent poll), enable and disable,
  the idle state, both resets and the initialization after a reset
- the fields of a descriptor other than picture, address and slice (offset, length and ``filter_across``
  follow the entry and need no check of their own), and the availability computation
- the fetch side beyond the entry hand-off, which is a free input
- more than one lost slice among the pictures ahead of the reader
- descriptors more than one picture behind the reader: an engine that still holds one when the reader would
  leave it further behind is outside the model, and such states are discarded
- liveness with skips and lost slices, where software can always move the reader on, and liveness in the A1
  run, which the four-cycle grant bound covers for the arbiter

AXI read and slot model
-----------------------

The model (``murphi/axi_slots.m``) contains the slot table with allocation in order, the AR channel with
``axi_arid`` equal to the slot, the split of a record at a 4 KB boundary into two bursts with one ID, the
limit on outstanding bursts, an interconnect that returns the bursts of one ID in order and interleaves the
beats of different IDs freely, the R channel with its registered ``axi_rready``, the two-entry skid, the
buffer port shared by fill and drain, the beat counter of each slot, completion and the in-order drain. Each
step chooses whether the reader offers a record, its length and where it crosses 4 KB, ``axi_arready``,
which ID's next beat the interconnect presents and whether the output stage refuses a drain read.

The model checks these properties:

- Every record is drained once, in allocation order, with its beats in order and complete.
- A fill writes only the next beat of its own record, into a row whose previous contents were drained, and
  the slots in use hold consecutive records.
- An R beat for an ID without an outstanding burst is an error, and so is a beat that finds the skid full.
- No more bursts are outstanding than the limit.
- Some record can always drain again (liveness).

.. list-table:: AXI model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Slots
     - 8
     - 2 (3 in the second run)
   * - Outstanding bursts
     - 8
     - 2 (3)
   * - Beats in a record
     - 1 to 64
     - 1 to 3 (1 to 2)
   * - R skid
     - 2
     - 2

With two slots and a limit of two bursts, a split record and the next record already exceed the limit, as
any split does with eight slots and eight bursts, and beats of two IDs interleave. Three beats allow a
two-beat first burst. The second run adds a third ID.

The model leaves out the following:

- addresses, the wrap at the end of the 16 MB window and the burst lengths on ``axi_arlen``
- ``axi_rresp`` and the A1 error bit
- the output stage with its three-beat skid and the buffer's read latency, which the free refusal of a drain
  read stands for, so the output skid sizing of design review finding DR-4 is not checked here
- resets, and the throughput of one record every 25 cycles

Runs
----

Each run uses Rumur v2025.02.02 (Debian package 2025.02.02-1), the verifier compiled with
``cc -std=c11 -O2 -mcx16`` and run on four threads, which ``MODEL_THREADS`` can change.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - ``map_protocol``
     - A0, skips and lost slices
     - 7,128,517
     - 66,770,952
     - 129 s
     - no error
   * - ``map_protocol_liveness``
     - A0, four macroblocks, liveness
     - 837,835
     - 7,356,677
     - 65 s
     - no error
   * - ``map_protocol_a1``
     - A1, three engines on one bank
     - 1,166,782
     - 19,422,239
     - 44 s
     - no error
   * - ``axi_slots``
     - two slots, liveness
     - 19,536
     - 1,641,024
     - 3 s
     - no error
   * - ``axi_slots_three``
     - three slots, liveness
     - 68,646
     - 4,393,344
     - 9 s
     - no error

The whole of ``make model`` takes about 4.5 minutes. Three slots with three-beat records take 1.2 million
states and 298 s, too close to the limit for a standing run.

Decisions the specification does not state
------------------------------------------

The model writer had to decide the following. Where one of them becomes a rule of the RTL, it belongs in the
interface specification.

Map filing and reader:

- The reader keeps one poll in flight. It addresses the bank in cycle t, the bank reads at the end of t, the
  read register beside the bank holds the data at the end of t + 1, and the reader decides at the end of
  t + 2. After an absent entry it polls again in t + 3. A poll refused by a filing write is repeated in the
  next cycle.
- The reader counts S. The entry holds only the slot, so S starts at 0 with each picture and goes up by one
  when the slot of an entry taken differs from the slot of S. This relies on slices being numbered
  consecutively.
- The slice table is written at the grant, two cycles before the map entry, and read when the fetch
  scheduler takes the entry.
- During a sweep, P is the sweep position. The sweep moves on only after its write has had the bank port,
  so a next-picture head can file only where the sweep has already written.
- A skip taken in cycle t drops heads of the picture from cycle t on, and the sweep writes its first entry in
  cycle t + 1. A poll in flight and an entry read but not yet taken by the fetch scheduler belong to P and
  produce no record. A skip command that arrives during a sweep or during the initialization is taken without
  effect.
- ``descN_ready`` is registered from the queue count at the start of the cycle and is low for the whole
  initialization, so no filing write meets an initialization write.
- A head of an abandoned picture that loses the one drop of a cycle to a lower engine stays at the head until
  it wins.
- The A1 rotation counter runs modulo 4 whatever the number of engines, and a head counts as refused when it
  requested its bank in the previous cycle and was not granted.

AXI read and slot:

- Bursts go onto AR strictly in allocation order, and the second burst of a split record directly follows
  the first.
- A burst is outstanding from its AR handshake to the handshake of its RLAST beat, and ``axi_arvalid`` rises
  only while fewer bursts than the limit are outstanding.
- A slot is complete when its beat counter reaches the record length, not at an RLAST, and its drain can
  start in the next cycle.
- A drain burst starts as soon as the oldest slot is complete and no drain burst holds the port, ahead of an
  R beat waiting in the skid.
- ``axi_rready`` in the next cycle is high when the skid holds at most one beat at the end of this cycle.
- A slot is freed by the last read of its drain burst, and a drain read refused by the output stage keeps
  the port.

Findings
--------

With the rules of the interface specification as written, all five runs pass. The models raised these
points, each of which belongs in the specification:

- S is not stored in the map. The reader must count it as above, or compare slice numbers modulo 128 with
  the slice table, and the engine rules should say that slices are numbered consecutively.
- The head classification is exact only while no descriptor is more than eight pictures behind the reader. A
  descriptor of a picture that the reader left nine pictures before classifies as seven ahead and later files
  as a new picture's. The engine rules should bound late descriptors as they bound early ones.
- P at a skip should be defined as the first macroblock that has not been handed to the fetch scheduler, so
  that an entry already read but not taken produces no record.
- A second skip command for the picture being swept should be stated to have no effect.
- Dropping the heads of the skipped picture during the sweep protects no entry. With the drop removed, the
  model still finds no overwritten entry and no wrong record within its window, and only the count in
  ``DROP_STALE`` changes. We keep the rule because the count is specified.
- For the fetch side, the ready rule of the skid, completion by beat count, the freeing of a slot at its last
  drain read and the priority of a drain burst over a fill should be stated as above.

Each fix of the plan was also removed in a copy of a model, to see that the model fails without it. Every
copy failed, and each counterexample becomes a testbench case.

.. list-table:: Counterexamples with a fix removed
   :header-rows: 1

   * - Fix removed
     - Failure found
     - Testbench case
   * - Next-picture head waits until the reader has passed its address
     - next-picture write ahead of the reader, and the reader's entry overwritten by it
     - next-picture descriptor for the reader's address offered while the reader waits there
   * - Four-bit picture number (DR-1)
     - a head of picture P + 2 dropped as a repeat of P, and an entry of P overwritten by P + 2
     - picture P + 2 descriptors offered while P is still being read
   * - Refused heads outrank the others with one winner (DR-3)
     - two grants for one bank
     - three engines on one bank in one cycle under A1
   * - No head requests during the initialization (DR-5)
     - a filed entry erased by the initialization
     - descriptor offered from the first initialization cycle
   * - Skip command (DR-7)
     - the reader stalls for good after a lost slice (liveness)
     - lost slice, skip, next picture delivered whole
   * - Skip only for the reader's picture
     - skip of a picture that software did not name
     - skip arriving after its picture completed
   * - Sweep before the next picture
     - an initialization entry read as present for the next picture
     - skip of the first picture with the next picture withheld
   * - Next-picture heads file behind the sweep
     - next-picture write ahead of the sweep, and its entry erased by the sweep
     - next-picture head at or beyond P during a skip
   * - Heads of the skipped picture dropped
     - head of an abandoned picture kept, with no entry damaged
     - skip with a head of the picture queued
   * - Heads of a left picture dropped
     - head of an abandoned picture kept, which in the design files as a new picture eight pictures later
     - late descriptor after a skip
   * - Slice window S + 16 for the reader's picture
     - slice table slot holds another slice
     - slice 16 offered while the reader is in slice 0
   * - Slice window 16 for the next picture
     - slice table slot holds another slice
     - next picture's slice 16 offered before the reader reaches it
   * - Two-entry R skid
     - R beat accepted into a full skid
     - back-to-back R beats during a drain burst
   * - Registered ready that falls before the skid is full
     - R beat accepted into a full skid
     - as above
   * - Completion by beat count
     - R beat for an ID with no slot being fetched
     - split record with its second burst delayed
   * - Slot freed by the last drain read
     - slots in use no longer consecutive
     - all slots in use with the stream stalling
   * - In-order drain
     - record drained out of allocation order
     - later record completing first

The counterexamples are 6 to 25 steps long. Where the first failure is one of the model's expectations (a
write ahead of the reader, a dropped or kept head), we also ran the copy without those expectations to find
the damage that follows, which the table gives second.

A slice window of one slot for each parity deadlocks in the liveness run, which confirms that the window
must cover the slice after S. An interconnect that returned the second burst of a split record first would
break the beat order. AXI forbids it, and the testbench's slave must not do it either.
