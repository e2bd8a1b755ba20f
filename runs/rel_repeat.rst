Repeat of the release 1.0 build
===============================

The reports of run release_1_0 were not kept, only the figures that its sign-off runs recorded in
``runs/signoff.csv`` and the lines quoted in ``runs/release_1_0.rst``. Run rel_repeat was to build release
1.0 again from an empty ``build/`` so that the documents could quote reports that exist. It stopped at the
start of the route stage, so it gives the figures of synthesis, placement, the clock tree and global
routing only.

Run rel_repeat: ``make -j2 -k signoff NUM_THREADS=8`` from an empty ``build/`` (commit 16c5ca7)
------------------------------------------------------------------------------------------------

The run is the release build's command in a clean clone of commit 16c5ca7, with ``build/`` an empty folder
under ``/var/cache``, started at 17:46 UTC on 2026-12-27. Commit 16c5ca7 differs from the released
content, commit deb3b1a, only in ``README.md``, ``runs/`` and ``signoff/mbr_b0.limits.toml``, a locked
limits file of the next stepping. No stage of the flow reads that file, and neither ``signoff/mbr.toml`` nor
``signoff/mbr_a1.toml`` includes it, so every stage of A0 and A1 reads the same files as in run
release_1_0.

The machine was shared with other work (the run was held to 8 of the 15 cores, with other work on the other 7), and
the threaded stages took 1.4 to 2.0 times as long as in release_1_0. ``make`` was terminated at 18:13 UTC,
about three minutes into the route stage. From its log::

    route: log in build/mbr/logs/route.log
    make: *** [flow/flow.mk:265: build/mbr/route.odb] Terminated

The run was not continued. At twice release_1_0's times, the pace of its global route, the route and ECO
stages alone would have taken about eleven hours.

.. list-table::
   :header-rows: 1

   * - Stage
     - rel_repeat
     - release_1_0
     - a0_make
   * - Synthesis, scan, floorplan, power grid
     - 40 s
     - 23 s
     - 21 s
   * - Placement
     - 155 s
     - 107 s
     - 78 s
   * - Clock tree
     - 468 s
     - 273 s
     - 196 s
   * - Global route
     - 805 s
     - 401 s
     - 326 s
   * - Route stage
     - stopped after about 3 min
     - 11,804 s
     - 8,240 s
   * - ECO, final, views, A1, own checks, sign-off
     - not run
     - ran, all pass
     - A0 ran, all pass

The A1 synthesis of the patched RTL also ran (20 s).

What it repeated
----------------

The databases of release_1_0 were not kept, so no file of this run could be compared byte for byte with
the release build. Its reports were compared with every figure that a record holds for the release or for
the runs whose databases the release repeated. Every compared figure is equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel_repeat
     - Record
   * - Cells at synthesis, A0 and A1, besides the ten macros
     - 24,484 and 24,487 (``synth_stat.txt``)
     - 24,484 and 24,487 (release_1_0, ``runs/signoff.csv``)
   * - Die and core area
     - 2,907,558 um2 (2013.60 x 1443.96 um) and 2,855,165 um2 (``floorplan_size.txt``)
     - 2.90756e+06 and 2.85517e+06 um2 (release_1_0, ``runs/signoff.csv``)
   * - Utilization at the floorplan and placed
     - 54.07% and 60.54%
     - 54.07% and 60.54% (route_lead, in the README of commit a5e6a40)
   * - Setup WNS after placement, slow corner
     - +0.450 ns
     - +0.450 ns (route_lead, in the README of commit a5e6a40)
   * - Global route overflow and capacity
     - 0, 1,347,072
     - 0, 1,347,072 (route_reserve, exp_reserve)
   * - Setup and hold after global route repair
     - +0.067 ns slow, +0.057 ns fast
     - +0.067 ns and +0.057 ns (route_reserve)
   * - Nets more than 300 um beyond their pins
     - 17, worst ``issue_data[34]`` at 682 um
     - 17, worst ``issue_data[34]`` at 682 um (route_reserve)
   * - Spares after scan replacement
     - 14,506 um2, 2.11%, 0 misses
     - 2.11% (README of release 1.0); own spare check 0 misses (release_1_0)

From ``build/mbr/reports/route_global_timing.txt`` and ``floorplan_size.txt``::

    global route parasitics, after repair
    slow  setup WNS   0.067 ns hold WNS   0.145 ns
    fast  setup WNS   3.111 ns hold WNS   0.057 ns
    utilization: 686661.5 / (2855165.2 - 1585195.2) = 54.07%, planned 54%

No difference was found. The figures that no record held before (grant path slack 5.252 ns after
placement, scan chains of 225 to 653 ``clk`` flops and 172 ``pclk`` flops, clock arrivals on global
routes) are quoted in the Design plan with this run's name.

Spares on the placed database
-----------------------------

``checks/spares.py`` of commit 16c5ca7 ran on a copy of this run's ``place.odb``, with copies of its
floorplan database and unit tables, outside the clone::

    spare cells: 798 in 69 groups, 14506.1 um2
    cell area after scan replacement: 686661.5 um2, spares 2.11% (at least 2%)
    cell area in this database: 768872.0 um2, spares 1.89%
    spare flops: 129, 129 clocked, 129 on chains (16 of 16 chains complete)
    spare gates: 669, 669 with every input tied
    0 misses

The share of the final database's cell area could not be measured, since neither this run nor the release
build left a final database.

Worst paths on global routes
----------------------------

These are the flow's paths after global route repair, not sign-off's. ``route_global_setup_paths.txt`` and
``route_global_hold_paths.txt``::

    Startpoint: g_queue[0].u_queue.reader_picture[0]$_DFFE_PN0P_
    Endpoint: reader_row[9]$_DFFE_PN0P_
    Corner: slow
                                         0.067   slack (MET)

    Startpoint: g_queue[2].u_queue.g_entry[14].g_gate[0].bits[4]$_DFF_P_
    Endpoint: g_queue[2].u_queue.g_entry[10].g_gate[0].bits[2]$_DFF_P_
    Corner: fast
                                         0.057   slack (MET)

What was not checked
--------------------

Nothing after global routing ran: the route, ECO and final stages, the views, the own checks, the A1 ECO
and layer comparison, and both sign-off runs. This run therefore gives none of the figures that it was
meant to add to the release records, and they stay unknown:

- the worst setup and hold paths at sign-off (start, end, mode and corner) of A0 and A1, and the slack of
  each mode and corner;
- the static IR drop of each rail, and the power split into clock, sequential, combinational, macro,
  leakage, internal and switching power;
- the notes that sign-off prints under its checks;
- the spare share of the final database's cell area, the clock figures of A1 at the fast corner, and the
  register mean at the fast corner.

Run rel_repeat2: the same command again (commit 133acab)
--------------------------------------------------------

Run rel_repeat2 is the release build's command, ``make -j2 -k signoff NUM_THREADS=8``, in a clean clone of
commit 133acab with ``build/`` an empty folder under ``/var/cache``, started at 21:51 UTC on 2026-12-27.
Commit 133acab differs from the released content only in ``README.md``, ``doc/``, ``runs/`` and
``signoff/mbr_b0.limits.toml``, which no stage of A0 or A1 reads. B0's runs (b0r, b0s and their sign-off)
ran beside it on the other cores.

Stage times (from ``build/mbr/logs/*.time``):

.. list-table::
   :header-rows: 1

   * - Stage
     - rel_repeat2
     - release_1_0
   * - Synthesis, scan, floorplan, power grid
     - 36 s
     - 23 s
   * - Placement
     - 135 s
     - 107 s
   * - Clock tree
     - 418 s
     - 273 s
   * - Global route
     - 754 s
     - 401 s
   * - Route stage
     - 16,388 s (4 h 33 min)
     - 11,804 s (3 h 17 min)

Every figure through global route equals run rel_repeat's and the release records': placement setup
slack +0.450 ns and grant path slack 5.252 ns, 17 nets with detours over 300 um, and on global routes
after repair setup +0.067 ns and hold +0.057 ns at the fast corner (+0.145 ns at the slow corner). The
clock tree database gives, by ``checks/clock_tree.py`` with placement parasitics: insertion 2.241 ns, skew
0.462 ns and macros 0.254 to 0.310 ns ahead of the register mean of 2.089 ns at the slow corner, 0.958 ns
and 0.207 ns at the fast corner. The power estimate on it (``flow/power_estimate.py``) is 43.119 mW, line
for line rel_repeat's, and is the A0 side of ``runs/b0_power.rst``. The route stage ended with no
router violation and no antenna violation after three antenna rounds (54, 11 and 1 violations).

``make`` was terminated at 02:47 UTC on 2026-12-28, 20 seconds into the ECO stage, because the ECO stage
(1 h 45 min to 2 h 8 min in the release builds), A0's sign-off and the A1 ECO could not end within the
session. From its log::

    eco: log in build/mbr/logs/eco.log
    make: *** [flow/flow.mk:275: build/mbr/eco.odb] Terminated

Sign-off's power check on a copy of the route stage database (run a0_route_power, ``runs/b0_power.rst``)
gives 45.09 mW on the workload at the typical corner: internal 37.042, switching 8.033, leakage 0.015;
clock 10.776, sequential 16.197, combinational 3.395, macro 14.722 mW. That is the released A0's figure,
but measured before the ECO stage, so it is not the released database's breakdown.

As for rel_repeat, the figures that only a sign-off run of the released databases gives stay unknown: the
static drop of each rail, sign-off's power split, the worst paths' end points by mode and corner, the notes
printed under the checks, and the spare share of the final database.
