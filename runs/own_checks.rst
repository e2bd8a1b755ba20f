Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed there. The bad inputs were
made in scratch folders under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``checks/check_floorplan.py``
     - the placed database with bank 0 turned from MX to R0
     - ``MISS south-row bank u_map.g_bank\[0\].u_bank.u_macro (R0) has its pins south, planned north
       into the channel``, exit 1
   * - ``checks/xcheck.sh``
     - a copy of the RTL with one reset removed
     - ``XCHECK FAIL``, exit 1
   * - ``checks/clock_tree.py``
     - every tree built so far, and a missing database
     - a miss on insertion, skew or macro lead, exit 1
   * - ``checks/top_metal2.py``
     - a GDS with a box on 134/0, one with a text on 134/25, and a missing file
     - a failure for each, exit 1
   * - ``murphi/run.sh``
     - a copy of the map model with the next-picture rule ignoring the reader position
     - ``next-picture write ahead of the reader``, exit 1

On the current design, ``checks/check_floorplan.py`` reports 0 misses on ``build/mbr/place.odb``,
``checks/xcheck.sh`` passes, ``checks/clock_tree.py`` fails on ``build/mbr/cts.odb`` (3.031 ns insertion,
0.778 ns skew at the slow corner) and ``checks/top_metal2.py`` passed on a GDS streamed from the clock
tree database. There is no scan shift simulation yet.
