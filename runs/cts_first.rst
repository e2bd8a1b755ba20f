Clock tree, first run
=====================

We built the ``clk`` tree with the tree builder's own topology over the whole core, with the ten macro clock
pins taken off the net and hung afterwards on a branch of their own. The builder ran with clusters of eight,
a buffer every 400 um, ``sg13g2_buf_8`` in the tree and ``sg13g2_buf_16`` at the root. A run with a buffer every
100 um had given paths of 20 ``sg13g2_buf_16`` and 3.6 ns of insertion, so that distance was dropped first.

Results
-------

``checks/clock_tree.py build/mbr/cts_tree.odb``, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion (ns)
     - Skew (ns)
     - Register mean (ns)
     - Macro lead (ns)
   * - func, slow
     - 3.000
     - 1.209
     - 2.405
     - 0.152 to 0.331
   * - func, fast
     - 1.690
     - 0.727
     - 1.339
     - 0.131 to 0.261

Shift mode gave the same figures. After the tree, repair at both corners gave a slow setup WNS of +0.589 ns
and hold WNS of +0.036 ns (slow) and +0.028 ns (fast), with 6,680 hold buffers (2.2% of the area), most of
them on the macro inputs::

    [INFO RSZ-0046] Found 2082 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -1.028 | -315.243 | u_buffer.u_sram.u_low/A_DIN[48]
    [INFO RSZ-0032] Inserted 6680 hold buffers.

Diagnosis
---------

The tree's branch points fall on the macros, and legalization moved every one of them into the channel.
The bands were then reached over long wires from there, for example a leaf buffer in the north band driven
from the channel::

    clkbuf_7_58__f_clk (sg13g2_buf_16) in 1.614 slew 0.218 fanout 9 at 638,665
    clkbuf_leaf_170_clk (sg13g2_buf_8) in 2.081 slew 0.492 fanout 5 at 381,1383

The builder also put two buffers behind every clock gate, so the 4,508 gated registers arrived about 0.45 ns
after the 2,472 ungated ones (gate 0.23 ns, two buffers 0.28 ns). The sessions with both modes loaded as
separate modes lost the port delays' reference pins (input hold of -2.3 ns at ``scan_in`` paths), so the flow
now loads the two corners and reads the modes one after the other.

Fix
---

One tree for each region of the floorplan and for each kind of sink (clock gates, registers), fed from a
trunk, with delay buffers ahead of the early roots. See the record of the regional clock tree.
