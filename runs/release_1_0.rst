Release 1.0 build
=================

Release 1.0 is one ``make signoff`` from an empty ``build/`` that builds A0, the A1 ECO, the hand-off views
of both revisions and the layer comparison, and runs every own check and ``signoff run`` for ``mbr`` and
``mbr_a1``; then ``signoff run --release`` for both.

Run rel_probe: the release bars on the signed-off pair (commit deb3b1a)
-----------------------------------------------------------------------

Before the release build, ``signoff run signoff/mbr.toml --release`` and ``signoff run signoff/mbr_a1.toml
--release`` (3 cores each, side by side) ran on the build folder of run a1_lead's clean clone, checked out at
commit deb3b1a: its ``build/mbr`` holds the A0 of run route_lead (the same databases as run a0_make) and its
``build/mbr_a1`` the A1 of run a1_lead. Both pass, in 31 and 40 minutes. Beside the checks of an ordinary
run, the release run judges the recorded figures (record: 16 of 16 items for ``mbr``, 17 of 17 for
``mbr-a1``, each within 2% of ``runs/signoff.csv``). From the runs' logs::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mbr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mbr-a1: 31 passed; not applicable: rebuilt, levels, faults

These runs judged databases that were built in clean clones of earlier commits with the same stage scripts,
not the release build; they show that no release bar stands in the way.

Run release_1_0: ``make -j2 -k signoff NUM_THREADS=8`` from an empty ``build/`` (commit deb3b1a)
------------------------------------------------------------------------------------------------

Started at 03:36 UTC on 2026-12-27 in a clean clone of commit deb3b1a with ``build/`` an empty folder under
``/var/cache``. Stage times against run a0_make (same command, commit b035ac8, same stage scripts):

.. list-table::
   :header-rows: 1

   * - Stage
     - release_1_0
     - a0_make
   * - Synthesis, scan, floorplan, power grid
     - 23 s
     - 21 s
   * - Placement
     - 107 s
     - 78 s
   * - Clock tree
     - 273 s
     - 196 s
   * - Global route
     - 401 s
     - 326 s
   * - Route stage
     - 11,804 s (3 h 17 min)
     - 8,240 s (2 h 17 min)
   * - ECO stage
     - 7,710 s (2 h 8 min)
     - 6,301 s (1 h 45 min)
   * - Final stage
     - 94 s
     - 77 s

The stages that run on several threads took 36 to 43% longer than in run a0_make, with nothing else running
on the machine; the single-threaded ones took about as long.

Every database from synthesis to the clock tree is byte for byte that of run a0_make, and so is the A1
synthesis. The global route database differs in 551 bytes: five cells (``_18145_``, ``_21108_``,
``_21243_``, ``_21299_``, ``u_core_reset.u_bypass``) carry pin access pattern 3 where run a0_make's carry
2, and the other way round, while every cell's preferred access points and every net's route guides are
the same (read from both databases). The order in which the router's threads number a master's access
patterns is not fixed. The route stage's log is line for line that of run a0_make (every pass with the same
violation count), and its database written as DEF is the same file; the database differs in 526 bytes, the
same pattern numbers.

The ECO stage's log is line for line that of run a0_make too, and the final stage's DEF and netlist are the
same files as run a0_make's (and so route_lead's, the A0 signed off in ``runs/signoff_a0.rst``). A0's
views were built at 09:18 UTC, 5 h 42 min after the start.

State when this record was written (09:19 UTC): the A1 half (edits at 37 s, route running), A0's own
checks and its sign-off run with ``--record`` were under way; ``signoff run signoff/mbr.toml --release``
had been started on the release build beside them (2 cores, ``--out`` a folder of its own). A1's final
stage, its views, the layer comparison, the sign-off of ``mbr_a1`` and its release run had not run. Release
1.0 is not declared.
