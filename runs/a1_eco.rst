A1 ECO on the routed A0 of run route_next
=========================================

The A1 edits (``eco/a1_eco.tcl``) take 123 spare cells and 5 spare buffers as repeaters, and touch 333
nets: the patch nets, the nets that they take over, and every other net of a rewired cell (a cell with some
pins routed and others not can be left without pin access). No cell is added, moved or resized; the edits
take 6 seconds. The difficulty is routing: the arbiter's spare groups (``g_spare_xbar``) stand in the west
column at x 200 to 235 um, y 455 to 500 um, beside the channel's west mouth, where the route stage of A0
was slowest.

Run a1_route_next (commit c3fca94): the whole database
------------------------------------------------------

Touched nets' wires destroyed, incremental global route, detailed route of the whole database (6
threads): 15,196 -> 275 violations in 14 passes over two hours; the 15th pass ran 30 minutes on one thread
and the run was stopped. The router ripped up and rerouted untouched nets far from the patch.

Run a1_held_next (commit 050e8dd with A1_RELEASE_ROUNDS = 0): every other net held
----------------------------------------------------------------------------------

``eco/a1_route.py`` reads the edited DEF in a scratch session and turns every untouched net's wire into
special wires, which neither router moves (33,221 nets, 633,824 shapes), then routes the 333 touched nets
(8 threads). 30 passes in 34 minutes: 4,216 -> 2,581 -> 2,228 -> ... -> 368 (18th) -> 230 markers. Of the
230, 195 lie between a touched net and a held one, 171 of them on Metal2, and 210 in the west column
(x 100 to 300 um, y 400 to 600 um); the rest sit at the north-east corner where the AXI error bit's patch
meets the R port. One net broke the antenna rule (the AXI error bit's third repeated piece); jumper-only
repair inserted nothing.

Run a1_release_next (commit 050e8dd and the a1_route.sh of this record): held nets released
--------------------------------------------------------------------------------------------

Each pass releases the held signal nets that the last pass's markers name (clock and supply nets stay held)
and routes them with the touched nets in a new scratch session; the first pass stops after 8 passes, since
its markers only serve to name nets. ``build/mbr_a1/logs/route.log``::

    a1_route.sh: round 0 pass 0: 722 markers, 144 more held nets named
    a1_route.sh: round 0 pass 1: 162 markers, 80 more held nets named      (333 touched, 144 released)
    a1_route.sh: round 0 pass 2: 218 markers, 64 more held nets named      (333 touched, 224 released)
    a1_antenna: a1_patch.eco_axi_error_axi_error_repeated_3: ratio 1.31 of its limit, 2 inputs added, ...
    a1_antenna: issue_data[67]: ratio 1.42 of its limit, 3 inputs added, the farthest 182.4 um from its loads
    a1_route.sh: round 1 pass 0: 21 markers, 16 more held nets named       (3 touched)
    a1_route.sh: round 1 pass 2: 138 markers, 92 more held nets named      (3 touched, 65 released)
    a1_antenna: no net over the antenna limit

Two hours in all. The antenna loading (free inputs of combinational spare cells) ran on a routed A1 for
the first time and took both nets under the limit. Releasing held nets did not converge: the second pass
reached 162 markers, the third 218, and the antenna round's three nets, routed among the first round's
leftovers, ended at 138. The run was made by the a1_route.sh before it kept each round's markers; the two
reports were copied by hand as ``reports/a1_drc_round0.rpt`` and ``a1_drc_round1.rpt``, which is what the
committed script now does.

Cleanup in the whole database (scratch runs on a1_held_next's result)
---------------------------------------------------------------------

``eco/a1_cleanup.tcl`` loads the spliced A1 database, takes the wires off the signal nets that the markers
name and routes them again with every other net in place (Metal4 held off the macros, as in the A0 ECO
stage). A database read from DEF has no route guides: the incremental global route gave none
(``DRT-0626 Guide loading failed``), and a full one routes every net over its own wire (``GRT-0116``), so
the nets lose their wires first and the global route runs with ``-allow_congestion``. Its congestion report
is the finding of this record: with the A0 wires in place, the 177 marker nets of a1_held_next overflow 44
gcells, all but a few in the west column (x 165 to 275 um, y 430 to 570 um), by one or two tracks each
(capacity 3 to 6 left, demand one or two more). The A0 layout leaves no routing room at the arbiter's
spares.

- Marker nets alone (177 nets): 3,605 -> 175 -> 114 -> 44 -> 43 markers, then 43 to 55 for ten passes and
  104 at the 23rd; stopped.
- Marker nets and every signal net within 5 um of a marker (974 nets, ``eco/a1_window.py``): 12,179 -> 528
  -> 375 -> 54 -> 30 -> ... -> 15 -> 22 markers in 25 passes; a jumper round for 23 antenna violations then
  went to 44; stopped.

Conclusion
----------

Three routes of the same edits on this A0 (the whole database, every other net held, held nets released)
and two cleanups all stop at tens to hundreds of markers in the same west-column window, where the global
router finds the A0 wires leave one or two tracks too few per gcell. The cause is in A0: its spare groups
for the A1 arbiter stand where the A0 route is densest. The fix is an A0 change and goes back to the A0
closure, since a metal-only change cannot move a cell: keep routing room at those groups in the A0 route (a global
routing capacity reserve over the groups' window, used only by the A1 ECO), or move the groups out of the
channel's west mouth, and route A0 again.

A1 of run a1_release_next through the final stage and the layer comparison (not a release pair)
------------------------------------------------------------------------------------------------

The A1 database of a1_release_next, with its markers left (218 and 138 in the two rounds' reports; no
cleanup), went through the final stage and ``checks/layer_compare.py`` against the signed-off A0 GDS
(``make a1-compare A1_CLEAN_DB=build/mbr_a1/route.odb``), to see what the scratch routes and the splice
change. Timing with extracted parasitics (``reports/final_timing.txt``): setup +0.589 ns at the slow
corner, hold +0.042 ns at the fast corner, grant path 5.259 ns (A0 start points only). The comparison
(107 s)::

    Layer                GDS     Kind   Changed (um2)  Texts changed  Result
    Activ.drawing        1/0     base   0.000          0              equal
    GatPoly.drawing      5/0     base   0.000          0              equal
    Cont.drawing         6/0     base   0.000          0              equal
    Metal1.drawing       8/0     metal  4.449          0              changed
    Metal2.drawing       10/0    metal  6761.247       0              changed
    Via1.drawing         19/0    metal  30.652         0              changed
    Via2.drawing         29/0    metal  330.136        0              changed
    Metal3.drawing       30/0    metal  9019.647       0              changed
    Via3.drawing         49/0    metal  177.179        0              changed
    Metal4.drawing       50/0    metal  8450.159       0              changed
    Via4.drawing         66/0    metal  160.067        0              changed
    Metal5.drawing       67/0    metal  6171.532       0              changed
    TopVia1.drawing      125/0   metal  0.000          0              equal
    TopMetal1.drawing    126/0   metal  0.000          0              equal
    (every other layer, pin, text and base layer equal)
    PASS: only Metal1 and above differ (34 layers, 107 s)

The edits, the scratch routes, the splice and the DEF read-back change Metal1 to Metal5 and their vias
only; TopMetal1 and its vias stay as in A0. This A1 has routing markers, so it is not signed off and not
a release pair.

Run a1_cleanup_next (commit 002b843): cleanup in the flow on a1_release_next
----------------------------------------------------------------------------

The cleanup stage on a1_release_next's A1 database (8 threads): 356 markers in the two rounds' reports
naming 232 signal nets, 1,358 signal nets within 5 um routed again. Its passes went 16,255 -> 1,056 -> 712
-> 102 -> 31 -> 27 (passes 6 to 12) and then rose to 65, 89 and 178 by the 30th pass; the detailed route
left 50 antenna violations, and the run was stopped in its jumper round. No A1 database came out of it.

Experiment exp_reserve: a routing reserve in A0, judged at global route
-----------------------------------------------------------------------

``flow/route_global.tcl`` now takes ``ROUTE_RESERVE``: a layer, an adjustment and a window for each reserve,
in place of the layer's adjustment inside the window. It is empty in the signed-off A0. The global route
stage of run route_next was run again from its clock tree database (6 threads) with Metal2 at 0.6 instead
of 0.4 and Metal3 at 0.4 instead of 0.2 in the window x 160 to 255 um, y 430 to 700 um, west of bank 0 and
its halo, over the arbiter's spare groups and the channel's west mouth (``build/exp_reserve``):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_next
     - exp_reserve
   * - Global route overflow
     - 0
     - 0
   * - Capacity (GRT resource)
     - 1,352,712
     - 1,347,072
   * - Setup after repair, slow
     - -0.157 ns
     - +0.067 ns
   * - Hold after repair, fast
     - +0.054 ns
     - +0.057 ns
   * - Nets more than 300 um beyond their pins
     - 7
     - 17

A first window that reached into bank 0 (x 165 to 275 um) made the router's capacity wrap around in 17
gcells (``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65535``), which added capacity instead of
taking it; windows must stay off the macros. The reserve frees about three Metal2 and three Metal3 tracks a
gcell in the window, against the one or two tracks a gcell that the A1 marker nets lacked there. A0 closes
at global route with it; whether the detailed router keeps the tracks free, and whether A1 then routes, is
the next run: A0 routed again with the reserve, signed off, and the A1 ECO on it.

A1 on route_lead: the global router over the A0 routing
-------------------------------------------------------

Run a1_lead_scratch (the flow of commit b035ac8 on route_lead's final database in a clean clone, 6 threads) repeated
the scratch route of a1_hold: 432 markers after the first pass, 119 after the second; it was stopped in the
third. Every scratch variant so far ended at tens to hundreds of markers, so the route was rebuilt.

Experiment exp_a1_guides: the cleanup of a1_hold's database with a guide for every net (A0's guides for the
nets that the ECO left alone, guides made from their own wires for the others, corridors around the marker
nets): 3,175 -> 333 -> 263 -> 150 -> 135 -> 117 -> 103 -> 102 (three passes) -> 101 -> 73 markers in twelve
passes, about half an hour on 4 threads; stopped, no better than a1_hold's cleanup without guides (71).

Experiment exp_a1_grt found the cause. The A0 ECO stage converges because its database holds the route
stage's guides, which the detailed router reads; but an incremental global route started on a database read
from disk loads none of them: the global router saw an empty block (demand 0 on every layer, "rerouting 0
nets"), so every A1 global route so far placed the touched nets as though no A0 wire stood in their way.
The global router reads guides from a file: with the routed A0's guides written and read back
(``read_guides``) before ``global_route -start_incremental``, the A1 edits' nets (246 whose pins changed)
were routed around the A0 routing, with 270 gcell-layers of overflow (5 horizontal and 8 vertical tracks at
most), all beside the arbiter's spare groups (x 150 to 300 um, y 450 to 550 um). The detailed route of the
whole block, Metal4 held off the macros as in the A0 ECO stage, then went 3,082 -> 313 -> 290 -> 93 -> 18
-> 0 markers in five passes (10.6 min, 4 threads). Without the dead-load ties (``A1_CUT_DEAD_LOADS``),
245 nets instead of 333 and an overflow of 190: 2,279 -> 322 -> 263 -> 76 -> 1 -> 1 -> 0 in six passes.

Run a1_lead_grt (that flow through ``make signoff-a1`` in the clean clone, 6 threads): route clean in five
passes, then antenna loading (filing_active at 4.09 of its limit took 18 spare inputs, then 17 more at
1.06; three other nets 1.08 to 2.49), 0 markers and 0 antenna nets in about 20 minutes; the layer
comparison passed (only Metal1 and above differ). But timing with extracted parasitics failed: setup
-4.077 ns at the slow corner, because the global router had sent the queue heads' bank bits, 0.36 mm from
their new loads, 4.5 to 5.4 mm around the congestion (0.9 pF on a drive-1 flop, 5.6 ns of slew); hold
-0.051 ns at the fast corner, from ``axi_rresp[1]`` through two spare gates into the AXI error flop; grant
path slack -0.165 ns. Sign-off was stopped before it ran.

Experiment exp_a1_detour: nets whose guides run far beyond their pins' half perimeter also get their pins'
bounding box as guides; the AXI response bits' patch loads go behind two spare buffers each (hold). Each
figure is from the detailed route of the edited database (6 threads) and an extraction as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Nets given their bounding box
     - Route
     - Setup, slow
     - Hold, fast
   * - 112 (guides over 1.5 x half perimeter + 10 gcells; box instead of guides, widened 1)
     - 1,676 -> 8 markers in ten passes, stopped
     - not timed
     - not timed
   * - 24 (3 x + 20 gcells; box instead, widened 2)
     - 1,775 -> 0 in seven passes, 11 min
     - -0.637 ns (``u_xbar.granted[1]``: 781 um of wire for pins 334 um apart, on a drive-1 spare)
     - +0.050 ns
   * - 33 (2 x + 20 gcells, tie nets left out; box instead)
     - 1,744 -> 37 in six passes, stopped
     - not timed
     - not timed
   * - 33 (as above, box as well as the guides)
     - 1,709 -> 373 -> 307 -> 88 -> 6 -> 6, stopped
     - not timed
     - not timed

The markers that stay stand at the queue heads' flops beside bank 0 (x 250 to 265 um, y 200 to 220 um),
where a bank bit routed straight across meets the A0 wires; the nets that the global router took around that
spot routed clean. The flow therefore gives the box to nets over 3 x their half perimeter, and to nets that a
patch cell drives (drive-1 spares) over 2 x, in addition to their guides (``eco/a1_eco.tcl``, DETOURS).

Runs a1_lead_patch, a1_lead_gate, a1_lead_jumpers, a1_lead_open and a1_lead: to sign-off
-----------------------------------------------------------------------------------------

Each run is ``make signoff-a1`` in a clean clone holding route_lead's A0 (the A0 of run a0_make), 6 or 8
threads:

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Change
     - Result
   * - a1_lead_patch (scripts not committed, before acda9f0)
     - boxes for nets over 3 x their half perimeter, over 2 x where a patch cell drives them; loading without
       limit
     - route clean in 7 passes; loading took 39 inputs on net3721 (a net that the edits did not touch) and 16
       on filing_active; setup -0.005 ns; sign-off (stopped before drc) FAIL electrical (fanout 47 and 20
       against 8; gates straight on the port net ``axi_rresp[1]``) and slack; lvs, equiv, frozen, crossings,
       clocks and ir pass
   * - a1_lead_gate (as above)
     - boxes for nets that a gate drives over 1.4 x + 10 gcells (45 nets)
     - route clean in 6 passes; setup +0.538 ns, hold +0.050 ns, grant slack 4.488 ns; sign-off stopped
       after frozen
   * - a1_lead_jumpers (acda9f0)
     - a jumper round first, then loading held to the fanout limit and off ports' nets
     - jumper-only repair inserted nothing; ``axi_rresp[1]`` left at 1.90 of the antenna limit, its net
       running to a delay buffer in a core group; sign-off FAIL antenna, and FAIL routing, lvs and
       parasitics on ``scan_out[0]_1063`` (below); stopped
   * - a1_lead_open (6e367d7)
     - each port's first delay buffer the free one nearest the port
     - route clean in 9 passes, loading 2 nets (4 inputs), 0 antenna nets; setup +0.544 ns, hold +0.050 ns,
       grant slack 4.565 ns; layer comparison PASS; sign-off (stopped after macros) FAIL routing: "1 of 33604
       signal nets open: scan_out[0]_1063 (g_spare_core[53].u_spare.u_nand2/B on Metal1 at 224.645 1109.635
       um does not reach g_spare_core[53].u_spare.u_nand2/A)"; every other check that ran passed
   * - a1_lead (this commit)
     - ``eco/a1_repair.tcl``: the tie net routed again alone on the routed database
     - repair 170 s, no marker; setup +0.544 ns, hold +0.050 ns, grant slack 4.565 ns; layer comparison
       PASS; **SIGNOFF PASS** for ``mbr-a1``, 30 checks (below)

The open net is the tie net of spare group ``g_spare_core[53]``, which the edits do not touch; the
detailed router moved it and wrote a wire with no via on two of its nine pins (``u_nand2/B`` and
``u_nor2/A``), without a marker. Routed again alone on a1_lead_open's database it reached all nine pins in
three minutes with no marker. The repair step names it in ``A1_REPAIR_NETS`` (``eco/a1.mk``), with the
sign-off line that found it.

Run a1_lead: ``make signoff-a1`` in a clean clone of commit eaf8dcd whose ``build/mbr`` holds route_lead's
A0 (the A0 of run a0_make, taken over by its hashes), 8 threads: edits 28 s, route 980 s (252 touched nets,
45 of them with their pins' bounding box as well; clean in nine passes; antenna round: jumpers none, then 4
spare inputs on 2 nets; no antenna net left), repair 170 s, final, views and layer comparison, then sign-off
(37 min in all, the sign-off 28 min). The layer comparison (``build/mbr_a1/reports/layer_compare.txt``,
every layer not shown is equal)::

    Layer                GDS     Kind   Changed (um2)  Texts changed  Result
    Activ.drawing        1/0     base   0.000          0              equal
    GatPoly.drawing      5/0     base   0.000          0              equal
    Cont.drawing         6/0     base   0.000          0              equal
    Metal1.drawing       8/0     metal  1.579          0              changed
    Metal2.drawing       10/0    metal  1857.305       0              changed
    Via1.drawing         19/0    metal  12.415         0              changed
    Via2.drawing         29/0    metal  91.423         0              changed
    Metal3.drawing       30/0    metal  3370.746       0              changed
    Via3.drawing         49/0    metal  39.927         0              changed
    Metal4.drawing       50/0    metal  2897.845       0              changed
    Via4.drawing         66/0    metal  36.085         0              changed
    Metal5.drawing       67/0    metal  2899.840       0              changed
    TopVia1.drawing      125/0   metal  0.000          0              equal
    TopMetal1.drawing    126/0   metal  0.000          0              equal
    PASS: only Metal1 and above differ (34 layers, 136 s)

The sign-off, recorded with ``--record`` (the ``mbr-a1`` rows of ``runs/signoff.csv``)::

    signoff 1.6d: mbr-a1 (block, ihp-sg13g2); logs in build/signoff/mbr-a1 of the clean clone
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    8 of 8 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  corners      12 of 12 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 109 s
    PASS  slack        39 of 39 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  frozen       12 of 12 items passed, 210 s
    PASS  clocks       16 of 16 items passed, 383 s
    PASS  constrained  19 of 19 items passed, 383 s
    PASS  exceptions   3 of 3 items passed, 384 s
    PASS  bench        16 of 16 items passed, 385 s
    PASS  sdc          21 of 21 items passed, 388 s
    PASS  macros       11 of 11 items passed, 405 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  coverage     4 of 4 items passed, 554 s
    PASS  lvs          11 of 11 items passed, 596 s
    PASS  power        4 of 4 items passed, 845 s
    PASS  ir           2 of 2 items passed, 1007 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  rtl          7 of 7 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1708 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_mb_cycles=24 bench_grant_wait_max=4 synth_cells=24487 die_area_um2=2.9076e+06 core_area_um2=2.8552e+06 cell_area_um2=8.123e+05 wire_length_um=3.3631e+06 power_mw=45.134 period_ns=10 setup_slack_ns=0.54398 hold_slack_ns=0.050175 timed_endpoints=36973 exceptions=16 excepted_endpoints=2536 max_delays_ns=10
    SIGNOFF PASS mbr-a1: 30 passed; not applicable: rebuilt, levels, faults, record

A1 is signed off on the A0 of run a0_make. Power 45.13 mW on the bench workload (A0: 45.10 mW), 3.36 m of
wire (A0: 3.34 m), 24,487 cells at synthesis of the patched RTL.
