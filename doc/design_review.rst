Design review
=============

The design under review is the macroblock reorder unit as the Design plan describes it. Four descriptor
queues in flops feed a four-by-eight write crossbar into an index map of eight 1024 x 32 banks. A raster
reader walks the map, a fetch scheduler reads the records over AXI4 with eight reads outstanding into a
reassembly buffer of two 512 x 64 macros, and an availability unit tags each macroblock before a
registered output stream. It is one flat block in IHP SG13G2 at 100 MHz at the slow corner.

Before any design work the plan was reviewed against the requirements by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Findings DR-1 to DR-11 came from that review. A second reading of the plan and
the requirements, with nothing run, gave the cases DR-12 to DR-17, each then tested on the design. The
dry run of the A1 changes on the A0 netlist gave DR-18, and the A1 routes on the routed A0 gave DR-19.

A finding is high when its case gives wrong output, a hang or a missed target, and medium when it loses
performance or breaks a limit with a local fix. Every fix is now in the Design plan or the Interface
specification. A row stays open until the test or run that covers it exists and passes.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - With one slice per picture, engines 0 and 2 file pictures 0 and 2 while the heads of picture 1
       wait. Both carry the same picture bit, so the reader can take a picture 2 record for a picture 0
       macroblock, or hang once picture 1 overwrites the entries of picture 2.
     - high
     - A 4-bit picture number in the descriptor. A head files only for the reader's picture, or for the
       next one behind the reader's position. The map keeps one bit, and the engines stay fewer than
       eight pictures ahead.
     - ``make model`` (``map_protocol``, which fails with a one-bit picture number), ``mbr_tb +test=random``
       with several pictures in flight, and ``mbr_tb +test=cases`` (``test_picture_ahead``), which replays
       the model's two P, P + 2 traces with a one-bit picture number cycle by cycle: the overwrite of an
       unread entry and the drop of the P + 2 head as a repeat.
     - passes
   * - DR-2
     - Four slices of 2,040 macroblocks, one for each engine, end together. If every next-picture head
       waited for the whole current picture, it would wait for 6,120 reads (at least 153,000 cycles),
       and the queues would fill and stop every engine.
     - medium
     - A next-picture head files once the reader has passed its address. The slice table keeps 16 slots
       for each picture parity, so slices 0 to 15 of the next picture take no slot that the current one
       still uses.
     - ``mbr_tb +test=workload``, four slices, one for each engine, next-picture heads filing behind the reader
     - passes
   * - DR-3
     - Engines 0, 1 and 2 want bank 3 and engine 0 wins. Under the first A1 rule, "a refused engine
       wins", engines 1 and 2 are both granted bank 3 in the next cycle, and one descriptor is lost after
       its queue has popped.
     - medium
     - Refused heads outrank heads that were not refused, and each bank still has exactly one winner.
     - ``mbr_tb +test=contention`` (four heads on one bank every cycle, no descriptor lost or repeated) in
       A0 and A1; in A1 also ``+then=grant``, which fails when bank 0 is granted to two heads in one
       cycle; ``make model`` (``map_protocol_a1``) for the A1 rule
     - passes in A0 and A1 (bench runs of both sign-off runs of release_1_0)
   * - DR-4
     - A drain read lands two cycles after it is issued, and the drain sees ``recon_ready`` low one
       cycle late. Three reads are in flight when the sink stalls, and a two-beat skid loses one beat.
     - medium
     - A three-beat output skid.
     - ``mbr_tb +test=random`` drops ``recon_ready`` inside records; ``mbr_tb +test=workload`` measures 24 cycles with the stream ready
     - passes
   * - DR-5
     - After enable the initialization writes row r of every bank in cycle r. A descriptor for
       macroblock 4,000 filed in cycle 5 is erased in cycle 500, and the reader stalls for good.
     - high
     - No head requests while the core is idle or initializing, and ``descN_ready`` stays low until the
       initialization ends.
     - ``mbr_tb +test=modes`` and ``mbr_tb +test=resets``, descriptors offered during the initialization and in the first cycle after each reset
     - passes
   * - DR-6
     - A register reset clears ``ENABLE`` at macroblock 3,000, and the core runs on to the picture
       boundary, 129,000 cycles away. Software meanwhile rewrites the size and base and sets ``ENABLE``
       again, and the core takes a new width in mid-picture.
     - high
     - An idle status. The core leaves idle only while ``ENABLE`` is set and enters it only at a picture
       boundary. Configuration writes are refused unless the core is idle and disabled.
     - ``mbr_tb +test=drops`` (configuration refused while the core runs) and ``mbr_tb +test=modes`` (``ENABLE`` cleared and set again in mid-picture)
     - passes
   * - DR-7
     - Picture P loses a slice, and the reader stalls with heads of P + 1 waiting. A core reset alone
       drops up to 12 descriptors of P + 1 in each queue, macroblock 0 among them, while the engines
       carry on, so the unit stalls again. A disable never reaches the picture boundary.
     - high
     - A skip command. The reader writes every entry from its position to the end of the picture as
       absent for the next picture, moves on, and drops the heads of the skipped picture. ``rst_n``
       resets the engines too, as the Integration notes say.
     - ``mbr_tb +test=skip``, a lost slice, ``STALLED``, a skip and the next pictures
     - passes
   * - DR-8
     - Two heads outside the picture are dropped in one cycle, so a count goes from 5 to 7, two Gray
       bits change, and the register side can read 4 after 5. A core reset alone takes a count from 5 to
       0 in one edge.
     - medium
     - At most one drop in a cycle. The register side clears its copy when it sees the core reset
       through a synchronizer.
     - ``mbr_tb +test=contention`` and ``mbr_tb +test=drops`` read the counts during drops and across a core reset; ``mbr_tb +test=resets`` resets at each cycle of a count crossing
     - passes
   * - DR-9
     - The four banks of a row took 1,667 um of a 1,920 um core, which left a west column of 253 um.
       The queues, heads, issue registers and availability unit planned there came to about 4,850 flops
       (308,000 um2) before multiplexers, the whole column at 100%.
     - high
     - The queues move to the south band, and the fetch scheduler and the availability unit to the north
       band. The floorplan script keeps a table of each region's area and cell area.
     - Region table of the floorplan stage (``floorplan_regions.tsv``) and ``checks/check_floorplan.py``
       on the placed and final databases
     - closed. The queues take the south band from the west edge over most of its length, not its west
       half (Design plan, section Regions). The floorplan check found no miss on the released A0 (run
       release_1_0)
   * - DR-10
     - 54% over the core less the macros was 60 to 71% where cells can go, since the halos and the
       channel's routing share counted as placeable. With 10 um halos the bands came to 65%, and to 69
       to 85% after the clock tree and repair.
     - high
     - Utilization is taken over the core less each macro grown by a fixed 10 um halo, which gives a core
       of about 2.8 mm2 (1.98 x 1.42 mm) from the cell area estimate.
     - ``checks/check_floorplan.py`` in CI, 54.01% at floorplan by this definition
     - passes
   * - DR-11
     - One sg13g2_slgcp_1 driving the 64 flops of an entry sees about 0.28 pF, 1.4 ns of delay and
       1.75 ns of slew at the slow corner, and a fanout of 64 against a limit of 8.
     - medium
     - Eight gates on one enable for each entry (384 at depth 12), counted in the area and cells.
     - Eight gates for each entry in the RTL (480 at depth 16). Each gate drives one ``sg13g2_buf_4``,
       which drives the gate's flops, because a gate driving its eight flops directly left 332 ps of
       clock pin slew at the typical corner against 150 ps (run signoff_a0). Sign-off's clocks and
       electrical checks judge the slew and fanout
     - passes in A0 and A1 (run release_1_0)
   * - DR-12
     - Software disables the core while descriptors of the following picture sit in the queues. After
       the next enable they are classified against picture 0 of the new run, where they do not belong,
       and the reader waits for entries that never come.
     - high
     - On entry to idle the core empties the queues without counting, and ``descN_ready`` stays low
       until the initialization ends. The engines are reset while the core shows idle.
     - ``mbr_tb +test=modes``, ``ENABLE`` cleared with descriptors queued, then a new enable
     - passes
   * - DR-13
     - The A1 rule as first planned, refused heads first and engine 0 first among them, still starves
       engines 2 and 3. With all four engines on one bank, engines 0 and 1 are refused in turn, and the
       grants go 0, 1, 0, 1.
     - medium
     - Among refused heads the first is the engine named by a free-running modulo-4 counter, so a head
       that keeps requesting is granted within four cycles of its first refusal.
     - ``make model`` (``map_protocol_a1``), the four-cycle bound with three engines on one bank; the A1
       bench run ``+test=contention +then=grant``, whose ``FIGURE grant_wait_max`` is held to 4 by a
       sign-off goal
     - passes. The A1 bench measures a worst wait of 4 cycles (run release_1_0)
   * - DR-14
     - During a skip, a late head of the skipped picture files behind the sweep at an address where the
       next picture's entry is already written, and turns that entry absent. The reader then stalls
       there in the next picture.
     - high
     - Heads of the skipped picture are dropped and counted from the cycle in which the core accepts the
       skip.
     - ``mbr_tb +test=skip``, late descriptors of the skipped picture during a long sweep
     - passes
   * - DR-15
     - Software decides on a skip while picture R stalls, but the missing descriptor arrives and the
       reader moves on before the command reaches the core. The skip then abandons picture R + 1, which
       was good.
     - medium
     - The skip command carries a picture number and is ignored unless it names the reader's picture.
     - ``mbr_tb +test=skip``, a skip after the stalled picture completed, and a skip naming another picture
     - passes
   * - DR-16
     - A register reset just after ``ENABLE`` is set clears ``ENABLE`` and the configuration while the
       core is capturing them, so the core can run with a mix of old and reset values.
     - high
     - The core returns to idle and discards what it captured if it sees ``ENABLE`` clear during the
       initialization. Configuration writes are refused unless ``ENABLE`` is 0 and the core shows idle.
     - ``mbr_tb +test=resets``, a register reset at each register cycle of the enable crossing
     - passes
   * - DR-17
     - Nothing required a record to be readable in DRAM before its descriptor reached the unit. A record
       whose write still sat in the interconnect could be read stale.
     - high
     - An engine rule in the Interface specification, section Descriptor ports. An engine sends a
       descriptor only after the write responses for the whole record have returned from a point where
       the unit's reads see the data.
     - None in the unit, which cannot observe the engines' writes. The Integration notes state the rule,
       and the testbench's engine models keep it.
     - rule
   * - DR-18
     - A dry run of both A1 changes on the A0 netlist (``eco/a1_count.sh``) needs, beside the arbiter,
       107 gates and 6 flops once mapped onto the spare cells' functions (36 NAND2, 25 NOR2, 9 AOI21,
       2 OAI21, 19 XOR2 and 16 inverters). The three groups planned there held 6 flops and 24 gates, so
       A1 could not be made in metal only.
     - high
     - RTL change after the freeze. Nine ``spare_logic_group`` instances beside the arbiter, each one
       flop, six NAND2, five NOR2, two AOI21, one OAI21, four XOR2 and three inverters, which is at least
       1.5 times the need for every function. The core spares fall from 60 to 54 groups, so that spares
       stay at 2% of the cell area. The AXI and register-block groups already hold 1.5 times their need.
     - ``checks/spares.py`` (inventory by group), and the A1 ECO scripts, which take every A1 cell from
       these groups
     - closed. The A1 ECO takes 123 spare cells, 5 repeaters and 4 delay buffers from the spare groups
       (run a1_lead), and A1 is signed off (run release_1_0)
   * - DR-19
     - The nine groups of DR-18 stand in the west column beside the channel's west mouth, where the A0
       route is densest. The A1 edits touch 333 nets there, and no route of them closes on the routed A0:
       with every other net held, with the nets that the markers name released, and with a cleanup in
       the whole database, each stops at tens to hundreds of markers in x 165 to 275 um, y 430 to 570 um,
       where a global route over the A0 wires lacks one or two tracks a gcell in 44 gcells.
     - high
     - A0 change: a global routing reserve over the groups' window (``ROUTE_RESERVE``), so that the A0
       route leaves tracks for the A1 ECO. At global route it costs A0 no overflow and 10 more long
       detours (experiment exp_reserve). A0 with it is signed off (run route_lead). On the reserve A0
       of run route_hold the A1 scratch routes left 60 markers, 2 of them in the window and most at bank
       0's south-west and north-west corners, and the cleanup did not converge (run a1_hold). The cause
       of every failed A1 route lay in the ECO flow, not only in the layout: its incremental global route
       loaded none of the A0 guides and saw an empty block. With the routed A0's guides read back, the
       edits' global route still finds 190 gcell-layers short beside the groups and detours some nets,
       which take their pins' bounding box as guides as well; the whole-block detailed route is then clean
       in six to nine passes (runs a1_lead_gate, a1_lead_open). The groups stay where DR-18 put them,
       beside the logic that they replace.
     - ``runs/a1_eco.rst`` (runs a1_held_next, a1_release_next, a1_cleanup_next, exp_reserve,
       exp_a1_grt, exp_a1_detour, a1_lead_open, a1_lead), ``runs/route_reserve.rst`` (runs route_lead,
       a1_hold)
     - closed. A1 is signed off on the reserve A0 (runs a1_lead and release_1_0)

B0 stepping
-----------

B0 builds A1's function in every layer and recovers power with clock gates on payload registers and an
isolated queue input (Design plan, section B0 stepping). The B0 plan's review record, written before the
RTL, has five findings, B0-1 to B0-5, and each fix is in the plan. B0-6 was found by a run. The status is
that of the runs named in it; B0 is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - B0-1
     - Issue registers gated on a grant keep their bank one-hot. After engine 2's last descriptor (bank 4)
       is granted, its issue register holds bit 4 for good, so bank 4 sees a filing every cycle, the
       reader's poll of another bank 4 entry always loses and the reader stalls. A later grant to bank 4
       from another engine ORs two rows. Slot registers gated on a beat miss allocation and release in the
       same way.
     - high
     - Only payload fields are gated. One-hot selects, valid bits, slot allocation and release and
       counters load every cycle as in A1. A gated register's enable is true on every cycle where A1's
       next value differs from the held one and is used.
     - The locked bench on B0's RTL, and the lockstep simulation of A1 and B0 (``make b0-lockstep``)
     - closed: the locked bench passes on B0's RTL (12 of 12 runs, runs b0r_function and b0s_function), on
       b0r's synthesized and final netlists (sign-off's gatesim, 24 of 24 items, run b0r_signoff), and the
       lockstep simulation passes (12 of 12 runs; runs ci3 and, on the current RTL, ci4). The current RTL's netlists are not yet simulated
   * - B0-2
     - Bank registers gated on a filing or a poll drop the map initialization and the skip sweep, so after
       a core reset in mid-picture old entries read as present and the reader fetches the previous
       picture's records. A held ``A_MEN`` or ``A_WEN`` repeats the last access every cycle, about 40 mW
       over eight banks against 2.27 mW in A1.
     - high
     - Registers that drive ``A_MEN``, ``A_WEN`` or ``A_REN`` load every cycle. The initialization and the
       skip sweep are loads like a filing.
     - Bench runs ``resets``, ``skip`` and ``modes``, the lockstep simulation, and the power estimate of
       each B0 database
     - closed for b0r: bench runs ``resets``, ``skip`` and ``modes`` pass, the lockstep simulation passes, and
       sign-off's power check on b0r's final database gives 34.153 mW with the macros at 14.714 mW (run
       b0r_signoff), against 14.722 mW on A0's route stage database (run a0_route_power). The current RTL keeps these registers in A1's form and has not reached
       sign-off
   * - B0-3
     - The first power budget counted the whole 4.3 uW of a flop clocked every cycle as recoverable and
       left out the new gates. A gated flop saves only its clock-pin share, about 2.1 uW at 100 MHz, and
       each gate and the buffer behind it cost power of their own.
     - medium
     - Goal set at 10% below A1 (40.6 mW) rather than 15%, and the budget derived again from A1's power by
       instance before the RTL was changed.
     - ``runs/b0_power.rst``
     - closed: ``runs/b0_power.rst`` derives the budget from A0's power by instance (an estimate on the clock tree database; sign-off's breakdown of the released databases is still listed open in ``signoff/pending``)
   * - B0-4
     - A registered input stage on the queues would delay filing by one cycle. With the reader polling an
       entry that an empty queue is about to file, A1 writes it three edges after the accept and the poll
       succeeds a cycle later, while with an input register every later port event of the picture moves by
       one cycle. Nothing compared B0 with A1.
     - medium
     - Operand isolation of the existing input register, not a new stage. B0 must show A1's handshakes on
       every cycle, A1's data where valid is high and A1's register reads, checked by a lockstep
       simulation of the two RTLs on the bench's runs, which is seen to fail on a broken gate.
     - Lockstep simulation (``make b0-lockstep``, ``make b0-lockstep-break``)
     - closed: the queue input register loads only on an accept (a load enable, no new stage); the lockstep simulation passes, and catches a gate held shut in 12 of 12 runs
   * - B0-5
     - ``make signoff`` built and judged A0 and A1 only, so a clean run could pass and never build B0.
     - medium
     - ``make signoff`` builds and judges A0, A1 and B0, B0 beside A0, with ``signoff-b0`` as its B0 part.
     - The release 2.0 run
     - open: ``make signoff`` has ``signoff-b0`` (commit c267f0f), but no release 2.0 run from an empty
       ``build/`` has been made
   * - B0-6
     - Found on run b0r's routed database, not by the review: the index map's 80 new gates sit along the
       channel, and after routing their branches arrived up to 0.35 ns later than on the clock tree
       database while the rest of the tree moved 0.14 to 0.19 ns. Skew over all ``clk`` sinks was 0.749 ns
       after the route stage and 0.782 ns on the final database against 0.6 ns, and the macros' lead fell
       to 0.186 ns.
     - high
     - The bank port and bank read registers keep A1's form; the other gates stay. The saving falls from
       about 11 mW to about 8 mW by the clock tree estimate.
     - ``checks/clock_tree.py`` on each B0 database (runs b0r_signoff, b0s)
     - open: the current RTL's clock tree database has skew 0.493 ns (run b0s); its routed skew is not
       measured yet

The reviewer also found sound: the 25-cycle throughput and the five-cycle filing bound under operand
isolation, bank read registers gated on a read (the macro holds ``A_DOUT``), enable timing at 10 ns, the
area of the new gates (about one point of utilization), the tree depth, hold on the macro inputs, scan
with ``scan_en`` on every test enable, the asynchronous reset of gated flops, the AXI error bit, and a
power comparison on the same workload, mode and corner as A1.

Found sound
-----------

The reviews also worked these through and found no fault:

- Pin counts for each edge (west 264, east 150, north 181, south 115) against the Metal2 to Metal5
  pitches.
- The bank read path, about 1.8 ns of slack at the slow corner with the early macro clock. The Design
  plan, which also derates the clock tree, counts 1.7 ns.
- The channel path, the grant path with its 2.0 ns kept for A1, and the port budgets at 10 ns.
- An insertion delay of 2.0 to 2.6 ns, and a channel demand of about 250 nets within its half-free tracks.
- The three-edge filing path, the 4 KB split under one ID, slice numbers modulo 128 in the row above,
  and the 25-cycle arithmetic.
