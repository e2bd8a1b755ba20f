Flow timing against sign-off
============================

On the routed database of run ``route_detail`` (commit 71a9e57) the flow read setup at -0.595 ns on its own
extraction and sign-off read -1.015 ns. Every repair margin before routing rests on the flow's figures, so
the flow now times the design as sign-off does. Run ``correlation`` took that one database through both and
changed one thing at a time.

Causes
------

Sign-off's parasitics step extracts with the kit's OpenRCX rules, sets the cut resistance to 20 ohm on
``Via1`` to ``Via4`` (22 on ``Cont``), and scales the extracted capacitance by 1.12 for the slow corner and
0.88 for the fast corner (the ``*C_UNIT`` line of each SPEF). The flow had extracted with the platform's
rules at its own 2 ohm cuts and one capacitance for both corners. Sign-off also times the standard cells with
the platform's Liberty, release 0.1.3, where the flow read the kit's release 0.1.4. Their tables differ.

``flow/parasitics.tcl`` now extracts as sign-off does, in ``flow/final.tcl``, ``flow/extract.tcl`` and
``checks/clock_tree.tcl``, and the flow reads the platform's Liberty from synthesis on.

.. list-table:: Routed database of run route_detail, func mode
   :header-rows: 1

   * - Timing
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Setup, fast
   * - Flow, own rules, kit Liberty (before)
     - -0.595
     - 
     - -0.422
     - 
   * - Flow, sign-off's extraction, kit Liberty
     - -1.220
     - -0.064
     - -0.356
     - 2.960
   * - Flow, sign-off's extraction, platform Liberty
     - -1.015
     - -0.028
     - -0.325
     - 3.044
   * - Sign-off (run signoff_a0)
     - -1.015
     - -0.028
     - -0.325
     - 2.953

Slack in ns. Setup at the slow corner and hold at both corners now agree to the picosecond. Setup at the
fast corner differs by 91 ps on a path with 3 ns to spare, which nothing here depends on.

Estimates before routing
------------------------

The placement estimates of the same database read setup +0.470 ns and fast hold +0.026 ns, against
-1.015 and -0.325 ns at sign-off. The estimates carry no coupling, and coupling is 54% of all extracted wire
capacitance here. Nets of over 0.1 pF extract 19% above their estimates at the median and 53% at the 90th
percentile. ``set_estimate_rc`` gives every estimate sign-off's corner scale and cut resistance with
``COUPLING_SCALE`` on top.

.. list-table:: Placement estimates of the same database, slow corner
   :header-rows: 1

   * - ``COUPLING_SCALE``
     - Setup WNS
     - Setup TNS
   * - 1.0
     - +0.062
     - 0
   * - 1.2
     - -0.947
     - -15.2
   * - 1.35
     - -1.849
     - -70.0

At 1.2 the estimate comes within 68 ps of sign-off's setup, and the flow uses 1.2. The steep rise with
scale comes from long nets behind ``sg13g2_buf_1`` fanout buffers, whose slew grows with their load. Hold
on estimates stays 0.3 ns better than at sign-off, because the routed clock tree was slower than its
estimate (see ``runs/clock_tree.rst``).

Not checked
-----------

Typical-corner timing was not compared. The SRAMs' 512x64 slow view that sign-off reads corrects one
``max_capacitance`` unit. The flow reads the kit's file, which affects only a capacitance limit on macro
pins.
