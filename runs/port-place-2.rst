port-place-2 and port-place-3: core-side inputs of the partition
================================================================

With the CRC fixed (port-place-1), the partition placed at WNS -122.7 ps
and TNS -15.4 ns at SS in ``func`` (port-place-2, RTL of 21:34). The failing
paths all started at core-side inputs, which the SDC budgets at 533 ps of
input delay, so only 355 ps remain inside the partition:

::

    Startpoint: win_flush (input port clocked by core_clk)
    Endpoint: g_lane_fifo[0].u_lane_fifo/read_pointer[3]$_SDFFE_PN0P_
    ... u_rx_framer ... u_lane_align ... g_lane_fifo[0].u_lane_fifo ...
                                   -122.73   slack (VIOLATED)

``ing_ready`` into the RX buffer (-111 ps, about 130 endpoints) and
``win_flush`` into the credit and framer logic (-68 ps) followed.

Cause: the budget assumes that every core-side input is registered at the
partition's edge, and the RTL used ``win_flush`` and ``ing_ready`` deep in
its logic.

Fix (commit 4592a2a): ``win_flush`` enters one flop at the edge; the RX
buffer stages the next word of each class from registered pointers and
computes both outcomes, so ``ing_ready`` only selects between them at the
end, in a module of its own so that synthesis keeps the structure. The TX
launch flops hold the complement, so each lane pin is driven straight from
a flop output.

======================  ============  ============
figure                  port-place-2  port-place-3
======================  ============  ============
WNS (ps)                -122.7        0.0
TNS (ps)                -15,407       0
worst setup slack (ps)  -122.7        +18.2
worst hold (ps)         +29.1         +24.5
cells                   33,342        34,134
======================  ============  ============

Both runs use ideal clocks and placement parasitics. port-place-3 was run
in a separate build folder with the flow of the time; the CI run repeats
the partition's placement at every landing. Not checked: clock tree,
routing, FF corner, shift mode.
