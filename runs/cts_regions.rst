Regional clock tree
===================

The trunk from the port feeds one buffer for each region of the floorplan (south band, west column, channel,
north-west corner, north band). Each region has a root for its clock gates and one for its registers. Delay
buffers ahead of each root bring the mean arrival of the registers behind it, gated ones through their gate,
to the latest group's. The macro branch then taps the tree where the macros lead the register mean.

Runs
----

In the first run the builder made the clock gate trees too. It takes the gates for macros and forms no
clusters, so its leaves drove up to 16 gates, and with no buffers behind the gates a gate drove registers
500 um away::

    clkbuf_4_7__f_clock_west_gates (sg13g2_buf_16) in 2.144 slew 0.173 fanout 17 at 179,400
    g_queue\[2\].u_queue.g_head_gate\[4\].u_gate.u_gate (sg13g2_slgcp_1) in 2.327 slew 0.044 fanout 7 at 200,374
    g_queue\[2\].u_queue.g_head_gate\[4\].bits\[0\]$_DFF_P_ (sg13g2_sdfrbpq_1) in 3.562 slew 1.462 fanout 9 at 572,170

In the second run the gate trees are cut by location, eight loads a buffer, and the builder makes the trees
behind each gate. Group means after balancing lay within 0.06 ns (2.737 to 2.800 ns).

``checks/clock_tree.py``, slow corner, func (shift gave the same):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Register mean (ns)
     - Macro lead (ns)
   * - Single tree (first run)
     - 3.000
     - 1.209
     - 2.405
     - 0.152 to 0.331
   * - Regions, builder's gate trees
     - 3.562
     - 1.284
     - 2.678
     - 0.226 to 0.400
   * - Regions, gate trees by location
     - 3.392
     - 0.874
     - 2.801
     - 0.111 to 0.283

At the fast corner the last tree has 1.637 ns of insertion and 0.406 ns of skew.

The stage with gate trees by location, the pclk tree and the tap chosen three times was run again on the
latest synthesis, whose placement has a slow WNS of +0.156 ns. ``checks/clock_tree.py build/mbr/cts.odb``
after repair and legalization:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion (ns)
     - Skew (ns)
     - Register mean (ns)
     - Macro lead (ns)
   * - func and shift, slow
     - 3.059
     - 0.800
     - 2.676
     - 0.226 to 0.418
   * - func and shift, fast
     - 1.631
     - 0.489
     - 1.335
     - 0.051 to 0.194

Repair after the tree, functional constraints, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.033
     - +0.043
   * - fast
     - +3.207
     - -0.012

Hold repair added 4,356 buffers for 1,098 endpoints, and 14 ps of hold TNS remain at the fast corner. The
ten groups' means after balancing lie between 2.622 and 2.712 ns.

That run had 2,347 ``sg13g2_buf_16`` in the clock trees (106,000 um2), which the builder put at the root and
leaves of every tree behind a gate. With ``sg13g2_buf_8`` as the builder's root and leaf buffer the clock
buffers take 63,400 um2 instead of 113,700 um2, and the figures are:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion (ns)
     - Skew (ns)
     - Register mean (ns)
     - Macro lead (ns)
   * - func and shift, slow
     - 3.031
     - 0.778
     - 2.611
     - 0.167 to 0.358
   * - func and shift, fast
     - 1.608
     - 0.501
     - 1.296
     - 0.017 to 0.159

Setup WNS is +0.132 ns (slow) and +3.237 ns (fast), hold WNS +0.033 ns (slow) and +0.034 ns (fast), with no
negative slack left, on placement parasitics. The earliest sink is the clock pin of bank B5 at 2.253 ns. The latest register is again a head
register (``g_queue[2].u_queue.g_head_gate[4].bits[0]``) behind a gate whose registers lie on both sides of
the bank row.

Diagnosis
---------

The latest register is behind a head register's gate in the channel whose tree starts in the south band::

    clock_south_gates_tree_0_11 (sg13g2_buf_8) in 1.971 slew 0.155 fanout 9 at 617,151
    g_queue\[0\].u_queue.g_head_gate\[0\].u_gate.u_gate (sg13g2_slgcp_1) in 2.267 slew 0.174 fanout 9 at 537,578
    clkbuf_0_g_queue\[0\].u_queue.g_head_gate\[0\].gated_clk (sg13g2_buf_16) in 2.898 slew 0.570 fanout 2 at 638,196
    g_queue\[0\].u_queue.g_head_gate\[0\].bits\[3\]$_DFF_P_ (sg13g2_sdfrbpq_1) in 3.392 slew 0.104 fanout 5 at 508,593

The registers of one head are placed partly in the south band and partly in the channel (of the head
registers, 155 lie in the south band, 57 in the channel and 40 in the west column), so one gate's registers
are 400 um apart across the bank row. The north band's gated group sets the target at 2.79 ns, 0.4 ns later
than the next group, and every other group is delayed to it, which puts the insertion over 3.0 ns.

Next
----

Keep the heads at the channel's mouth by a placement region, as the plan places them, or give each clock gate
of a head one copy for each side of the bank row, so that no gate drives registers 400 um apart. The same scatter is the cause of the routing overflow (see the first routing
record). The macro lead stopped at 0.20 ns because the tap was chosen with the branch's delay measured from
the port: the tap has to be chosen again after the first measurement with the tap's own arrival.

Not checked
-----------

The clock-path slew at every pin was not measured, because the SDC sets no clock-path slew limit.
