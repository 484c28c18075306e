top-cts-1: the top's first clock tree and global route
======================================================

The top's first clock tree was built on top-place-7's repaired database
(RTL of f268af2, hooks of fb1ebe6) with the partition's clock-tree views.
The stock tree builder ran with the SRAM clock pins taken off the tree
(``pre_cts.tcl``) and hung on nearby register-tree leaves afterwards
(``post_cts.tcl``), clock wires estimated on M5, and timing repaired on the
built tree at WC and BC with the constraints read again. All figures use
placement parasitics, the partition's clock-tree views and the SRAMs'
typical views, so they are estimates.

Repair after the tree took 69 minutes and inserted 18,185 hold
buffers without closing hold::

    [WARNING RSZ-0066] Unable to repair all hold violations.
    [INFO RSZ-0032] Inserted 18185 hold buffers.
    after repair, WC: setup WNS -509.2 ps, TNS -43692.1 ps, hold WNS -135.2 ps
    after repair, BC: setup WNS -109.1 ps, TNS -194.0 ps, hold WNS -120.1 ps

Cause: the tree
---------------

``report_clock_latency`` on the repaired database (WC, propagated clocks)::

     689.77         network latency g_column[3].u_reorder/u_sram/u_macro/rclk
             966.90 network latency u_seq/group_rel[4][5]$_DFF_P_/CLK
     689.77  966.90 latency
             277.14 skew

The tree builder made two trees. The macro tree holds the partitions' clock
pins and the clock gates, and reaches the partition pins at 480 to 545 ps
through five BUFx12 in series on each side of the die (about 36 ps
each). The register tree starts behind nine delay buffers (about
200 ps) that balance it to the partitions' 292 ps of internal insertion
from their views, and then adds its own long trunk, so its leaves sit at
760 to 950 ps. Gated branches hang from the macro tree and arrive up to
230 ps before the ungated flops beside them, which is where the scan hops
from queue entries to their neighbours miss hold by 135 ps. The flat run
below gives the same picture across the hierarchy.

Flat timing (``scripts/flat_timing.py`` on this database with estimated top
parasitics and the routed partition's SPEF, development figures):

.. list-table::
   :header-rows: 1

   * - group
     - core_clk arrival, SS (ps)
     - core_clk arrival, FF (ps)
   * - top flops
     - 792.5 to 966.8
     - 488.0 to 608.6
   * - top SRAMs
     - 780.3 to 961.3
     - 468.4 to 604.5
   * - partition flops
     - 734.5 to 857.3
     - 428.4 to 530.2
   * - insertion / skew
     - 966.8 / 232.3
     - 608.6 / 180.2

The specification allows 600 ps of insertion and 100 ps of skew across the
hierarchy.

Three tree-only trials from the same placement (no repair, hook reports
only) added ``-balance_levels`` to the builder, then clock wires estimated
on M6 and M7, then 120 um between buffers. Register skew rose to 561, 564
and 504 ps, so the option was dropped. The stock builder does not balance
the clock gates' branches against the free ones on this floorplan; the
next tree will be a placed trunk with one tap per partition column, the
partition pins fed ahead of the top's flops by the partitions' own
insertion.

Two tree-only trials of such a trunk were run with a script that is not in
the flow yet: BUFx12 repeaters from the clock mux up to the channel under
the partition row and then in halves to a tap under each partition, each
tap driving its partition's pin and, through delay buffers, column nets for
the top's clock gates and flops, with the tree builder working only below
the column nets and the gates' outputs. With repeaters every 90 um and
every 120 um the partition pins were reached at 447 and 441 ps, about
0.45 ps a micron over the 660 um from the pin to the outer taps plus 90 ps
in the pad and the mux. With the partitions' own 256 to 318 ps, no tree of
such wires meets 600 ps of insertion. Below the column nets the builder
gave the top's sinks 595 to 1,046 ps, 380 ps of skew. The trunk needs the
upper layers (M6 and M7 have 40 % less resistance than M5) and smaller
column regions before it goes into the flow.

Setup misses after the tree were of two kinds. Scan paths into the
partitions' ``scan_in`` pins (-508 ps) were timed against the core clock
because the flow leaves ``scan_en`` free; shift runs at 10 ns, so the flow
now drops their setup after the tree (d2467d7). ``m_axis_tready`` to the
skid register (-145 ps) follows from its 400 ps budget counting from a mean
arrival that the gated branches pull late.

Global route
------------

The stock global route of this database ran for over two hours of overflow
iterations. A five-iteration probe with ``-allow_congestion`` read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3489700       1056755           30.28%             9 /  0 / 61920
    M3             3931929        811847           20.65%             1 /  6 / 43175
    Total         17446619       3170655           18.17%            19 /  9 / 115279

Nearly all overflow lay in cells of no capacity at y = 125 to 170 um, on
lane nets (``p5_rx1_data[27]``, ``p0_tx0_data[22]``) and the nets of their
port buffers. The flow had buffered all 1,072 lane ports, and the buffers
sat below the partition row, so each lane net crossed the partition's
M1 to M6 obstruction twice. ``flow/echinus_a2a/lane_nets.tcl`` now keeps
the lane nets bare from the die pin to the partition pin above it (a hook
before global placement, so port buffering skips them). Applied to this
database it removed the 1,072 buffers, and the same probe read::

    M2             3489700        874571           25.06%             2 /  0 / 129
    M4             3034727        613579           20.22%             2 /  0 / 182
    M6             1999663        460337           23.02%             4 /  0 / 1007
    Total         17446619       2716258           15.57%            9 /  0 / 1331

The rest lies around the die's centre (x = 450 to 650 um), on the
streaming inputs, the accumulator and the weight banks' read data.

The flow's own global route of that database (15 congestion iterations,
``-allow_congestion``, no timing repair) took 59 minutes and ended with 663
of overflow, 555 of it on M6::

    M2             3489700        914297           26.20%             1 /  0 / 52
    M4             3034727        625453           20.61%             2 /  0 / 56
    M6             1999663        410220           20.51%             4 /  0 / 555
    Total         17446619       2787217           15.98%             7 /  0 / 663
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%

The flow's incremental route after it then stopped with GRT-0116, because
it does not take ``-allow_congestion``. The top has therefore no detailed
route, GDS or sign-off run yet. The next route lowers the layer adjustment,
as the router suggests, and spreads the centre's cells.
