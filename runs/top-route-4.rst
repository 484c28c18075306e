top-route-4 and top-signoff-1: the top routed to GDS, and its first sign-off
============================================================================

The top ``echinus_a2a`` was routed in detail from top-route-3's global route
(floorplan of 08f325b, the partition's clock-tree views of the frozen RTL),
eight threads, with ``DETAILED_ROUTE_END_ITERATION`` = 30 (8b3a75f), then
given fill, its final report and a GDS with the partition's layout from
port-signoff-2 merged in. Sign-off then ran on it (top-signoff-1) with every
check but ``drc``, ``bench``, ``coverage``, ``mutants``, ``gatesim`` and the
function checks, whose RTL has not changed since f98651b. The SRAMs' typical
views and the partition's Liberty views make every timing and power figure
here an estimate.

Detailed route
--------------

3 h 11 min, 21.7 GB at its peak. Violations at the end of each iteration::

    32572 2836 1275 85 60 54 53 53 41 41 41 28 28 28 28 28 36 21 21 21 21 21 21 21 21 21 21 ...

It ends with 21 violations, all of type "Rect Only" on the clock trunk's
double-width wires (``clock_trunk_2_0_1_clock`` and its neighbours, M4 and
M5). Total wire length 1,529,750 um, 1,400,946 vias. Fill, final report and
GDS took 8 minutes.

.. image:: echinus_a2a_route.png

Sign-off (top-signoff-1)
------------------------

``signoff run signoff/echinus_a2a.toml -j 8 --only placement,grid,size,structure,macros,levels,lvs,equiv,routing,crossings,electrical,parasitics,corners,slack,power,ir,constrained,exceptions,clocks,sdc,antenna``.
Lines from its output::

    PASS  structure    6 of 6 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  placement    4 of 4 items passed, 148 s
    PASS  crossings    4 of 4 items passed, 184 s
    FAIL  lvs          1 of 3 items passed, 291 s
            fail gds/cells: 1 cells differ between the GDS and the database: a2a_port is not drawn as in its library
    PASS  power        19 of 19 items passed, 602 s
    FAIL  macros       14 of 15 items passed, 897 s
            fail lef/a2a_port: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on SLVTN, the obstructions on SLVTP, the obstructions on M1 and 5 more
    PASS  parasitics   3 of 3 items passed, 929 s
    FAIL  electrical   6 of 13 items passed, 929 s
            fail slew/func/SS: 171 pins over; worst u_reduce/u_add_high/sum[18]$_SDFF_PP0_/SE 0.753 ns (at most 0.32), u_weights/rd_data[360]$_DFFE_PP_/SE 0.7526 ns (at most 0.32)
            fail port_buffers: 1073 ports meet logic with no buffer or pad between: p0_rx0_data[0], p0_rx0_data[10], p0_rx0_data[11], p0_rx0_data[12], p0_rx0_data[13] and 1068 more
    OPEN  slack        23 of 36 items passed, 932 s
            fail setup/func/SS: -0.011583 ns (at least 0), u_reduce/word_select[191]$_SDFFE_PN0P_/QN to u_reduce/count[10][0]$_SDFFE_PP0P_/D; 46 of 58770 endpoints miss, by 0.1595 ns in all
            fail output_setup/func/SS: -0.52264 ns (at least 0), u_port2/tx1_valid to p2_tx1_valid; 528 of 667 endpoints miss, by 268 ns in all
            fail hold/func/FF: -0.027877 ns (at least 0), u_reduce/sum_group[2]$_DFFE_PP_/QN to u_reduce/g_bank[0].u_bank/u_macro/raddr_in[4]; 1593 of 58770 endpoints miss, by 4.252 ns in all
            fail output_hold/func/TT: -2.8102 ns (at least 0), u_port2/tx1_data[22] to p2_tx1_data[22]; 264 of 667 endpoints miss, by 740.5 ns in all
            fail hold/shift/SS: -0.023506 ns (at least 0), s_axis_tdata[104] to u_decoder/req_addr[8]$_DFF_P_/D; 45 of 86453 endpoints miss, by 0.3372 ns in all
    PASS  corners      11 of 11 items passed, 932 s
    FAIL  ir           0 of 2 items passed, 955 s
            fail drop/VDD: 4.865 % (at most 2), 34.1 mV at u_reduce/g_bank[1].u_bank/u_macro (576.079, 20.064)
            fail drop/VSS: 4.39 % (at most 2), 30.7 mV at g_column[0].u_reorder/u_sram/u_macro (7.26, 110.592)
    ERROR sdc          0 of 1 items passed, 4526 s
    ERROR exceptions   0 of 1 items passed, 4526 s
    OPEN  constrained  0 of 1 items passed, 4526 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR clocks       0 of 1 items passed, 4526 s

The two checks that reported last, and the run's last lines::

    FAIL  routing      5 of 7 items passed, 5600 s
            fail rules/Rect_Only/M4: 3 in .../routing/violations.txt: clock_trunk_2_0_1_clock at 173.192 132.060 um, ...
            fail rules/Rect_Only/M5: 18 in .../routing/violations.txt: clock_trunk_2_0_1_clock at 173.238 132.380 um, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail a2a_port: build/signoff/a2a_port/report.json says FAIL
    figures: synth_cells=1.044e+05 die_area_um2=2.2978e+05 core_area_um2=2.2693e+05 cell_area_um2=19876 wire_length_um=1.5298e+06 power_mw=211.9 period_ns=0.888 setup_slack_ns=-0.52264 hold_slack_ns=-2.8102
    SIGNOFF FAIL echinus_a2a (not signed off): 8 passed; failed: macros, routing, ir, lvs, clocks, electrical, sdc, exceptions, levels; open: size, slack, constrained; not applicable: antenna

The routing check finds the same 21 Rect Only violations as the router. The
levels check fails because the partition's report (port-signoff-2) fails.
The size check's cell figure (94,221 cells, buffers and ties aside, against
the bar of 54,000) is on the pending list.

Causes found
------------

* **lvs and macros:** the top was placed and routed with the partition's
  clock-tree abstract (views_cts, from port-route-2's tree), while sign-off
  reads the routed partition's abstract and GDS. The two abstracts differ
  in their obstructions, so sign-off finds the partition not drawn as in its
  library and does not trace the connections. The top's next route has to
  read the routed partition's views (the config's default).
* **output_setup and output_hold on the TX ports:** the partition's Liberty
  views carry a ``falling_edge`` arc from ``core_clk`` to each
  ``tx<L>_fclk`` whose delays are shifted by a cycle: -439.5 to -204.9 ps in
  the WC view, -441.8 to -334.2 ps in the BC view, and +2,808.8 to
  +2,961.7 ps in the TC view, beside a rising_edge arc of 164.9 to 399.5 ps
  (WC). Sign-off at the top times the forwarded clocks through them (the TT
  path above reaches ``p2_tx1_fclk`` 2,950.6 ps after ``core_clk``). The
  flat lane table, which links the partition's netlist and parasitics
  instead, passes all 16 lanes (below). The views need the falling-edge arc
  corrected or left out when they are written.
* **slew:** the scan enable at the top reaches up to 107 scan flops from one
  BUFx24 (``net33859``, driver ``wire33863``), 753 ps at SS.
* **port_buffers:** the lane nets run as bare wires from the top's pins to
  the partition pins by design (``flow/echinus_a2a/lane_nets.tcl``), so the
  check counts 1,073 ports without a buffer.
* **ir:** 4.9 % on VDD and 4.4 % on VSS against the top's share of 2 %, with
  the bump feed points of ``signoff/echinus_a2a.power.toml``, on a grid of
  M1, M5 to M9 over the core and M7 over the partitions. Both worst points
  lie at SRAMs; the cause was not looked into further.
* **sdc, exceptions, constrained, clocks:** the audit session on func at SS
  had not ended after 180 minutes, so these four checks have no verdict.

Flat timing (scripts/flat_timing.py)
------------------------------------

Both netlists, the top's extracted parasitics from top-signoff-1 and the
partition's from port-signoff-2, one session for each mode and corner::

    mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  unannotated  partly annotated
    func   SS        -300.34     -699.09     -16.64     -192.28         6079              2754
    func   FF          87.94        0.00     -34.91    -6445.85         6079              2754
    shift  SS        4886.36        0.00    -246.50  -449493.77         6079              2754
    shift  FF        4906.99        0.00    -229.63  -828484.42         6079              2754
    insertion 742.2 ps (limit 600), skew across the hierarchy 110.1 ps (limit 100)   [func, SS]
    insertion 508.6 ps (limit 600), skew across the hierarchy 93.9 ps (limit 100)    [func, FF]

* The two worst setup paths (-300.3 and -264.0 ps) are ``scan_in[0]`` and
  ``scan_in[1]`` into lane FIFO scan inputs of ``u_port0``, the miss that
  the chain head of 8b3a75f removes in the partition.
* The shift hold misses of up to 246.5 ps run from partition registers
  (``cfg_rdata``, ``ing_data``) to top registers on ``scan_clk``: the top's
  shift clock reaches its own registers far later than the partitions'.
  Sign-off, which reads the partition's Liberty view, saw -23.5 ps in shift
  at the top; the flat figure is the one to trust for these paths.
* 6,079 nets had no parasitics and 2,754 only part of theirs; the cause was
  not looked into, so these figures are estimates.

Lane table (scripts/lane_table.py, top level)
---------------------------------------------

All 16 lanes pass at SS and FF. At SS: RX capture skew at most 3.1 ps, lane
clock insertion 73.1 to 73.7 ps, RX setup slack at least 257.8 ps and hold
at least 12.2 ps; TX lag 184.5 and 185.4 ps (181.2 to 195.7), spread at most
13.5 ps, TX setup slack at least 77.7 ps and hold at least 87.6 ps. At FF:
TX lag 104.6 and 105.6 ps, RX hold at least 23.9 ps.

Scan shift (scripts/scan_shift.py on 6_final)
---------------------------------------------

::

    PASS scan shift echinus_a2a: 8 chains, lengths 14648 14648 14640 14640 6990 6990 6990 6989
