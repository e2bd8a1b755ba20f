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

Run release_1_0: ``make -j2 -k signoff NUM_THREADS=8`` from an empty ``build/`` (commit deb3b1a, released)
----------------------------------------------------------------------------------------------------------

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

The A1 half then ran on this A0: edits 38 s, route 1,014 s (clean, no antenna net), repair 211 s, final
86 s, views, and the layer comparison (PASS: only Metal1 and above differ; its table is line for line that
of run a1_lead). A1's final DEF and netlist are the same files as run a1_lead's; its databases before the
final stage differ in bytes, as A0's do. The ``make`` ended at 10:15:41 UTC, 6 h 39 min after the start,
with no failed target. Every own check passed::

    clock tree: PASS      (func slow: insertion 2.445 ns, skew 0.493 ns, macro lead 0.252-0.283 ns)
    top metal 2: PASS     (TopMetal2 shapes: 0)
    spares: 0 misses
    scan shift: PASS
    floorplan: 0 misses
    XCHECK PASS

Both sign-off runs of the ``make`` (``-j 6 --record``) passed, and ``--record`` wrote figures equal to the
committed ``runs/signoff.csv`` (the file is unchanged in the clone)::

    SIGNOFF PASS mbr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mbr-a1: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs on the release build (``signoff run --release``, 2 cores each, each with ``--out`` a
folder of its own; A0's started when A0's views were written, beside the ``make``'s own runs, A1's when
A1's views were written). Each judged the same ``build/mbr/final.odb`` (SHA-256 14722660...) and, for A1,
``build/mbr_a1/final.odb`` (76da1c86...) as the ``make``'s runs, by the input hashes in their reports::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mbr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       12 of 12 items passed, 1760 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mbr-a1: 31 passed; not applicable: rebuilt, levels, faults

A0's release run took 42 minutes and A1's 52 (both from 2 cores beside other runs). With every own check,
both sign-off runs and both release runs passing on one build from an empty ``build/`` at commit deb3b1a,
release 1.0 is declared at that content (``README.md``).

Figures (the release build's sign-off; the same as runs a0_make and a1_lead):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``mbr``)
     - A1 (``mbr-a1``)
   * - Setup slack, slow corner
     - +0.274 ns
     - +0.544 ns
   * - Hold slack, fast corner
     - +0.050 ns
     - +0.050 ns
   * - Grant path slack
     - 5.446 ns
     - 4.565 ns
   * - Power on the bench workload (``test=workload``, ``func``, typical corner ``typ_1p20V_25C``)
     - 45.10 mW
     - 45.13 mW
   * - Wire length
     - 3.338 m
     - 3.363 m
   * - Bench: cycles a macroblock; worst grant wait
     - 24
     - 24; 4
   * - Cells at synthesis
     - 24,484
     - 24,487
