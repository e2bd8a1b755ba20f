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
---------------------------------------------------------------------------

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
