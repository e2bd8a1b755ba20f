Register block reset crossings
==============================

Cause
-----

Two faults of the register block let a reset of one domain split a capture in the other.

- The ``pclk`` copies of core state (status bits, ``READER_PICTURE``, the counts) and the ``pclk`` half of
  the skip handshake were cleared by the core reset as seen in ``pclk``, which asserted asynchronously,
  while ``apb_prdata`` and ``apb_pslverr``, which only ``presetn`` clears, sampled them. A read of
  ``DROP_STALE`` at 0x7FFF cut by ``rst_n`` about 0.1 ns before the setup edge could return a value such as
  0x7F00, and a write in that window could capture a metastable ``apb_pslverr``.
- ``skip_request`` and the four bits of ``skip_picture_held``, cleared by the core reset only, took their
  load enable from ``apb_pready`` and ``apb_pslverr``, which ``presetn`` clears asynchronously, and from bus
  inputs that change with it. A ``SKIP`` write cut by ``presetn`` could raise the request with a picture
  that mixed the old and the written one, so the core could skip the picture it was walking.

Mend
----

- ``u_core_reset_seen`` is a ``reset_sync`` with ``SYNC_ASSERT``: it samples ``rst_n`` in two ``pclk``
  flops, so every register that it clears changes just after a ``pclk`` edge, and the APB response
  registers sample settled values.
- A core reset clears a Gray word at once, which a synchronizer can take as a mix of old and new bits. The
  picture number and the counts pass one more register (``*_gray_read``) before the read, and the seen
  reset has cleared it by the time a mix could arrive.
- The picture of an accepted ``SKIP`` write is loaded into ``skip_written_picture`` on the edge that ends
  the setup phase, from the bus inputs alone, and ``skip_accepted`` marks the write until its access phase
  ends and decides its response. The access phase sets ``skip_written``, a single bit, which raises the
  request one ``pclk`` edge later. The held picture follows ``skip_written_picture`` while no skip is
  pending and is frozen from the edge that raises the request, so it never depends on the request's own
  capture. ``SKIP_PENDING`` covers ``skip_written``, so a second ``SKIP`` write is refused at once.
- None of these registers is cleared by ``presetn``. The first form of the mend (commit 505801c) held the
  write in a ``skip_written`` that ``presetn`` cleared, so a register reset in the ``pclk`` cycle after a
  completed write dropped it: the reader stayed at the stalled macroblock and the core never went idle.
  The testbench's ``skip_resets`` test has four passes of that case, with ``presetn`` falling 0.1 to 0.82
  ``pclk`` cycles after the completing edge.

The handshake takes one ``pclk`` cycle more (about 170 to 220 ns) and the picture number and counts lag by
up to four ``pclk`` cycles; the Interface specification says so. The mend adds 42 registers, and A0's
utilization at floorplan goes from 54.07% to 54.29% (run r30).

Check
-----

A register-transfer simulation cannot show a capture that a reset splits, so ``checks/reset_crossings.py``
lists, on the synthesized netlist, every path from a register that an asynchronous reset clears into one
that it does not clear, with the APB inputs counted as registers that ``presetn`` clears. Each path needs a
reason in ``checks/reset_crossings.toml`` (A1's and B0's additional crossings in ``eco/`` and ``b0/``).

On the released register block (``rtl/`` of commit eeb8fe8)::

    presetn  apb_pready                         u_regs.skip_request            1   NO REASON
    presetn  apb_pslverr                        u_regs.skip_request            1   NO REASON
    rst_n    u_regs.drop_stale_gray_seen        apb_prdata                   136   NO REASON
    rst_n    u_regs.idle_seen                   apb_pslverr                    1   NO REASON
    RESET CROSSINGS FAIL: 23 of 198 crossings without a reason, 5 reasons that match no crossing

On the mended one, and on A1's and B0's synthesis with their additions (run r30)::

    RESET CROSSINGS PASS: 196 crossings, each with a reason
    RESET CROSSINGS PASS: 207 crossings, each with a reason
    RESET CROSSINGS PASS: 228 crossings, each with a reason

The check runs in CI for all three steppings and in each sign-off target's own checks. It judges reset
assertion only. A ``SKIP`` write whose setup phase ends while the seen core reset still holds the skip
registers returns OKAY and is not taken, as the Interface specification has a write during a core reset do.

Function
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - A0 bench, coverage, mutants (``make function``, commit 505801c)
     - 16 of 16 runs; 649 of 649 lines, 247 of 247 branches; 30 of 30 and 20 of 20 mutants caught
   * - A1 bench (``signoff run signoff/mbr_a1.toml --only lock,design,bench``)
     - 16 of 16 items
   * - Four-state simulation, A0 and A1
     - ``XCHECK PASS``
   * - A1 spare map (``make a1-spare-map``)
     - the patched A0 is equivalent to A1 at the patched endpoints; the A0 nets that the patches bind to
       were renumbered by the new synthesis, so ``eco/spare_map`` is regenerated
