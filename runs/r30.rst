Run r30: A0, A1 and B0 with the register block's reset mend
============================================================

Run r30 lays out the register block of commits 505801c and 83fb367 (Design plan, section Clocks and
resets; ``runs/reset_mend.rst``) in every stepping. A0 was built from synthesis in the project's
``build/`` on 8 threads (``make final``), B0 beside it on 6 (``make b0-final``), and the A1 ECO on the
routed A0. The flow is that of commit 9e044c6; the later commits of this change touch checks, tests and
documents only.

Clock nets on the signal layers
-------------------------------

The first full build on this machine (run r26, commit 7d1fdbd and the first form of the mend) missed the
skew limit on A0: 0.876 ns against 0.6 ns on extracted parasitics, where release 1.0's tree gave 0.493 ns.
The clock tree database was balanced (region means 2.03 to 2.20 ns), but after routing the channel's, north
and west registers arrived 0.3 to 0.6 ns after the south's:

.. list-table::
   :header-rows: 1

   * - Sinks (run r26, slow, extracted)
     - Arrival
   * - south registers and gates
     - 2.02 to 2.41 ns, mean 2.19 ns
   * - north, north-west and west
     - means 2.45 to 2.57 ns
   * - channel registers
     - 2.60 to 2.89 ns, mean 2.81 ns
   * - macros
     - 2.13 to 2.36 ns

The installed global router gives the clock layers only to clock nets that drive no register clock pin,
and it knows a register clock pin from the Liberty views. Our route stage reads the views before its
first route, so the tree's leaf nets took Metal2 and Metal3 (r26's detailed routes: 58 and 79 mm of clock
wire there, against 29 and 46 mm on Metal4 and Metal5), and in the crowded channel they went round.
Release 1.0's machine did not do this: its synthesis of the released RTL also gives 24,484 cells where
this machine gives 24,494, so the tools differ.

``flow/route_global.tcl`` now runs the first global route before the views and the SDC are read, so that
every clock net takes Metal4 and Metal5, and locks the registers and clock cells through the repair steps
so that no incremental route takes a clock net again. With Metal4 carrying every clock net's upright wires,
Metal4's adjustment had to come down:

.. list-table::
   :header-rows: 1

   * - Global route of A0
     - Setup, slow
     - Nets over 300 um round
   * - r26: leaf nets on Metal2 and Metal3
     - -0.228 ns
     - 28 (worst 789 um)
   * - r30a: every clock net on Metal4 and Metal5, Metal4 adjustment 0.15
     - -4.151 ns
     - 23 (worst 1,713 um, through the channel's west mouth)
   * - r30_reserve: as r30a with the A1 reserve lowered to Metal2 0.5, Metal3 0.3
     - -0.015 ns
     - 5
   * - r30 (r30_m4): as r30a with Metal4 adjustment 0.05
     - -0.083 ns
     - 1

In r30a the repaired nets beside the A1 reserve found no upright track: Metal2 is held 60% free there and
Metal4 was full of clock wires. Lowering the reserve takes room that the A1 ECO needs, so Metal4, which
has few pins, keeps nearly all its tracks as Metal5 does. The clock guides stay where the first route put
them (``route_global_clock_layers.txt``): Metal4 181,456 um, Metal5 161,222 um, Metal1 to Metal3 about
73,000 um each, which are the pin stacks.

A0
--

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 24,513 cells; 54.29% at floorplan (689,497 um2), 60.64% placed
   * - Global route (385 s)
     - no overflow; setup -0.083 ns, hold +0.047 ns (fast); 1 net over 300 um round
   * - Route stage (3,214 s)
     - first detailed route 28.6 min; antenna rounds 76, 11 and 2 nets; no violation
   * - ECO stage (702 s)
     - before it, extracted: setup +0.187 ns, hold -0.035 ns; 68 cells added, 191 nets routed again, one
       clock gate buffer sized up; after it: setup +0.169 ns (slow), hold +0.050 ns (fast)
   * - Final stage
     - grant path slack 5.420 ns
   * - Own clock tree check
     - PASS: insertion 2.446 ns, skew 0.572 ns, macro lead 0.237 to 0.330 ns (slow); 1.062 ns, 0.235 ns
       (fast)
   * - Other own checks
     - TopMetal2, scan shift (53 s), floorplan, four-state simulation, SKIP wait states, reset crossings
       (196) PASS; spares 0 misses, 2.10% after scan replacement and 1.79% of the final 811,758.9 um2
   * - Sign-off (``make signoff-a0``, ``--record``)
     - SIGNOFF PASS ``mbr``, 29 checks (``runs/r30_signoff_a0.txt``): setup +0.169 ns, hold +0.052 ns,
       power 45.584 mW, static drop 0.748 mV (0.062%), sign-off's clock skew 0.438 ns; every own check
       passed in the same target

``runs/r30_final.png`` is A0's final DEF of this run, drawn by ``flow/picture.py`` with the colours of the
README's picture.

The mutants check passed with one survivor, ``apb_psel`` inverted in ``skip_accepted``'s hold term. The
locked testbench writes SKIP in a wait state but accepts either outcome, so ``checks/skip_wait_states.sv``
judges that case and fails on the mutant (``runs/own_checks.rst``).

B0
--

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 24,508 cells (24,869 by sign-off); 54.87% at floorplan, 61.40% placed
   * - Global route (478 s)
     - setup -0.026 ns, hold +0.050 ns (fast); 4 nets over 300 um round (13 with Metal4 at 0.15)
   * - Route stage (6,051 s on 6 threads beside A0)
     - antenna rounds 54, 7 and 3 nets; no violation
   * - ECO stage (666 s)
     - 62 cells added, 143 nets routed again; setup +0.273 ns, hold +0.049 ns
   * - Own clock tree check
     - **FAIL**: skew 0.625 ns against 0.6 ns (insertion 2.593 ns, lead 0.240 to 0.297 ns; fast 1.137 and
       0.261 ns). The latest sink is the spare flop ``g_spare_core[57].u_spare.u_flop_1``, which no clock
       gate buffer drives, so the ECO's clock balance changed nothing (``signoff/pending``,
       ``b0_clock_skew_ns``)
   * - Other own checks
     - TopMetal2, scan shift (60 s), floorplan, four-state simulation, SKIP wait states, reset crossings
       (228) PASS; spares 0 misses, 2.41% after scan replacement, 2.05% of the final 817,826.3 um2
   * - Sign-off (``make signoff-b0``, ``--record``)
     - SIGNOFF FAIL ``mbr-b0``: 28 passed, clocks failed on 8 clock pins at 163.33 ps against 150 ps at the
       typical corner (``runs/r30_signoff_b0.txt``); setup +0.319 ns, hold +0.049 ns, power 37.279 mW
       against the goal of 40.6 mW, static drop 0.668 mV (0.056%). The pending rows were written after
       this run
   * - Function (``make b0-function``, ``make b0-lockstep``)
     - 16 of 16 runs, coverage and mutants PASS (one survivor, the register block's as on A0); lockstep
       12 of 12 runs, no mismatch

A1
--

The A1 ECO ran on A0's final database with the spare map of commit 8b4a006, which also takes over the
inverted grant net that this A0's synthesis made for queue 3. Its spare flops are named in
``signoff/mbr_a1.toml``.

The route step (``eco/a1_route.tcl``) had not ended when the session closed. Its first detailed route of
the touched nets stayed at 2 Metal4 shorts through the later passes of its 30 iterations, and its first
antenna round (jumpers on 1 of 4 nets) had 4 violations left at 09:07 UTC, 1 h 15 min after the step
began. No A1 database, own check or sign-off run exists for this A0 (``signoff/pending``, ``a1_layout``).
