top-route-10: the top of 34cd8ad, clock tree and route
======================================================

The top of 34cd8ad (``s_axis_tready`` from registers), placed as in
top-place-13 in the main build, was taken through its clock tree
(``make top-cts FLOW_THREADS=12``) and its route (``make top-route``, on
fourteen threads) with port-route-4's final views, on the flow of 003870a.
The stop ended with the detailed route still running, so this record has
no routed database, ECO round, extraction or sign-off.

Clock tree (top-cts-4)
----------------------

40 minutes on twelve threads. From the tree stage's log:

========================================  ===================  ===================
figure                                    top-cts-3 (a296f20)  top-cts-4 (34cd8ad)
========================================  ===================  ===================
setup WNS at WC after repair              -61.1 ps             -46.1 ps
setup TNS at WC after repair              -9,751.9 ps          -4,799.8 ps
hold WNS after repair (WC / BC)           -29.2 / -36.9 ps     -63.2 / -43.3 ps
endpoints below the 15 ps hold margin     19,951               19,582
hold buffers                              9,639                5,438
========================================  ===================  ===================

The worst setup endpoint is the decoder's ``port_ready`` register
(-46.1 ps, -2.7 ps at placement with ideal clocks), whose data come from
the partitions' slot releases, launched about 300 ps later in the tree
than the top's own registers. The hold repair stopped at -63.3 ps on one
scan input (``u_reduce/count[59][0]``, SI) for the whole run
(RSZ-0064).

Global route
------------

No overflow after ten extra iterations (1,891,146 um, 11.05 % of the
resources), 24 minutes for the stage with its repair. The repair: 14
buffers for 17 slew misses, 90 buffers and 226 resizes for setup (391
endpoints); then the hold delay cells of ``pre_global_route.tcl``: 8,768
endpoints below 15 ps, 8,876 cells at 8,753 pins, 27 taken out again for
setup. After it, on global-route parasitics:

==================  ============  =============
figure              top-route-9   top-route-10
==================  ============  =============
setup WNS           -34.8 ps      -1.0 ps
hold WNS            -26.7 ps      -8.0 ps
hold TNS            -58.7 ps      -8.0 ps
==================  ============  =============

Detailed route: the hold cells at the pin
------------------------------------------

top-route-9's router stalled in its eighth iteration. Its DRC report
after the fifth iteration placed 103 of its 106 violations within 15 um
of column 4's reorder bank's lower left corner (M6 shorts and spacing
between the queue's gated clocks and ``hold_prefix_*`` nets, and M4
spacing at the bank's pins). Counting the hold prefix's cells on
top-route-9's global-route database gave 53 to 69 cells in the 10 um
square at each reorder bank's corner: ``pre_global_route.tcl`` put each
delay cell at its endpoint cell's origin, which for an SRAM input is the
macro's lower left corner, and the legalizer packed them there. Column
4's bank (R0) has its pins on that corner's edge. Commit 003870a starts
each cell at its pin instead.

Violations at the end of each iteration, on fourteen threads:

=========  ===========  ============
iteration  top-route-9  top-route-10
=========  ===========  ============
0          44,200       43,779
1          4,277        4,150
2          2,010        1,878
3          131          79
4          107          60
=========  ===========  ============

The iterations that route by guide tiles (4th and 5th here) still wait on
single tiles for 16 to 40 minutes while the other threads idle, and the
global router's congestion report after its fifth extra iteration still
places 101 of its 144 congested gcells beside the reorder banks of
columns 3 and 4 (x 440 and 708 um). Those banks stand across the
crossbar's horizontal traffic at the die's centre and block M2 to M4
over their 33.6 um height, and the 12 um channel above them is closed on
M2 and M4 for the clock trunk. At the end of the stop the router was in
its fifth iteration at 60 violations, 4 h 10 min after the stage began.

Flat timing on the global-route database
----------------------------------------

``make flat-timing FLAT_TOP_DB=.../5_1_grt.odb`` (estimated top
parasitics, the signed-off partition's netlist and SPEF; development
figures):

======  ======  =========  ==========  ========  ========
mode    corner  setup WNS  setup TNS   hold WNS  hold TNS
======  ======  =========  ==========  ========  ========
func    SS      -30.5      -1,750.0    -9.1      -9.1
func    FF      \+         0           -29.6     -322.5
shift   SS      +4,494.5   0           +9.4      0
shift   FF      +4,708.5   0           -15.9     -95.5
======  ======  =========  ==========  ========  ========

core_clk insertion reads 858.4 ps at SS and 556.1 ps at FF (limit 600),
skew across the hierarchy 148.7 ps at SS and 84.5 ps at FF (limit 100).
Shift-mode hold across the partition boundary is at least +60.0 ps at SS
and +18.7 ps at FF.

The worst hold paths at FF are ones that the top's own timing, with the
partition's fast view, reads as met. Both were timed in full in a flat
session and in a session of the top with the views on the same database:

* ``u_port5/u_port_regs/cfg_rdata[31]`` to ``u_regs/port_data_4[1][63]``
  reads -20.3 ps flat and +31.3 ps with the views. Of the 51.6 ps, 23.7 ps
  is the top's wire from the partition pin to the register, which the flat
  session does not annotate (it reads the partition's SPEF and the top's
  apart, a weakness listed in the README), and 6 ps is the register's hold
  time at the slew that that wire sets. The other 21.9 ps is the view's:
  its clock-to-output arc is 211.2 ps where the flat launch reaches the
  pin after 189.3 ps. Timed alone at FF, the partition gives that output
  194.8 ps early and 225.0 ps late, so the fast view carries about the
  mean and not the early arrival, and the top's hold repair and sign-off
  read boundary paths from the partitions about 20 ps optimistic.
* ``m_axis_tready`` into ``u_axis_egress/m_axis_tdata[124]`` reads -29.6 ps
  flat and -8.7 ps with the views. The constraint takes its reference
  register at core_clk's mean arrival (``at_mean_arrival``); flat, the
  partitions' registers join the set, and the register picked
  (``u_port4/u_tx_framer/last_counts[2]``, 437.9 ps) arrives 22.7 ps before
  the top register that the views session picks (``bus_data_a[57]``,
  460.6 ps). The difference is in the reference, not in the paths.

``scripts/flat_timing.py`` now defines the top's clocks before it
estimates the top's parasitics, so that clock nets get the clock layer's
RC; before, no constraints were read there. It moved these figures by up
to 1.9 ps (func FF hold -31.5 ps before). A run with constraints that
define no clock fails with "no clock was defined for the estimate".

Flow
----

* Every back-end stage of the partition and the views now read their
  scripts through content stamps, as synthesis and the floorplan did, so
  that a new checkout does not start the partition again from its clock
  tree. The floorplan stamps list the floorplan and placement hooks, so
  that editing ``pre_global_route.tcl`` no longer restarts the top from
  its floorplan.
