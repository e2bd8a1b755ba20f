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
   * - ``checks/net_joined.py`` (retired)
     - an excerpt of the final DEF of run route_next with net ``scan_out[0]_1063``, its first Metal2 path
       made to start 1 um further from the point where it met the others
     - ``scan_out[0]_1063: 46 rectangles, 15 vias, FAIL in 2 pieces``, ``net joined: FAIL``, exit 1. The
       check stood in for the parasitics tool row and was taken out with it, once the final stage wrote
       that net as one tree and sign-off's parasitics check passed (``runs/signoff_a0.rst``).
   * - ``checks/top_metal2.py``
     - a GDS with a box on 134/0, one with a text on 134/25, and a missing file
     - a failure for each, exit 1
   * - ``checks/spares.py``
     - a copy of a placed database with the clock pin of ``g_spare_xbar[1].u_spare.u_flop_0`` disconnected;
       a second copy with a cut scan input, a tied clock, a ``pclk`` spare on ``clk``, a scan enable from a
       tie cell, a floating gate input, a cell moved out of its region and a deleted cell
     - ``MISS g_spare_xbar[1].u_spare.u_flop_0 CLK is floating, planned on the clk tree``, exit 1; 16
       misses on the second copy, exit 1
   * - ``checks/scan_shift.py``
     - netlists with one scan input cut, one scan enable tied low, one flop moved to ``pclk``, chains 14
       and 15 swapped, and a netlist whose clock buffers share their net's name
     - ``FAIL chain 7 is broken: SCD of u_out.g_entry[0].g_gate[6].stored[50]$_DFF_P_ is unconnected``;
       ``FAIL chain 3: first mismatch at shift 573``; ``FAIL chain 14 mixes clocks``; ``FAIL chain 14 is
       broken: starts at port scan_in[15]``; ``FAIL 64 instances share their name with a net``; exit 1 each
   * - ``checks/reset_crossings.py``
     - the synthesized netlist of the released register block (``rtl/`` of commit eeb8fe8), and A0's mended
       netlist given A1's additional reasons
     - ``RESET CROSSINGS FAIL: 23 of 198 crossings without a reason, 5 reasons that match no crossing``
       (among them ``apb_pready`` and ``apb_pslverr`` into ``u_regs.skip_request`` under ``presetn``, and
       ``u_regs.drop_stale_gray_seen`` into ``apb_prdata`` under ``rst_n``); ``RESET CROSSINGS FAIL: 0 of
       191 crossings without a reason, 1 reasons that match no crossing``; exit 1 each
   * - ``checks/spares.py`` on A1
     - copies of a placed A0 database with the ten A1 register names put on spare flops that each load a
       spare gate, one with a renamed spare flop taken off its chain, and one with a rename list that names
       a flop the database does not hold
     - 2 misses (scan input floating, output feeds no scan input) and 3 misses, exit 1 each; the good copy
       gives 21 cells used by A1 (713.1 um2) and 0 misses
   * - ``checks/scan_shift.py --renamed``
     - the same renamed netlist without the rename list, whose chain 14 ends on a renamed spare flop
     - ``FAIL`` on chain 14's last flop, exit 1; with the list, 16 chains and 0 mismatches
   * - ``checks/skip_wait_states.sh``
     - a copy of the RTL with ``apb_psel`` inverted in ``skip_accepted``'s hold term (the mutant that
       survives the locked testbench), and the same script with a 1 s time limit
     - ``SKIP WAIT STATES FAIL: 30 checks failed``, every case refused with ``apb_pslverr``; ``simulation
       timed out``; exit 1 each
   * - ``checks/check_floorplan.py`` utilization bound
     - A0's placed database of run r30 (54.29%) against a bound lowered to 54.2%
     - ``MISS utilization at floorplan 54.29% in the frozen core, planned from 53.75% to 54.2%``, exit 1
   * - ``murphi/run.sh``
     - a copy of the map model with the next-picture rule ignoring the reader position
     - ``next-picture write ahead of the reader``, exit 1

On the routed design of run ``route_detail`` (commit 71a9e57), run through ``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``checks/check_floorplan.py build/mbr/place.odb``
     - 0 misses: 54.01% at floorplan, 58.99% placed, 16 chains, signals up to Metal5
   * - ``checks/spares.py build/mbr/final.odb``
     - 4 misses: one cell each of ``g_spare_core[24]``, ``g_spare_core[54]``, ``g_spare_xbar[0]`` and
       ``g_spare_xbar[1]`` stands up to 1 um outside its planned region
   * - ``checks/scan_shift.py build/mbr/final.v``
     - PASS: 16 chains, 8,064 of 8,064 flops, 138 spare flops, 0 mismatches, 53 s
   * - ``checks/clock_tree.py build/mbr/final.odb``
     - FAIL: slow insertion 3.475 ns, skew 1.701 ns, macros -0.694 to -0.158 ns ahead of the register mean;
       fast skew 1.111 ns; the same in both modes
   * - ``checks/top_metal2.py build/mbr/final.gds``
     - PASS
   * - ``checks/xcheck.sh``
     - PASS

The SDC sets no slew limit on the clock paths, so no clock slew script is needed; sign-off's electrical
check holds the clock pins to the Liberty limits.

Layer comparison
----------------

``checks/layer_compare.py`` XORs every layer and datatype of two GDS files and fails when a layer below
Metal1 differs. On a copy of the A0 GDS with one NAND2 moved by 0.48 um it failed with Activ, GatPoly,
Cont and pSD differing at (1006.9, 635.6) um and exit code 1. On the A1 ECO of the earlier A0 (commit
71a9e57) it passed, with changes on Metal1 to Metal5 and their vias only, in 136 to 156 s.
