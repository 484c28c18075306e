top-signoff-3: the constraint audit on the routed top
=====================================================

top-signoff-1 could not judge the constrained, clocks, sdc and exceptions
checks on the routed top, because the audit session at SS had not ended
after 180 minutes. top-signoff-3 ran those four checks alone (``--only``,
two jobs) on top-route-5, at the sign-off configuration of b710701
(patience 5), from a separate checkout whose build folder pairs the top with
port-signoff-2's partition views, as top-signoff-2 did. The audit took
9,150 s.

A full run of every check was started first and was stopped by the kernel's
out-of-memory killer after about ten minutes (its Python process held
12.8 GB while the partition's ECO and the top's placement ran beside it);
the checks it had passed by then are not counted here.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - items
   * - sdc
     - pass
     - 38 of 38 (periods, uncertainty, derates, budgets, drivers, loads,
       limits at three corners in both modes); the pending row is removed
   * - exceptions
     - pass
     - 3 exceptions, each with a reason and matching paths, no blanket;
       the pending row is removed
   * - constrained
     - fails one item
     - ``input_delay/shift``: the 16 lane clock inputs ``p<P>_rx<L>_lclk``
       have no input delay in shift mode (the early run's finding); every
       other item of both modes passes
   * - clocks
     - fails clock slew
     - 282 of 27,959 register clock pins over 60 ps at TT, worst 128.6 ps at
       ``g_column[6].u_reorder/slot_rel[0]``; port skew passes (21.9 ps at
       SS against 44.4 ps, 972 port registers)

Of the 291 register clock pins over 60 ps, 130 are the ``act_wr_data``
registers of the column ingress units, 7 are reorder SRAM read clocks, and
most others sit by the reduction and weight banks: registers on the leaf
nets on which top-route-5 hung the SRAMs' clock pins (74 fF on one such
leaf, 52 ps of wire to the SRAM). be97b91 gives each SRAM its own clock
buffer; it has not yet been routed.

Not run
-------

Every other check; top-signoff-2 ran the timing, IR and layout subset on
the same top.
