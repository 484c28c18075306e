top-route-3: the top with its weight banks on the south edge
============================================================

The top was synthesized, placed, given its clock trunk and routed on the
floorplan of commit 08f325b, with the partition's clock-tree views of the
frozen RTL (views_cts, placement parasitics), eight threads for the
partition and six for the top side by side. The partition's views and the
SRAMs' typical views make every figure here an estimate.

Cause
-----

top-route-2 ended its global route with an overflow of 971, 969 of it on
M6, beside the west weight bank pair and in the channel under the
partitions. With a logic height of 100 um, the 84 um weight banks stood
directly under the 10 um channel, so the traffic along the row had 6 um
below them and the channel above them, where the banks block M1 to M4.

Fix
---

* The weight banks stand on the south edge (``flow/echinus_a2a/floorplan.tcl``),
  so the row's traffic passes above them in a corridor of about 40 um on
  every layer.
* The logic height below the row is 136 um (``TOP_LOGIC_HEIGHT``), which
  makes the die 1119.8 by 205.2 um (it was 168.5 um high).
* The array's gap between the bank pairs is 120 um, so the AXI4-Stream pins
  at the centre of the south edge lie in it.

Result
------

Placement (top-place-9, SS, func, placement parasitics, ideal clocks,
``flow/common/report_placed.tcl``)::

    wns max -4.26
    tns max -24.46
    worst slack min 20.65

Clock tree and repair (top-cts-3)::

    clock balance: partition insertion 230.7 to 293.1 ps at SS, target 715.5 ps, window 25.0 ps
    clock balance: 477 delay stages; leaf means 703.5, 708.5, 736.7 and 756.9 ps at the minimum, 10th and 90th percentile and maximum
    before repair:
    worst slack max -163.84
    worst slack min -70.43
    [INFO RSZ-0032] Inserted 5822 hold buffers.
    after repair, WC: setup WNS -0.6 ps, TNS -0.7 ps, hold WNS 0.2 ps
    after repair, BC: setup WNS 142.0 ps, TNS 0.0 ps, hold WNS -1.8 ps

The trunk reaches ``u_port0/core_clk`` at 454.4 ps at SS with placement
parasitics: 63.1 ps to the trunk's root buffer, then five BUFx24 stages of
80 to 87 ps each on 150 um of wire, and 51.5 ps for the last.

Global route (top-route-3), in 56 s where top-route-2 took an hour::

    M2             5145795        893143           17.36%             0 /  0 /  0
    M3             5405439        636160           11.77%             0 /  0 /  0
    M4             4099513        664206           16.20%             0 /  0 /  0
    M5             4486577         86506            1.93%             0 /  0 /  0
    M6             3412447        399086           11.70%             0 /  0 /  0
    M7             3454698           544            0.02%             0 /  0 /  0
    Total         26004469       2679645           10.30%             0 /  0 /  0

The repair after the global route ended at -6.7 ps setup (29 endpoints,
TNS -92.5 ps) and inserted 2,506 hold buffers (``RSZ-0032``) in 67
minutes; the top then had 124,847 instances.

The project's floorplan check on the placed top (``scripts/check_floorplan.py``)
fails two items: the outer weight banks 0 and 3 face the open area beyond
their pair, as the floorplan sets them, while the placer put most of the
cells on their nets on the array's side. A trial with every bank's pins
towards the array and a 20 um channel inside each pair (top-place-10) moved
the failure to bank 2 and to the reorder bank of column 3, since the
weight banks share their address and write nets; it was stopped after
placement.

Detailed route
--------------

The detailed route started at 05:46 on six threads. Its first iteration
took about 70 minutes and ended with 44,704 violations; the second stood at
12,621 violations at 80 % when this record was written, two hours in.
