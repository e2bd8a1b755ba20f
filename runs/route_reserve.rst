A0 with a routing reserve for A1
================================

The A1 edits could not be routed on the A0 of run route_next, because the A0 wires left one or two tracks
too few per gcell beside the arbiter's spare groups (``runs/a1_eco.rst``, design review DR-19). The flow
now keeps a global routing reserve there (``ROUTE_RESERVE`` in ``flow/flow.mk``): inside x 160 to 255 um,
y 430 to 700 um, the global router leaves 60% of Metal2 and 40% of Metal3 free, in place of the usual 40%
and 20%. The window stays off bank 0, since a window into a macro wrapped the gcell capacity (GRT-0114).

Run route_reserve is the flow of commit fe7e3bf from an empty ``build/`` (``make final``, 8 threads, in a
clean clone). Its synthesis, floorplan and placement gave a placement DEF identical to route_next's, and
its global route database is identical byte for byte to that of experiment exp_reserve.

Global route
------------

``build/mbr/reports/route_global_timing.txt``::

    global route parasitics, after repair
    slow  setup WNS   0.067 ns hold WNS   0.145 ns
    fast  setup WNS   3.111 ns hold WNS   0.057 ns

No overflow. 17 nets reach more than 300 um beyond their pins (7 in route_next), the worst ``issue_data[34]``
at 682 um.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - route_next
     - route_reserve
   * - First detailed route
     - 1 h 57 min, 4 violations
     - 1 h 45 min, 12 violations
   * - Antenna rounds (nets, time)
     - 53, 9, 2 nets in 20, 5 and 6 min
     - 57, 7, 3 nets in 66, 41 and 32 min
   * - Route stage
     - 2 h 36 min, 8 shorts, 2 antenna nets
     - 4 h 12 min, 42 shorts, 2 antenna nets

The first detailed route was a little faster than route_next's. The antenna rounds were not: each round
ended at 22 to 44 shorts and ran all 30 passes, the stubborn-tile passes taking 5 to 13 minutes. The 42 shorts
left by the stage all lie at bank 0's edges: 34 at its south-west corner (x 267 to 290 um, y 217 to 221 um,
Metal3 and Metal4 against the macro's supply pins) and 8 along its north edge at y 554 to 556 um. These are
the Metal4 shorts that the ECO stage clears by holding Metal4 off the macros, and the route stage does not
yet do that (README, known weaknesses), so each antenna round spent its passes on shorts that it could not
remove.

ECO stage
---------

Before the ECO stage, extracted as sign-off extracts: setup +0.339 ns, hold -0.085 ns at the fast corner
(29 endpoints); 28 hold buffers; clock skew 0.548 ns. The ECO stage routed the route stage's 10 violating
nets and the 57 changed nets again with Metal4 held off the macros: 409 -> 140 -> 117 -> 73 -> 62 -> 62
violations in its first passes, the later ones mostly on one thread for 1 to 10 minutes each::

    409 140 117 73 62 62 47 47 29 28 28 13 13 9 9 9   (passes 0 to 15)

The ECO stage was stopped after 64 minutes at 9 violations, since its antenna rounds, final stage and a
sign-off could not have finished in the time left. Its marker report is written only at the end of the
stage, so where the 9 stand was not seen. Run route_next's ECO stage, with 50 nets, had gone from 139 to none in six passes and 13
minutes.

What this run shows, and what is still open
-------------------------------------------

- The flow rebuilds from an empty ``build/`` through global routing exactly: the placement DEF and the
  global route database match the earlier runs byte for byte.
- The reserve costs A0 no overflow and no setup at global route, but the route stage and the ECO stage
  both took longer than on route_next. The reserve's window lies just west of the channel's west mouth,
  where the detailed router was already slowest, and the global routes that it pushes out of the window go
  through the mouth. Whether the ECO stage's last violations lie there was not seen.
- Every short left by the route stage is at a bank 0 supply pin, so holding Metal4 off the macros in the
  route stage too (as ``flow/macro_blockage.tcl`` does in the ECO stage) should let each antenna round stop
  once its real work is done, instead of running all 30 passes. Not yet tried.
- The A1 ECO has not run on this A0, so whether the reserve lets the A1 edits route is still unknown.
  Moving the arbiter's spare groups out of the mouth, the other fix that ``runs/a1_eco.rst`` names, has
  not been tried either.

Run route_hold: Metal4 held off the macros in the route stage
-------------------------------------------------------------

Commit a39da3e holds Metal4 off every macro outline for the whole route stage (``flow/macro_blockage.tcl``,
as the ECO stage already did), since every short that route_reserve's antenna rounds ground on was a signal
Metal4 wire against a bank's supply pin. Run route_hold is the route stage of that commit from
route_reserve's global route database (the stages before it have the same inputs, so the clean clone took
them over by their hashes), 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - route_reserve
     - route_hold
   * - First detailed route
     - 1 h 45 min, 12 violations
     - about 1 h 25 min, 0 violations
   * - Antenna rounds (nets)
     - 57, 7, 3; each ran all 30 passes (66, 41, 32 min)
     - 54, 11, 1; each ended at 0 violations (about 50 min together)
   * - Route stage
     - 4 h 12 min, 42 shorts, 2 antenna nets
     - 2 h 16 min, 0 violations, 0 antenna nets
   * - ECO stage
     - 409 -> 5 violations, not converging (stopped twice)
     - 22 hold buffers, 45 nets, 48 -> 12 -> 15 -> 0 in four passes, 3.8 min

The final stage of route_hold: setup +0.271 ns, hold +0.048 ns at the fast corner, grant path 5.445 ns. Two
things failed on it (sign-off of commit a39da3e in a clean clone: SIGNOFF FAIL, 28 checks pass):

- The project's clock check: the banks led the register mean by 0.187 to 0.197 ns, under the plan's 0.2 ns.
  Tracing the bank_9 branch on both databases (extracted, slow corner) showed the channel's clock trunk
  (the net from ``wire5300`` at x 246 um, y 370 um north to ``clock_channel`` at y 635 um, beside bank 0's
  west edge) 0.12 ns slower than in route_next (0.323 against 0.202 ns), where Metal4 is now barred over
  the bank. Everything behind ``clock_channel`` came later, the banks by the whole amount, the register
  mean by 0.058 ns.
- Sign-off's electrical check: 7 slew pins (worst ``u_reader.result_data[28]`` D, 2.694 ns against
  2.507) and 2 capacitance pins (a queue head register's Q on 408 fF against 300) on three long nets, which
  the ECO stage did not look at.

Experiment exp_lead: the ECO stage's macro lead and electrical steps
--------------------------------------------------------------------

On route_hold's route database, in a copy of the repository (8 threads):

- Delay buffers one size up, a round at a time, made the banks later, not earlier: a larger cell loads the
  tap (bank_36 0.191 -> 0.169 ns after sg13g2_buf_4; the group buffer at sg13g2_buf_16: -0.056 ns). Not kept.
- A bank pair's only delay buffer taken out gives 0.19 ns, which would put those banks 0.67 ns before the
  latest register (skew limit 0.6 ns). Taking out one of bank_9's eight (the one measured at 0.100 ns) and
  putting the channel tap that feeds the other three pairs at sg13g2_buf_16 (measured in a trial, +0.084 ns)
  gave leads of 0.253 to 0.281 ns, skew 0.490 ns and insertion 2.447 ns; the project's clock check passed.
- Removing a buffer while the incremental global router runs stops it (GRT-0703); a net that loses its
  guides before the router starts gets none back. The removal therefore comes first, and the merged net takes
  the guides of the two nets around the removed buffer, which stands beside its neighbours.
- Electrical: the driver of each pin within 10% of its slew or capacitance limit at the slow corner goes one
  size up, or gets an sg13g2_buf_4 on its output where no stronger cell exists (two sg13g2_nand3_1 on long
  nets): 7 drivers, none left in the next round.

Commit 0a56b39 puts both steps in the ECO stage (``flow/eco.tcl``).

Run route_lead: the ECO stage of commit 0a56b39 on route_hold
-------------------------------------------------------------

With both steps (electrical margin 10%: five registers one size up and two sg13g2_nand3_1 outputs buffered,
84 nets routed again), the ECO stage on route_hold's route database, in a copy of the repository at commit
0a56b39 (8 threads), took 1 h 23 min. Its detailed route went::

    409 80 72 43 40 40 6 6 1 1 1 0   (then two antenna rounds: 240 24 30 0 and 244 44 21 0)

most passes on one thread for 10 to 15 minutes. The registers and the buffered nets stand in the west column
and the channel beside bank 0, where the route stage is densest. A run with the margin at 0% (three
changes; every pin that sign-off listed lies on those three nets) went 182 -> 52 -> 62 -> 46 and was
stopped once route_lead had finished. The clean clone of commit 0a56b39 took route_lead's ECO and final
stages over by their hashes (the same inputs) and ran the views, own checks and sign-off.

``build/mbr/reports/final_timing.txt`` and ``final_clock.txt``::

    slow  setup WNS   0.274 ns hold WNS   0.120 ns
    fast  setup WNS   3.402 ns hold WNS   0.050 ns
    registers 7883: earliest 1.990 ns, mean 2.236 ns, latest 2.445 ns
    macros 10: lead the register mean by 0.252 to 0.283 ns

The views, the own checks and ``signoff run signoff/mbr.toml --record`` in the clean clone: every own check
passes and sign-off gives SIGNOFF PASS with 29 checks (``runs/signoff_a0.rst``): setup +0.274 ns, hold
+0.050 ns, electrical, clocks, routing, LVS, DRC and antenna pass.

A1 on route_hold (run a1_hold)
------------------------------

The A1 ECO on route_hold's final stage (before the lead and electrical steps; clean clone, 8 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - route_next (a1_release_next)
     - route_hold (a1_hold)
   * - Held-net scratch route (8 passes)
     - 4,216 -> 230 markers
     - 340 markers
   * - Release passes
     - 722, 162, 218 markers
     - 52, 60 markers
   * - Cleanup in the whole database
     - 16,255 -> 27 -> 178 (stopped)
     - 14,785 -> 71 (nine passes) -> 339 (stopped)

Of the 60 markers after the release passes, 2 lie in the reserve's window; 31 lie at bank 0's south-west
corner (x 225 to 275 um, y 175 to 225 um), 9 at its north-west corner and most of the rest at the channel's mouths.
The reserve took the markers out of the arbiter's spare groups, and the A1 patch nets now meet A0's
densest wiring where they pass bank 0's corners. No clean A1 database exists.
