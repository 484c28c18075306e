top-route-2: the top's global route on the trunk tree
=====================================================

The route stage of ORFS ran on top-cts-2's database (commit 851c495 for the
second attempt), eight threads. Neither attempt reached detailed routing
before this record was written.

First attempt
-------------

The new layer reserve was first given as ``FASTROUTE_TCL``, which the flow
reads only at the floorplan, so the route ran with the stock reserve of a
quarter on every layer (M6 derated by 32 %). Its extra iterations had not
removed the overflow after 90 minutes, and it was stopped.

Second attempt
--------------

The reserve now comes from ``PRE_GLOBAL_ROUTE_TCL``, 0.2 on M2 to M4 and 0.1
on M5 to M7::

    M2         Horizontal    4828240       3799594          21.30%
    M4         Horizontal    4081335       3063119          24.95%
    M6         Horizontal    2949202       2585354          12.34%
    M7         Vertical      2966650       2620198          11.68%

With ten congestion iterations and ``-allow_congestion``, the router ran its
ten extra iterations over and over for an hour (3,591 s, 70 rounds of
ten) and ended with congestion::

    M2             3799594        941829           24.79%             0 /  0 /  0
    M4             3063119        648941           21.19%             1 /  0 /  2
    M5             3366084        119745            3.56%             0 /  0 /  0
    M6             2585354        455262           17.61%             2 /  0 / 969
    M7             2620198          5641            0.22%             0 /  0 /  0
    Total         19459698       2834376           14.57%             3 /  0 / 971
    [WARNING GRT-0115] Global routing finished with congestion.

The die is 6.6 times as wide as it is high, and nearly all its traffic runs
along the row, so the three horizontal layers carry it while M5 and M7 stay
almost empty. The congestion reports that the router wrote every five
iterations name 14 to 223 congested cells, mostly horizontal. In the one
from 22:02, 30 of 62 lie at x 480 to 520 um and y 40 to 60 um, beside the
inner weight bank of the west pair and the array between the pairs. In the
one from 22:26, 17 of 25 lie at the same x in the channel under the
partition row (y 80 to 100 um), and most of the rest elsewhere in that
channel, where the trunk's double-width nets run with the egress buses.
The stage went on into the repair after global routing: repair_design
inserted 255 buffers, and the incremental global route that follows it
stopped on congestion (GRT-0116), since only the first route was allowed to
end congested. The stage ended there, without a 5_1_grt database.

Not reached
-----------

Timing after global routing, detailed routing, GDS, extraction and the
top's sign-off did not run. The next attempt needs room at those two
places: a wider gap between the weight bank pairs and the array, and a
channel under the partitions higher than 10 um, or the trunk on M6 and M7
only.
