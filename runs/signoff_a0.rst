Sign-off of the routed A0
=========================

Run a0_make: one ``make signoff`` from an empty ``build/`` (commit b035ac8, signed off)
---------------------------------------------------------------------------------------

``make -j2 -k signoff NUM_THREADS=8`` in a clean clone of commit b035ac8 with ``build/`` an empty folder under
``/var/cache``, started at 21:40 UTC and finished at 02:28 UTC (4 h 47 min, while other runs shared the
machine). Stage times: synthesis 11 s, scan 2 s, floorplan 7 s, power grid 1 s, placement 78 s, clock tree
196 s, global route 326 s, route stage 8,240 s (2 h 17 min), ECO stage 6,301 s (1 h 45 min), final 77 s.
Every database through the route stage is byte for byte that of run route_lead (``place.odb``, ``cts.odb``,
``route_global.odb``, ``route.odb``), and the final DEF is the same file; the GDS differs only in its header
date. The own checks all passed (clock tree; TopMetal2; spares, 0 misses; scan shift of all 16 chains;
floorplan, 0 misses; four-state simulation). The sign-off, from the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  crossings    8 of 8 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  parasitics   3 of 3 items passed, 376 s
    PASS  electrical   19 of 19 items passed, 379 s
    PASS  corners      12 of 12 items passed, 379 s
    PASS  slack        39 of 39 items passed, 381 s
    PASS  macros       11 of 11 items passed, 738 s
    PASS  routing      6 of 6 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 861 s
    PASS  exceptions   3 of 3 items passed, 861 s
    PASS  clocks       16 of 16 items passed, 861 s
    PASS  sdc          21 of 21 items passed, 863 s
    PASS  power        4 of 4 items passed, 886 s
    PASS  coverage     4 of 4 items passed, 930 s
    PASS  lvs          11 of 11 items passed, 938 s
    PASS  bench        16 of 16 items passed, 947 s
    PASS  ir           2 of 2 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1272 s
    PASS  rtl          7 of 7 items passed, 1337 s
    PASS  mutants      2 of 2 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` are those of run route_lead, unchanged (setup
+0.274 ns, hold +0.050 ns, 45.10 mW, 3.34 m of wire). The same make's A1 half ran the A1 flow of commit
b035ac8 (scratch routes), which commit acda9f0 replaced; its steps were stopped once A0's final stage was
written, so ``make`` ended with status 2 on ``signoff-a1``. A1 was signed off on the same A0 with the flow
of commit eaf8dcd (``runs/a1_eco.rst``, run a1_lead).

Run route_lead: the flow of commit 0a56b39 (signed off)
-------------------------------------------------------

``make signoff-a0`` (hand-off views, the project's own checks, then ``signoff run signoff/mbr.toml -j 8
--record``; 27 minutes) in a clean clone of commit 0a56b39. Its ``build/mbr`` holds: synthesis to global
routing of run route_reserve (commit fe7e3bf, from an empty ``build/``; the stages' inputs are the same at
0a56b39), the route stage of run route_hold (commit a39da3e) and the ECO and final stages of run route_lead
(commit 0a56b39), each taken over by the hashes of its inputs (``runs/route_reserve.rst``). The own checks
all passed (clock tree: insertion 2.445 ns, skew 0.493 ns, macros leading by 0.252 to 0.283 ns; TopMetal2;
spares; scan shift of all 16 chains; floorplan; four-state simulation). The sign-off::

    signoff 1.6d: mbr (block, ihp-sg13g2); logs in /var/cache/salinas-mbr/clean3/signoff/mbr
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  crossings    8 of 8 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  corners      12 of 12 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 74 s
    PASS  slack        39 of 39 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  bench        16 of 16 items passed, 339 s
    PASS  constrained  19 of 19 items passed, 343 s
    PASS  clocks       16 of 16 items passed, 343 s
    PASS  exceptions   3 of 3 items passed, 343 s
    PASS  sdc          21 of 21 items passed, 344 s
    PASS  macros       11 of 11 items passed, 478 s
    PASS  power        4 of 4 items passed, 504 s
    PASS  coverage     4 of 4 items passed, 551 s
    PASS  lvs          11 of 11 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  rtl          7 of 7 items passed, 690 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  drc          3 of 3 items passed, 1490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes. Figures (``runs/signoff.csv``): setup +0.274 ns at the slow corner, hold +0.050 ns at
the fast corner, 45.10 mW on the bench workload, 812,300 um2 of cells, 3.34 m of wire. The same stages
before the lead and electrical steps (run route_hold, commit a39da3e) gave SIGNOFF FAIL on electrical
(three long nets) with the own clock check failing on the macro lead.


Run route_next, final stage of commit 2346284 (signed off before the routing reserve)
-------------------------------------------------------------------------------------

``signoff run signoff/mbr.toml -j 6 --record`` (30 minutes) on run route_next: route stage of commit 2f404c6,
ECO stage of commit cec116d, and the final stage of commit 2346284, which writes the one net that the
extraction's ordering had left in two parts as one tree (``flow/wire_order.py``, ``runs/closure_a0.rst``).
The pending list still held the parasitics tool row; the row was taken out after this run::

    signoff 1.6d: mbr (block, ihp-sg13g2); logs in build/signoff/mbr_s5
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  crossings    8 of 8 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  corners      12 of 12 items passed, 325 s
    PASS  electrical   19 of 19 items passed, 325 s
    PASS  slack        39 of 39 items passed, 326 s
    PASS  routing      6 of 6 items passed, 379 s
    PASS  bench        16 of 16 items passed, 655 s
    PASS  clocks       16 of 16 items passed, 812 s
    PASS  constrained  19 of 19 items passed, 812 s
    PASS  exceptions   3 of 3 items passed, 813 s
    PASS  sdc          21 of 21 items passed, 813 s
    PASS  macros       11 of 11 items passed, 848 s
    PASS  lvs          11 of 11 items passed, 961 s
    PASS  coverage     4 of 4 items passed, 1025 s
    PASS  power        4 of 4 items passed, 1085 s
    PASS  gatesim      24 of 24 items passed, 1205 s
    PASS  ir           2 of 2 items passed, 1225 s
    PASS  rtl          7 of 7 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 1800 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_mb_cycles=24 synth_cells=24484 die_area_um2=2.9076e+06 core_area_um2=2.8552e+06 cell_area_um2=8.1163e+05 wire_length_um=3.3201e+06 power_mw=45.077 period_ns=10 setup_slack_ns=0.41316 hold_slack_ns=0.041821 timed_endpoints=36957 exceptions=16 excepted_endpoints=2540 max_delays_ns=10
    SIGNOFF PASS mbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes. Figures (``runs/signoff.csv``): setup +0.413 ns at the slow corner, hold +0.042 ns at
the fast corner, 45.08 mW on the bench workload, 811,630 um2 of cells, 3.32 m of wire; the same as the
run below, since only the tie net's encoding changed. The notes that sign-off printed under the checks
(left out above) are in ``build/signoff/mbr_s5/report.json`` of the run; among them: the rtl check's
comparison rests on 20,000 random cycles for 64 of 26,026 compare points (not a full proof), power leaves
out glitch power, IR is static with ideal supplies at the grid's source points, one mutant survives
(``skip_ack`` without a reset, README), and the parasitics check said that nothing failed under the
pending row, which asked for the row to be removed.

Run route_next, final stage of commit cec116d
---------------------------------------------

``signoff run signoff/mbr.toml -j 8 --record`` on the database, netlist and GDS of run route_next (route
stage of commit 2f404c6, ECO and final stages of commit cec116d), with the pending rows of commit 6b8cab4::

    signoff 1.6d: mbr (block, ihp-sg13g2); logs in /var/cache/salinas-mbr/build/signoff/mbr
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  crossings    8 of 8 items passed, 74 s
    OPEN  parasitics   0 of 3 items passed, 80 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  slack        39 of 39 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  bench        16 of 16 items passed, 285 s
    PASS  routing      6 of 6 items passed, 293 s
    PASS  constrained  19 of 19 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 319 s
    PASS  exceptions   3 of 3 items passed, 319 s
    PASS  sdc          21 of 21 items passed, 319 s
    PASS  coverage     4 of 4 items passed, 469 s
    PASS  lvs          11 of 11 items passed, 532 s
    PASS  macros       11 of 11 items passed, 548 s
    PASS  power        4 of 4 items passed, 550 s
    PASS  rtl          7 of 7 items passed, 679 s
    PASS  gatesim      24 of 24 items passed, 708 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  drc          3 of 3 items passed, 1483 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_mb_cycles=24 synth_cells=24484 die_area_um2=2.9076e+06 core_area_um2=2.8552e+06 cell_area_um2=8.1163e+05 wire_length_um=3.3201e+06 power_mw=45.077 period_ns=10 setup_slack_ns=0.41316 hold_slack_ns=0.041821 timed_endpoints=36957 exceptions=16 excepted_endpoints=2540 max_delays_ns=10
    SIGNOFF OPEN mbr (not signed off): 28 passed; open: parasitics; not applicable: frozen, rebuilt, levels, faults, record
    signoff A0 done Sat Dec 26 03:31:39 UTC 2026

Figures (``runs/signoff.csv``): setup +0.413 ns at the slow corner, hold +0.042 ns at the fast corner,
45.08 mW on the bench workload, 811,630 um2 of cells, 3.32 m of wire. The one open check is the tool row
on the tie net ``scan_out[0]_1063`` (README, Status): the extraction reads it in two parts at every corner,
LVS finds it joined, and ``checks/net_joined.py`` finds its wires in one piece.

The sign-off of the same run's first ECO database (commit 9567865) had passed antenna, routing, LVS, DRC,
electrical and slack as well, with the same parasitics finding, and failed only on pending rows that no
longer applied; ``checks/clock_tree.py`` then read 0.610 ns of skew, now 0.581 ns.

Run route_a0 and earlier
------------------------

``make signoff`` on the routed database, netlist and GDS of commit 71a9e57 (runs ``route_global_spef`` and
``route_detail``), with ``signoff run signoff/mbr.toml -j 8 --record``. The first run failed on the pending
rows of checks that now pass; after they were removed, the second run gave::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 12 s
    OPEN  antenna      0 of 1 items passed, 43 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    8 of 8 items passed, 96 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  bench        16 of 16 items passed, 203 s
    OPEN  parasitics   0 of 3 items passed, 277 s
    OPEN  electrical   1 of 19 items passed, 278 s
    PASS  corners      12 of 12 items passed, 279 s
    OPEN  slack        30 of 39 items passed, 301 s
    PASS  coverage     4 of 4 items passed, 310 s
    PASS  routing      6 of 6 items passed, 313 s
    PASS  power        4 of 4 items passed, 347 s
    PASS  macros       11 of 11 items passed, 367 s
    OPEN  clocks       11 of 16 items passed, 390 s
    PASS  constrained  19 of 19 items passed, 390 s
    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  sdc          21 of 21 items passed, 390 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  lvs          11 of 11 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 553 s
    PASS  rtl          7 of 7 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  drc          3 of 3 items passed, 1510 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mbr (not signed off): 24 passed; open: antenna, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``. What stays open, from the run's report:

- antenna: 11 nets break a rule, worst ``issue_data[122]`` on Metal3 at a ratio of 333.20 against 200.
- parasitics: the tie net ``scan_out[0]_985_northwest`` of spare group ``g_spare_core[23]`` reads as
  having partial parasitics at every corner.
- electrical, slow corner: 223 pins over their slew limit (worst ``_24195_/B2`` at 4.961 ns against
  2.507 ns), 119 over their capacitance limit (``issue_data[101]$_DFF_P_/Q`` at 740.4 fF against 300 fF),
  and ``clkbuf_0_pclk`` with 16 loads against 8.
- slack: setup -1.0154 ns at the slow corner from ``g_queue[3].u_queue.read_pointer[0]`` to
  ``head_request_next`` (44 endpoints); hold -0.32491 ns at the fast corner from ``reader_bank[5]`` to
  ``u_map.g_bank[5].select`` (106 endpoints).
- clocks: port register skew up to 1.1995 ns against 0.5 ns at the slow corner; clock pin slew up to
  332.07 ps against 150 ps at the typical corner on 4,804 of 8,064 pins, behind the clock gates.

Passed with figures: drc 0 markers with the kit's decks (density not checked, SRAMs as the kit's black
boxes), lvs clean, static IR drop 0.110% on VDD and 0.073% on VSS from the 600 and 560 points of
``power.sources``, power 45.8 mW on the bench workload, coverage 100% of lines and branches, 30 of 30 and
19 of 20 mutants, 12 bench runs, and equivalence of the final netlist to the RTL with ``scan_en`` and
``test_mode`` at 0.

Sign-off of run route_a0
------------------------

``signoff run signoff/mbr.toml -j 8 --record`` on the routed database of run ``route_a0`` (flow of commit
f8f3978), started with the pending list of the earlier run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  placement    3 of 3 items passed, 16 s
    OPEN  antenna      0 of 1 items passed, 51 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  crossings    8 of 8 items passed, 81 s
    OPEN  parasitics   0 of 3 items passed, 88 s
    OPEN  electrical   13 of 19 items passed, 89 s
    PASS  corners      12 of 12 items passed, 89 s
    OPEN  slack        32 of 39 items passed, 90 s
    PASS  bench        16 of 16 items passed, 277 s
    PASS  constrained  19 of 19 items passed, 345 s
    FAIL  clocks       16 of 17 items passed, 346 s
    PASS  exceptions   3 of 3 items passed, 346 s
    PASS  sdc          21 of 21 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  macros       11 of 11 items passed, 552 s
    FAIL  routing      3 of 12 items passed, 564 s
    PASS  coverage     4 of 4 items passed, 589 s
    PASS  power        4 of 4 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  rtl          7 of 7 items passed, 738 s
    FAIL  lvs          9 of 11 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 815 s
    SIGNOFF FAIL mbr (not signed off): 21 passed; failed: routing, drc, lvs, clocks; open: antenna,
    parasitics, slack, electrical

``clocks`` failed only on its pending row, under which nothing failed any more: the clock pin slew at the
typical corner, the port registers' window and the clock fanout all pass. ``routing``, ``drc`` and ``lvs``
fail on the clock nets that carried the rule of double width and spacing (108 open in two pieces, 296
minimum-area faults on their short wide segments) and on the shorts and spacing faults at the ten routing
violations that the ECO stage left. The figures went to ``runs/signoff.csv`` (setup -0.492 ns, hold
-0.029 ns, power 44.1 mW, 24,484 cells at synthesis). The pending list now holds a row for each of these,
and the clock rule is out of the flow (``runs/closure_a0.rst``).
