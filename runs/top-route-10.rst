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
It went on after the landing: the fifth iteration ended at 60 after 65
minutes, the sixth (stubborn tiles) at 38 after 18, and the session ended
during the seventh, 12 minutes in, without a database.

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
  is the top's wire from the partition pin to the register, which this
  flat session left out, and 6 ps is the register's hold time at the slew
  that that wire sets. The flat launch reached the pin after 189.3 ps
  where the view's clock-to-output arc is 211.2 ps, but without the
  wire's load on the partition's output buffer. Timed alone at FF, the
  partition gives that output 194.8 ps early and 225.0 ps late. The next
  section times the path again with the wire. At the partition's own load
  (4.1 fF), the view under the top's early derate reads 202.9 ps where the
  partition alone gives 194.8 ps (scripts/view_margin.py, see
  runs/top-route-11.rst); this record first put the whole 21.9 ps
  difference in the launch on the view.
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

Flat timing with the boundary nets joined
-----------------------------------------

OpenSTA keeps one parasitic network for a net that crosses a partition
boundary, on the top's net. A copy's SPEF, read with ``-path``, adds its
port net to that network, but ``read_spef`` at the top starts each net's
network afresh. The session above read the copies first, so the top's
SPEF replaced the partition's half of all 2,760 nets that have pins on
both levels, and the annotation report listed each of their drivers as
partly annotated. ``scripts/flat_timing.py`` now reads the top's SPEF
first, and fails unless every top net on a partition pin reaches all its
loads from its driver through the network. The same inputs, timed again:

=============================================  ===================  ===================
figure                                         before               after
=============================================  ===================  ===================
func setup WNS / TNS at SS                     -30.5 / -1,750.0     -81.1 / -9,980.8
func hold WNS / TNS at SS                      -9.1 / -9.1          -5.4 / -5.4
func setup WNS at FF                           +155.0               +154.3
func hold WNS / TNS at FF                      -29.6 / -322.5       -27.6 / -114.3
shift hold WNS at SS                           +9.4                 +8.7
shift hold WNS / TNS at FF                     -15.9 / -95.5        -16.1 / -95.0
func hold across the boundary at FF            -20.3                +7.7
shift hold across the boundary at SS / FF      +59.0 / +19.2        +61.6 / +19.8
core_clk insertion / skew at SS                858.4 / 148.7        867.4 / 149.5
core_clk insertion / skew at FF                556.1 / 84.5         563.3 / 85.2
drivers partly annotated                       2,760                0
=============================================  ===================  ===================

The copies have 3,056 pins, all connected at the top, on 2,789 top nets:
2,760 with pins on both levels, all joined, and 29 ``cfg_wdata`` bits
that the partition leaves unused. The 5,885 drivers that stay
unannotated are the clock trees' load cells, whose outputs drive nothing
(4,288 in the copies, 1,597 in the top).

From ``u_port5/u_port_regs/cfg_rdata[31]`` into
``u_regs/port_data_4[1][63]`` at FF:

==========================================  ========  ========
figure (ps, fF)                             before    after
==========================================  ========  ========
launch clock at the register                431.85    437.52
load of ``u_port5/output2059``              0.58      18.10
delay of ``output2059``                     10.15     21.49
wire from ``output2059/Y`` to the D pin     0.00      25.07
slew at the D pin                           4.57      92.61
hold time                                   6.64      1.44
slack                                       -20.34    +25.23
==========================================  ========  ========

The wire reads 25.1 ps where the top's own timing reads 23.7 ps, and the
launch clock is later because the clock nets into the copies carry their
wire as well. Against +31.3 ps with the views, the view reads this path
6.1 ps optimistic.

Func setup at SS now misses on paths into the copies: the register
address from ``u_regs`` into ``u_port0``'s ``cfg_rdata`` registers (to
-81.1 ps), the reduction unit's ``group_rel`` into ``u_port7``'s framer
(-74.1 ps) and the egress queues' read select into ``u_port7``'s slot
registers (-63.8 ps). The worst path crosses into ``u_port0`` with
64.5 ps of wire at a slew of 199 ps (``rebuffer33716`` to
``u_port0/hold8666``), and ``u_port0``'s register takes its clock 107 ps
before the launch register, the skew across the hierarchy above.

``scripts/lane_table.py --level top`` on the same inputs passes before
and after. Against the table before, lane clock insertion reads 2.8 to
3.4 ps later at SS (1.4 to 1.8 ps at FF), RX setup slack 4.4 to 7.2 ps
lower at SS, and the TX spread at most 18.0 ps at SS and 12.6 ps at FF.

A top SPEF without the D_NETs of ``cfg_rdata[95]``, ``egr_valid[4]`` and
``p2_rx1_data[7]`` (from a partition output, into a partition input, and
a lane) fails the check on exactly those three nets, each partly
annotated.

Flow
----

* Every back-end stage of the partition and the views now read their
  scripts through content stamps, as synthesis and the floorplan did, so
  that a new checkout does not start the partition again from its clock
  tree. The floorplan stamps list the floorplan and placement hooks, so
  that editing ``pre_global_route.tcl`` no longer restarts the top from
  its floorplan.
