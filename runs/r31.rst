Run r31: B0's clock tree and antennas, A1's route over bank 0
=============================================================

Run r31 carries run r30's layouts (``runs/r30.rst``; RTL of commit 83fb367) on from the ECO stage. A0's and
B0's ECO and final stages ran again in the project's ``build/`` (A0 on 8 threads, B0 on 6), and the A1 ECO
again on A0's final database. Synthesis, placement, clock tree, global route and route stage are run r30's.

B0's clock skew and clock pin slew
----------------------------------

Run r30 left B0 with skew over every ``clk`` sink of 0.625 ns against 0.6 ns (the project's clock tree
check) and 8 clock pins at 163 ps against 150 ps at the typical corner (sign-off's clocks check). On B0's
final database, extracted as sign-off extracts it:

- The latest sinks were the channel's register tree, not a gated branch: leaf
  ``clkbuf_leaf_0_clock_channel_registers_out`` (an ``sg13g2_buf_8``) drives five registers that lie from
  x = 290 um to 766 um, the spare flop ``g_spare_core[57].u_spare.u_flop_1`` last at 2.593 ns. The
  earliest sink was the reassembly buffer macro ``u_buffer.u_sram.u_low`` at 1.968 ns, ahead on purpose.
  The ECO stage's clock balance sized only clock gates' buffers, so it changed nothing.
- The slow pins were the eight registers of ``g_queue[0].u_queue.g_head_gate[4]``, behind their gate's
  ``sg13g2_buf_4``: 163.3 ps at the typical corner, 261.7 ps at the slow one. Across the worst clock pins
  the slow corner's slew was 1.54 to 1.63 times the typical corner's. A0's worst clock pin was at 111.5 ps
  typical and 170.2 ps slow.

A first try took a delay buffer out of the register group that holds the latest sink (the tree stage lines
up group means with such buffers). Measured on the extracted parasitics, every choice made skew worse (0.625
to 0.666 ns), since the channel group holds both the latest registers and early ones; it was not kept.

The ECO stage (commit e351289) now sizes up, ahead of the clock balance, every buffer that gives a register
clock pin more than ``CLOCK_PIN_SLEW_NS`` = 0.2 ns at the slow corner, and its clock balance sizes any
buffer that drives a late register, tree leaves included:

.. list-table::
   :header-rows: 1

   * - B0, ECO stage (slow, extracted)
     - Earliest
     - Latest
     - Skew
   * - before
     - 1.973 ns
     - 2.589 ns
     - 0.616 ns
   * - round 0: 8 channel leaves to ``sg13g2_buf_16``
     - 1.973 ns
     - 2.557 ns
     - 0.583 ns
   * - round 1: 8 more leaves (taken back: the parents' load made it later)
     - 1.973 ns
     - 2.579 ns
     - 0.606 ns

The slew step sized the two head gates' buffers of queue 0 (262 and 212 ps slow) to ``sg13g2_buf_8``. On
the final database the project's clock tree check gave skew 0.597 ns (insertion 2.565 ns, register mean
2.265 ns, macros 0.247 to 0.296 ns ahead; fast corner 1.152 and 0.277 ns), and sign-off's clocks check
passed every item, slew included; its only failure was the stale pending row. The margin to the skew limit
is 3 ps.

On A0 neither step acts (no clock pin over 0.2 ns at the slow corner, no leaf-driven register late), and its
ECO stage wrote the same database: the final stage, whose hash reads it, did not run again.

B0's antennas
-------------

The sized clock leaves and gate buffers route again, and so do their neighbours. B0's ECO antenna rounds
then found 5, 1 and 2 nets over the limit and left two, which sign-off's antenna check failed:
``issue_row[26]`` on Metal3 at ``_25818_/A1`` (ratio 491.02 against 200, a 600 um run from its flop at
x = 241 um to an a22oi input at x = 832 um) and ``net2200`` on Metal3 at ``_22253_/A1`` (227.91). A repeat
with six rounds kept the same two nets through its fourth round; more diode rounds do not reach them, and
that repeat was stopped. The ECO stage now ends with a jumper round for what the diode rounds leave, as the
A1 route step does (commit 8fb165b). On B0 it inserted no jumper on either net ("jumpers on 0 of 2 nets"),
so B0's final database is the one above with the same two nets over the limit. They are open
(``signoff/pending`` row b0_antenna). Other ways to mend them, a buffer ahead of the far load or the
route stage's layer assignment for long nets, were not tried in this run.

A1's route over bank 0
----------------------

Run r30's A1 route step ended its first detailed route with two Metal4 shorts that no pass removed, and the
step was stopped at the session's end. A detailed route of the edited database to eight passes (a scratch
run) showed them: ``a1_patch.eco_axi_error_axi_error_repeated_2`` against ``VSS`` and against the Metal4
blockage that the route step holds over every macro, on a 336 um upright Metal4 wire straight over bank 0
(x = 380 um, y = 219 to 556 um). The net joins two spare repeaters either side of bank 0 (at y = 205 and
658 um). The global route sends it round the bank, but the net is a detour, so it also had a corridor: the
gcells of its pins' bounding box on every layer, which span the bank. Leaving Metal4 out of the corridor over
macros did not help (the same shorts at x = 369.5 um in a second scratch run), since the detailed router
left the guides. The A1 edit step now gives no corridor to a net whose corridor overlaps a macro.

The first route of the A1 edit with this had no marker, and its antenna rounds ended with one net over the
limit in the flow's check: ``axi_error``, at 210 against 200, which the jumper round and the loading with
spare inputs did not mend (the loading found no spare input to take). Two nets lost their corridors: that
one and ``g_queue[2].u_queue.g_head_gate[0].bits[0]`` (guides of 1,296 and 1,426 um for half perimeters of
491 and 373 um). The layer comparison passed (only Metal1 and above differ, 34 layers).

Sign-off of A1 and B0
---------------------

``make signoff-a1 SIGNOFF_JOBS=4`` (run r31_signoff_a1; excerpt ``runs/r31_signoff_a1.txt``, generated by
``runs/signoff_excerpt.py``):

- Own checks: clock tree PASS (slow insertion 2.452 ns, skew 0.576 ns, register mean 2.208 ns, macros
  0.239 to 0.332 ns ahead; fast 1.065 and 0.238 ns), TopMetal2 PASS, scan shift PASS through all 16 chains
  of A1's final netlist with the renamed spare flops (48 s), four-state simulation PASS, SKIP wait states
  PASS, reset crossings PASS (207). The spares check FAILS in its A1 mode: 1.86% of the cell area after
  scan replacement against 2% (1.58% of the final database's 811,758.9 um2); the spare flops are 119, all
  clocked and on chains.
- Sign-off: SIGNOFF FAIL for ``mbr-a1``, 28 passed; antenna failed on ``axi_error`` (Metal4 at
  ``g_spare_axi[1].u_spare.u_nand2/A``, 210.47 against 200) and electrical on input slew at 11 pins of the
  slow corner, worst ``g_spare_xbar[1].u_spare.u_oai21_0/A1`` at 2.946 ns against 2.507 ns, on the tie net
  ``scan_out[0]_1094``. Setup +0.163 ns, hold +0.051 ns, power 45.647 mW, static drop 0.764 mV (0.064%) on
  VDD and 0.595 mV (0.050%) on VSS; frozen PASS (10 placement and 20 clock tree changes allowed, the
  renamed spare flops).

``make signoff-b0 SIGNOFF_JOBS=4`` on the database above (run r31_signoff_b0; excerpt
``runs/r31_signoff_b0.txt``): FAIL, 28 passed; antenna failed on `issue_row[26]` (491.02) and `net2200` (227.91) (run r31_signoff_b0)_TEXT

The first ``make signoff-b0`` of this run, before the jumper round, failed clocks only on the stale pending
row of the clock pin slew (every clock item passed) and antenna on the same two nets.

CI
--

``bash .ci/run`` on a clean clone of commit 8fb165b with an empty HOME (run ci32), at nice 10 beside A1's
and B0's sign-off: 19 passed, 0 failed, 19:11 to 19:25 UTC.
