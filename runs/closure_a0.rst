Closing A0
==========

The routed A0 of run ``route_detail`` (commit 71a9e57) stood at SIGNOFF OPEN with the clock tree, slack,
electrical, antenna and parasitics checks failing. These runs took the flow from its timing correlation
(``runs/correlation.rst``) through a new clock tree and a wider channel to a routed database.

Clock tree
----------

On the routed tree of ``route_detail``, extracted as sign-off extracts, a handful of clock nets held most
of the excess insertion delay::

    macro_clock_root_out                  sg13g2_buf_8   5 loads  764.9 fF  0.539 ns
    clknet_0_clock_channel_registers_out  sg13g2_buf_8   4 loads  577.3 fF  0.511 ns
    clock_delay_west_gates_0_out          sg13g2_buf_8   2 loads  516.7 fF  0.482 ns
    net4394                               sg13g2_buf_16  1 load   496.9 fF  0.307 ns

The macro branch's root stood in the channel and drove the four bank groups across 1.3 mm and the
buffer macros' group in the north band, round the bank row. Its tap was a delay buffer of the west gate
tree, 1 mm away. ``net4394``, a channel trunk of 400 um, extracted at 0.14 pF to ground and 0.29 pF of
coupling to the buses beside it. The clock gates drove their eight registers themselves, with 332 ps of
slew at the typical corner.

The tree now has a buffer behind each gate, a tap for each macro group in its own region and within
300 um where one is early enough, a rule of double width and spacing on every clock net above the
leaves, and a split of any clock net over eight loads (``flow/cts.tcl``). Its estimates use Metal4 and
Metal5 at sign-off's corner scale.

Channel
-------

With the new tree and estimates at channel 120 um (run ``cts_trial``), global routes after repair missed
setup by 1.362 ns on one net: the read bus's last gate, ``sg13g2_nand4_1``, drove the reader's result
register 291 um away over a route that went down between the banks into the south band and back, 0.505 pF.
That was one of 92 nets whose route reached more than 300 um beyond their pins. The issue registers' nets,
which had extracted at up to 0.74 pF in ``route_detail``, were among them, with detours of up to 1.2 mm.

Counting the global route's segments across the channel at x = 800 to 1000 um gave 507 on Metal3 and
Metal5, 376 distinct nets, against about 420 free tracks in its 101 um. The plan had counted 250 nets,
but repair buffers split the issue words into fanout trees whose branches run side by side. The channel
went to 150 um, taken from the two bands, and a report of detours now follows each global route
(``route_global_detours.txt``).

.. list-table:: Global routes after repair, slow corner for setup, fast for hold
   :header-rows: 1

   * - Run
     - Channel
     - Detours over 300 um
     - Setup WNS
     - Hold WNS
     - ``clk`` registers (mean)
     - Macro lead
   * - ``cts_trial``
     - 120 um
     - 92
     - -1.362 ns
     - +0.055 ns
     - 1.916 to 2.638 ns (2.170)
     - 0.072 to 0.294 ns
   * - ``channel150``
     - 150 um
     - 20
     - +0.098 ns
     - +0.055 ns
     - 1.907 to 2.296 ns (2.122)
     - 0.213 to 0.335 ns
   * - ``channel170``
     - 170 um
     - 11
     - +0.033 ns
     - +0.046 ns
     - 1.864 to 2.366 ns (2.115)
     - 0.193 to 0.428 ns

At 150 um the bands stand at about 70% after placement and the global route has no overflow. 170 um
removed nine more detours but gave less slack and a wider clock spread, so 150 um was kept.

Routed A0 (run route_a0)
------------------------

The flow of commit f8f3978 (ECO stage of that commit) with the channel at 150 um took the design through detailed routing in
2 h 29 min on eight threads. The first detailed route ended with no violation, and the antenna rounds then
ran as follows::

    antenna round 0: 78 violations      detailed route after it: 8 violations
    antenna round 1: 13 violations      detailed route after it: 16 violations
    antenna round 2: 3 violations       detailed route after it: 24 violations (shorts)
    antenna violations after routing: 1

Each round's reroute started from about 10,000 violations and took 30 to 45 minutes, and its last passes
stalled on a few shorts on Metal4, so the route stage left 24 shorts. Timing on the routed database,
extracted as sign-off extracts it, before the ECO stage::

    slow  setup WNS   0.255 ns hold WNS   0.097 ns
    fast  setup WNS   3.249 ns hold WNS   0.018 ns

ECO stage
---------

The ECO stage (``flow/eco.tcl``) is now in the chain and the final stage reads its database. Cells that
it neither adds nor resizes are locked around legalization. It added 47 cells and routed 81 nets again,
and its detailed route cleared the route stage's shorts down to 6. Its antenna check then found 13 nets,
and one more repair and route left 10 violations and 2 antenna nets, in 62 minutes in all.

Of the 47 cells, 36 came from ``repair_design``, which found no slew or capacitance miss on the extracted
parasitics but 23 nets over the fanout limit of eight. The loads over the limit are the route stage's
antenna diodes, which the resizer counts and sign-off does not. It split those nets with
``sg13g2_buf_1`` cells on estimated wires, and one, ``fanout6154``, came to 0.217 pF and 1.2 ns on the
worst path (``issue_valid[0]`` to ``reader_row[7]``). Setup fell from +0.255 to -0.492 ns::

    func constraints, extracted parasitics as sign-off reads them
    slow  setup WNS  -0.492 ns hold WNS  -0.024 ns
    fast  setup WNS   3.158 ns hold WNS  -0.029 ns

``repair_design`` is now out of the ECO stage (commit after this run); the routed database of this run
was not rebuilt with that change.

Clock tree on the routed database (``build/mbr/reports/final_clock.txt``), with the caveat of the next
section: 108 clock nets were open and only partly extracted::

    registers 7883: earliest 1.514 ns, mean 1.740 ns, latest 2.021 ns
    macros 10: lead the register mean by 0.137 to 0.335 ns

.. list-table:: Before and after, slow corner unless noted, extracted as sign-off extracts
   :header-rows: 1

   * - Figure
     - ``route_detail`` (71a9e57)
     - ``route_a0``, before ECO
     - ``route_a0``, final
   * - Setup WNS
     - -1.015 ns
     - +0.255 ns
     - -0.492 ns
   * - Hold WNS, fast
     - -0.325 ns
     - +0.018 ns
     - -0.029 ns
   * - ``clk`` registers, earliest to latest
     - skew 1.701 ns, insertion 3.475 ns (nominal extraction)
     - 
     - 1.514 to 2.021 ns
   * - Macro lead
     - -0.694 to -0.158 ns
     - 
     - 0.137 to 0.335 ns
   * - Detailed route violations
     - 0
     - 24
     - 10
   * - Antenna nets (flow's check)
     - 11
     - 1
     - 2

Sign-off of run route_a0
------------------------

``signoff run signoff/mbr.toml -j 8 --record`` on this database (``runs/signoff_a0.rst``) passed the clock
checks that had failed, the spares and the tie net, and brought electrical to 5 pins and antennas to 2 nets.
It also found what the flow had not::

    FAIL  lvs  9 of 11 items passed
        fail opens: 108 opens: clock_west_gates_out_tree_0_12 is in 2 pieces, ...
        fail shorts: 1 shorts: VSS [_13502_/VSS (261.84, 1060.29)] with issue_bank[15] ...
    OPEN  parasitics  108 of 33389 loaded nets have no or partial parasitics: pclk, clock_trunk_out, ...

The 108 nets are clock nets that carry the rule of double width and spacing: the detailed router left each
in two pieces. The flow's own extraction and ``checks/clock_tree.py`` timed them on what was extracted, so
the routed clock figures above rest on incomplete trunk parasitics and are not a measurement of the tree.
The rule is now out of ``flow/cts.tcl``. The short is at one of the ten routing violations that the ECO
stage left.

Run route_next
--------------

The flow of commit a0a00ee, with clock nets on the default rule and no ``repair_design`` in the ECO stage,
routed in detail from commit 2f404c6 and went through the ECO stage of commit 9567865.

After repair on global routes setup was -0.157 ns on two endpoints and hold +0.054 ns at the fast corner;
the registers' clock arrived between 1.929 and 2.422 ns (mean 2.217 ns) and the macros led the mean by
0.205 to 0.307 ns.

The route stage took 2 h 36 min (``build/mbr/logs/route.time``). Its first detailed route took 1 h 57 min:
the count fell to 130 violations by the 16th pass and then moved by single passes of 5 to 19 minutes, each
on one thread, and ended at 4 after 30 passes. The three antenna rounds took 20, 5 and 6 minutes (53, 9
and 2 nets), and the last left 2 antenna nets and 8 shorts (16 markers)::

    Short  net:VSS net:net3642  (426.1400, 555.0950) - (426.3400, 555.7000) on Layer Metal4
    Short  net:VSS net:net3820  (381.0200, 555.5150) - (381.2200, 555.7000) on Layer Metal4

Every short lies within 0.6 um of bank 0's pin edge (y = 555.7 um), on Metal4, with the bank's own
``VSS!`` pins, which run upright on Metal4 from that edge into the macro, on nets that do not connect to the
bank. Route_a0 left 24 markers of the same kind after its antenna rounds. The router drops onto Metal4
inside the macro outline there. The ECO stage now holds Metal4 off every macro outline while it routes,
and gives the nets of the route stage's violations new wires.

ECO stage (13 minutes): extracted as sign-off extracts, setup was +0.413 ns and hold -0.003 ns before the
stage; it added 24 hold buffers and rerouted 50 nets, its detailed route went from 139 violations to none
in six passes, and one antenna round took the two antenna nets to none.

Sign-off of that database (``signoff run signoff/mbr.toml -j 8 --record``, 23 minutes) passed antenna,
routing, LVS, DRC, electrical and slack (setup +0.414 ns, hold +0.042 ns) and failed them only on the
pending rows that said they fail. One check stayed open::

    OPEN  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1 of 33441 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0]_1063

and ``checks/clock_tree.py`` read 0.610 ns of skew against 0.6 ns: the latest registers (2.475 ns) were
three gated branches of queue 3 and the earliest sink a bank macro (1.865 ns), which leads on purpose.

- Skew. The ECO stage now sizes up, on the extracted parasitics, the buffer behind each clock gate whose
  registers arrive more than 0.56 ns after the earliest sink, and keeps a round only if the latest sink
  comes earlier: sg13g2_buf_8 took the three branches from 2.472 to 2.435 ns, and a second size
  (sg13g2_buf_16) brought the worst back to 2.472 ns, so it was taken back. Routed, the skew was 0.581 ns.
- Parasitics. The tie net of spare group ``g_spare_core[53]`` extracts in two parts, the tie cell's pin on
  one and its eight loads on the other, while LVS finds it joined: the tie's Metal2 path ends where the
  loads' path starts, on a load pin's via, and the extraction does not join them there. The same split
  came back when the ECO stage routed the net again in place, and when the design was read back from its
  DEF. The ECO stage now finds such nets with ``report_parasitic_annotation`` and moves their tie cell one
  row, so that the router joins it another way.
- Antennas. The second ECO run's single antenna round left one net on Metal3 at a ratio of 269.8 against
  200; the rounds now repeat while a net breaks the rule.

An experiment from the same global routes, with Metal4 held off the macros in the route stage as well
(4 threads, stopped at the 11th pass with 413 violations), had its violations at the west mouth of the
channel, where it meets the west column beside bank 0's north-west corner (x 200 to 400 um, y 400 to
600 um): the pass counts followed route_next's, so the blockage alone does not shorten the first detailed
route. That corner is where the channel's nets turn into the west column.


Sign-off with the wires ordered (run route_next, final stage of commit 2346284)
-------------------------------------------------------------------------------

The parasitics check's tool row was tried again with sign-off 1.6d on the database of run route_next and
failed as before (``signoff run signoff/mbr.toml --only parasitics``, 63 s)::

    OPEN  parasitics   0 of 3 items passed, 63 s
            fail slow_1p08V_125C: 1 of 33441 loaded nets have no or partial parasitics (unrouted or open?):
            scan_out[0]_1063 [open: tool: ...]

Diagnosis. The detailed router writes a net's wire as loose paths, and the extraction orders them into
trees from the driver before it builds the RC network. ``odb.orderWires`` on a copy of the database (the
same ordering) gives that net two trees: one from the tie pin down Metal2 to (228.000, 1113.000) um, the
other from a load pin at (230.400, 1113.000) um, which passes through that same point on Metal2 and carries
the other seven loads. The ordering does not join two paths that meet end to end on one point, so the
extraction sees two parts, while LVS, which reads the shapes, sees one net. The cause is in the wire's
encoding, not in the extractor's rules: the earlier fixes (routing the net again, moving the tie cell,
reading back from DEF) each gave the router another chance to write the same kind of joint.

Fix. ``flow/wire_order.py`` runs at the head of the final stage: it orders a copy, and every net that the
copy leaves in parts is written again in the database as one tree from its driver, joined at the points
that its paths share, with the router's own segments, vias and patches. A first version kept the ordered
copy for every net; the ordering drops the router's patches, and sign-off's routing check then read 7,650
minimum-area markers on Metal2, 1,602 on Metal3 and 537 on Metal4, so only the nets left in parts are
rewritten now. On route_next that is the one tie net (``reports/wire_order.txt``)::

    joined: scan_out[0]_1063: 2 trees after ordering, written again as one tree from its driver with the
    same 25 segments and vias and 5 patches

A DEF of the result differs from the ECO stage's DEF in that net's routing statement only, and an
extraction with sign-off's rules and via resistances gives it one RC tree from the tie pin to its eight
loads.

Stricter antenna deck on the signed-off A0 (final stage of commit 2346284)
--------------------------------------------------------------------------

The kit's antenna deck credits a gate's net with a diode even where the diode joins the net only through a
higher metal, which does not protect the gate while the lower metals are etched. A copy of the deck made at
run time (not kept in the project) drops that credit: in ``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``
the diode flag is set to 0, each ratio is set to 0 where the gate's own net has a diode of more than
0.16 um2 at that layer, and ``script_dir`` points at the kit's folder. Run on ``build/mbr/final.gds`` with
``klayout -b -r strict.drc -rd input=... -rd topcell=mbr -rd report=antenna_a0.lyrdb`` (8 minutes, 15
threads), it marks nine gate shapes on four nets (one ratio a net), on Metal4 or Metal5 and the layers above::

    first gate shape (x, y) um   worst cumulative ratio    limit
    (102.86, 19.71)          201.7 (Metal1 to Metal5)  200
    (353.48, 1217.86)        200.6 (Metal1 to Metal4)  200
    (974.60, 1355.30)        200.1 (Metal1 to Metal4)  200
    (1969.98, 1249.43)       207.0 (Metal1 to Metal4)  200

(two, two, three and two marked shapes). All lie at 200.1 to 207.0, within
the ratio of 220 that may stand against the limit of 200 for such gates, and none is on a net into a
macro. Sign-off's antenna check and the kit's own deck pass the same GDS.
