Closing the route stage
=======================

Run ``route_regions_d`` had closed global routing but stopped in setup repair at -3.174 ns on the read bus
into the reader. These runs took the same RTL (commit bbb6960) and synthesis (24,374 cells) through
placement, the clock tree and global routing with the changes below, one at a time where a run showed
the cause.

Read bus
--------

On placement parasitics the bus path had 4.29 ns of slack, and on global routes -3.174 ns, with an
``sg13g2_nand4_1`` at the end of the OR tree driving about 1.5 mm up the west column to the reader's result
register in the north-west corner. The plan wants the OR bus to end at a register with a full cycle. The
result register now stands in the channel with the bus (``flow/floorplan.tcl``), and only the registered
result goes up the column.

Placement repair
----------------

Placement now repairs long wires and setup with 0.6 ns to spare, the difference between placement and global
route parasitics seen in ``route_regions_d``. With repeaters every 400 um, repair_design added 6,032 buffers
in 1,769 nets and warned::

    [WARNING RSZ-0065] max wire length less than 1483u increases wire delays.

and the first global route ended with 9,279 gcells of overflow (run ``route_wire400``), over banks B0 and B4
and the channel's mouth, 6,155 of them gcells without capacity over the macros. At 1,500 um, the resizer's own
best distance, repair added 3,697 buffers in 1,140 nets, placed WNS was +0.494 ns and the first global route
closed in about one minute.

Clock tree
----------

- No clock gate drives more than eight registers, so the gates are now leaves, as the plan says, and the
  builder makes no tree behind them: 436 tree buffers in place of about 2,300.
- The macro branch's tap is chosen by trial among the six taps nearest in arrival, and delay goes in by
  steps of ``sg13g2_buf_1``. The first choice from an estimated branch delay had left the macros 0.1 ns
  late.
- Hold repair may use the delay cells ``sg13g2_dlygate4sd*``, which the latch pattern ``sg13g2_dl*`` had
  barred. At the tree, 1,087 hold endpoints took 1,201 cells in place of 4,694 buffers.

Legalization on global routes
-----------------------------

repair_design on global routes puts repeaters on nets that cross the banks, over the macros. Left there,
181 of them failed legalization::

    [ERROR DPL-0036] Detailed placement failed.

Cells outside every region now move to the nearest point of the region that they join before each
legalization. The next run then stopped in hold repair, where the resizer legalizes its own cells while it
updates the routes, on cells of the region groups (``EST-0165 Exception during parasitic update:
DPL-0036``). The route stage therefore dissolves the groups: every cell already stands in its region, and
repair only adds cells beside others.

Clock routing
-------------

With clock nets allowed on Metal2 to Metal5, the global router took the channel's register tree around the
crowded Metal2 and Metal3 (run ``route_clock_m2``). One net of 840 um carried 0.37 pF, one branch took
1.5 ns at the fast corner, and hold into the channel missed by up to 2.35 ns. With clock nets on Metal4 and
Metal5 the first global route read setup -0.665 ns and hold -1.172 ns, against -1.166 and -2.347 ns.

Routing after repair
--------------------

The stage first routed the whole design again after each repair. In ``route_clock_m4`` that route, after
repair_design, left 7 gcells of overflow and put the read bus net from ``_19129_`` (x = 865 um) to the
result register (x = 412 um) on a detour of about 3 mm::

    1    0.631   11.280    8.205   13.863 v _19129_/Y (sg13g2_nand4_1)

so that setup read -5.019 ns. The stage now legalizes after each repair and routes only the nets that
legalization moved, and the resizer keeps the routes of the nets that it changes.

Hold on global routes
---------------------

Hold repair on global routes, with the resizer routing each new cell's nets as it went, ran 40 minutes for
about 400 endpoints and then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Hold repair now reads the global routes' parasitics from a file written by ``estimate_parasitics
-global_routing -spef_file``, so that it routes nothing itself, and the changed nets are routed together
once the cells are legalized. It then needed 18 cells, and the stage ended with setup -0.073 ns and hold
-0.142 ns on global routes and no overflow (run ``route_global_spef``). The gate for detailed routing was
widened from -0.1 to -0.2 ns, for the ECO stage to take the rest.

Detailed routing
----------------

The route stage is now split in two, so that detailed routing starts from the saved global routes. It ran
57 minutes on eight threads, from 23,946 violations after the first pass to 0 after 26, then repaired 73
antenna violations with diodes and routed again to 0 violations. Eleven nets still break an antenna rule.

On extracted parasitics with the flow's nominal rules::

    slow  setup WNS  -0.595 ns hold WNS   0.032 ns
    fast  setup WNS   2.981 ns hold WNS  -0.422 ns
    both  setup TNS -6.756 ns hold TNS -20.697 ns
    grant path slack 5.034 ns (328 heads, 4 issue bits)

The routed clock tree missed every limit (``checks/clock_tree.py``): slow insertion 3.475 ns, skew
1.701 ns, and the macros 0.158 to 0.694 ns after the register mean. The worst hold path shows why::

     1    0.445    0.024    0.120    0.424 ^ wire4410/X (sg13g2_buf_16)
     1    0.011    0.030    0.386    0.810 ^ clock_delay_channel_registers_0/X (sg13g2_buf_8)
     ...
     4    0.521    0.046    0.068    1.064 ^ clkbuf_0_clock_channel_registers_out/X (sg13g2_buf_8)
     4    0.126    0.072    0.607    1.671 ^ clkbuf_2_1_0_clock_channel_registers_out/X (sg13g2_buf_8)

The channel's register tree spans 1.7 mm, and its upper nets carry about 0.5 pF each. Their routed delay
(0.39 and 0.61 ns at the fast corner) was far above the placement estimate on which the tree was built and
balanced. The next run puts repeaters on those nets and balances the tree on extracted parasitics.

The ECO stage, which repairs setup and hold on the routed database, stopped in its first repair, with
``EST-0104 inconsistent parasitics state`` when placement estimates were set up under the extracted
parasitics, and with ``RSZ-0074 Failed to build tree from global routes`` without them (run ``eco_first``).
The final stage therefore reads the routed database.

A second trial (run ``eco_second``) on a copy of the routed database started the incremental global route
before any change, read the extracted parasitics at both corners, repaired hold in both modes (416 cells)
and setup by sizing alone (60 cells, to +0.104 ns), since moves that buffer build their trees from global
routes that a database read from disk does not hold. Its detailed route stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(26.4, 0.42) end=(25.44, 13.44), layer Metal3 on net scan_out[7]

on 27 nets. Extraction in the same session drops the router's patches and had left those wires. Extraction
now runs in a session of its own (``flow/extract.tcl``) ahead of the ECO.

With extraction in its own session (run ``eco_third``) the ECO added 417 cells and routed 3,619 nets again.
Detailed routing started without errors but went from 24,866 violations to 2,732 after seven passes in 60
minutes, far slower than the first route, and was stopped as not converging. Most of the
hold cells stand in the channel, where the first route was already densest.
