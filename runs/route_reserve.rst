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
