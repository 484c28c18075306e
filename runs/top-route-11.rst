top-route-11: the top of 34cd8ad routed, with its ECO stage
============================================================

top-cts-4's tree (the top of 34cd8ad, runs/top-route-10.rst) was routed
again with the global-route settings of 2490284 (``make top-route``, on
fourteen threads), and the chain went on to the top's ECO stage
(``make top-eco``, its first run) and the final stage (``make
top-final``). The stages up to the route read the top's constraints as
they stood before feca5a4, which derates the partition's arcs at the
top (below); the ECO stage and everything after it read them with that
derate.

Partition arcs at the top
-------------------------

The partition's views carry each output's clock-to-output from its
latest path, with the derates set aside (OpenSTA's write_timing_model
does both), so the top's global early derate of 0.95 read the partition's
earliest arrival late. ``make view-margin`` (scripts/view_margin.py) times
the routed partition of port-signoff-11 alone, with its netlist, SPEF and
mode constraints as the views are written, and compares each output's
earliest arrival from ``core_clk`` or ``scan_clk`` with the view's arc at
the same load under the top's derate, at each corner in each mode (184
outputs each):

======  ======  ============================  ============================
corner  mode    view less partition, 0.95     view less partition, 0.89
======  ======  ============================  ============================
SS      func    +12.4 to +21.2 ps             -10.4 to -3.7 ps
SS      shift   +15.5 to +24.3 ps             -13.2 to -6.5 ps
FF      func    +5.4 to +10.3 ps              -7.7 to -3.8 ps
FF      shift   +6.7 to +11.6 ps              -8.9 to -5.0 ps
======  ======  ============================  ============================

The partition's earliest arrivals are at least 0.898 of each arc, so the
top's constraints derate the partition's cells by 0.89 early, and the
check passes in all four; with 0.95 it fails in all four. For
``u_port5``'s ``cfg_rdata[31]`` at FF the view read 202.9 ps at 0.95
where the partition gives 194.8 ps. The derate is set only where the
view's cell exists: flat timing links the partition from its netlist,
and an empty list would set it on every cell.

Global route
------------

top-route-10's detailed router had waited 35 to 40 minutes of each
guide-tile iteration on one tile over column 4's reorder bank, where the
banks leave M6 as the only horizontal layer. 2490284 keeps 35 % of M6 in
reserve (0.1 before) and takes the tree builder's double-spacing rule
off the 504 queue entries' gated clock root nets. A region adjustment on
M6 over the banks alone was tried first and stopped: GRT-0053 read M6's
derated resources 13.35 % above the layer's own.

==============================  =============  =============
figure                          top-route-10   top-route-11
==============================  =============  =============
overflow after the route        0              0
wirelength                      1,891,146 um   1,980,665 um
M6 usage                        18.84 %        23.51 %
setup WNS after the repair      -1.0 ps        -16.4 ps
hold WNS after the hold prefix  -8.0 ps        -8.6 ps
hold delay cells                8,876          8,644
==============================  =============  =============

Long crossbar nets left M6 for M2 and M4, so setup after the stage's
repair reads 15 ps worse on global-route parasitics (10 endpoints, the
decoder's ``port_ready`` worst, TNS -96.4 ps).

Detailed route
--------------

Violations at the end of each iteration, on fourteen threads:

=========  ============  ============
iteration  top-route-10  top-route-11
=========  ============  ============
0          43,779        40,849
1          4,150         3,848
2          1,878         1,541
3          79            40
4          60            1
5          60            0
=========  ============  ============

The route ended clean after its fifth iteration, 57 minutes for the
router and 1 h 40 min for the stage with the global route and fill.
The guide-tile iterations took 29 s and 2 s.

ECO stage (top-eco)
-------------------

The ECO stage extracts the routed top and repairs it in the flow's
constraints with the partitions' views and the SRAMs' models (its first
run). From its log:

=====================  ==================  ========================
figure                 before the ECO      after its repairs
=====================  ==================  ========================
setup WNS at WC        -12.1 ps (11)       +1.6 ps (repair's own)
hold WNS at WC         -12.1 ps            +3.4 ps (repair's own)
hold WNS at BC         -9.4 ps             
slew violations        46                  
=====================  ==================  ========================

168 buffers for slew on 210 nets, 4 resized cells for setup and 21 hold
buffers; 199 cells added, moved or resized, and 568 nets routed again
with their neighbours' wires. The hold repair timed new cells' nets
without parasitics (EST-0027), so its figure is the repair's estimate.
Its detailed route ended clean after its third iteration (3,363, 191,
130, 0 violations), about 40 minutes of the stage's 54.

The first run of the stage was killed by the kernel in its router's
first iteration (exit 137, 31.2 GB resident), with CI's mutant runs
(two Yosys processes of 9.5 GB each) beside it; the second ran alone.
The final stage (fill, report, GDS with the partition's layout merged)
took 12 minutes, and top-extract 2 minutes.

Flat timing, lane table and scan shift
--------------------------------------

``make top-extract`` wrote the final top's parasitics, and ``make
flat-timing`` and ``make top-lane-table`` (``FLAT_OUT=build/flat_route11``,
four jobs) timed the top flat with the signed-off partition's netlist and
SPEF, every one of the 2,789 nets on a partition pin annotated from both
levels (2,760 stitched, 29 without a load). Estimates: typical SRAM views.

======  ======  =========  =========  ========  ========
mode    corner  setup WNS  setup TNS  hold WNS  hold TNS
======  ======  =========  =========  ========  ========
func    SS      -43.15     -625.14    +3.34     0
func    FF      +154.44    0          -5.20     -9.99
shift   SS      +4,499.88  0          +8.96     0
shift   FF      +4,717.93  0          -4.11     -4.12
======  ======  =========  =========  ========  ========

core_clk insertion reads 773.4 ps at SS and 486.4 ps at FF (limit 600),
and skew across the hierarchy 157.8 ps and 87.8 ps (limit 100). The
partitions' registers are clocked from 619.8 to 773.4 ps at SS, the top's
from 615.6 to 689.6 ps.

The setup misses at SS are 20 paths across the boundary, from column 7's
egress queue ``read_select`` registers into ``u_port7``'s TX framer
(``slot_header``, ``slot_word``, ``crc_data``), the worst -43.2 ps, and
up to -19.5 ps into ``u_port0`` and ``u_port3``. The top's own timing
reads them as met: the views' setup arc at a partition input is the
block's data path less its clock path, with the derates set aside, so
the top reads both without their 5 %. The clock-to-output arcs are now
derated at the top (above); the input check arcs are not. The hold misses
at FF are inside the top (``s_axis_tdata[4]`` into ``u_weights/wdata[4]``,
-5.2 ps; a scan hop from ``u_reduce/count[92][0]`` into column 4's egress
queue, -4.1 ps). Hold across the boundary is +16.9 ps or better at FF in
func (``u_port1``'s ``cfg_rdata[31]`` into ``u_regs``).

The lane table passes for all 32 lanes: RX skew at most 4.5 ps at SS and
4.6 ps at FF, RX hold at least 11.6 ps at SS and 24.5 ps at FF, TX lag
179.7 and 199.7 ps at SS (174.6 to 214.2) and 100.9 and 112.8 ps at FF.
``make top-scan-shift SCAN_STAGE=6_final`` passes: 8 chains of 15,696,
15,696, 15,696, 15,688, 6,984, 6,984, 6,984 and 6,983 flops, each pattern
seen after its chain's length.

Sign-off, in part (top-signoff-4 and top-signoff-5)
---------------------------------------------------

Sign-off ran on the main build, with port-signoff-11's partition views,
GDS and report, in two runs side by side::

    signoff run signoff/echinus_a2a.toml --only corners,parasitics,slack,clocks,electrical,placement,macros,grid,routing,antenna,levels,power,ir -j 6
    signoff run signoff/echinus_a2a.toml --only size,equiv,structure,crossings,lvs -j 4

Lines from their output (the ``[open: ...]`` texts are left out)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 146 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  power        19 of 19 items passed, 2411 s
    FAIL  macros       15 of 16 items passed, 2412 s
            fail pending/*: nothing fails under the pending row echinus_a2a:macros: remove the row
    OPEN  electrical   6 of 13 items passed, 2716 s
            fail slew/func/SS: 2 pins over; worst scan_mode_repeater_633360/A 0.4008 ns (at most 0.32), scan_mode_repeater_233356/A 0.3557 ns (at most 0.32)
            fail port_buffers: 1072 ports meet logic with no buffer or pad between: p0_rx0_data[0], ...
    PASS  parasitics   3 of 3 items passed, 2724 s
    OPEN  slack        33 of 36 items passed, 2729 s
            fail setup/func/SS: -0.002216 ns (at least 0), m_axis_tready to u_regs/sums[20]$_SDFF_PN0_/D; 3 of 58738 endpoints miss, by 0.00507 ns in all
            fail hold/func/FF: -0.004096 ns (at least 0), u_reduce/count[92][0]$_SDFFE_PP0P_/QN to g_column[4].u_egress/g_queue[1].u_queue/g_entry[8].value[14]$_DFF_P_/SI; 1 of 58738 endpoints miss, by 0.004096 ns in all
            fail hold/shift/FF: -0.004096 ns (at least 0), ...; 2 of 86933 endpoints miss, by 0.004764 ns in all
    PASS  corners      11 of 11 items passed, 2729 s
    OPEN  size         1 of 2 items passed, 40 s
            fail cells: 94375 cells (at most 54000), buffers and ties aside; 36000 planned
    PASS  structure    6 of 6 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  crossings    4 of 4 items passed, 196 s

The slew item lists only the same misses at TT and FF and in shift mode
(the scan_mode repeater at 345.1 ps at TT and 321.0 ps at FF). The macro
check passes now that the top is routed with the routed partition's
abstract, so its pending row is removed. The second run's process was
killed by the kernel for memory during its LVS step, after the four
checks above, with the first run and the flat sessions beside it; LVS
was started again alone (top-signoff-5).

LVS, run again alone (``--only lvs``, top-signoff-5), stopped before
tracing::

    OPEN  lvs          1 of 3 items passed, 314 s
            fail gds/cells: 1 cells differ between the GDS and the database: a2a_port is not drawn as in its library
            error run: the connections were not traced, since the cells differ

The top's GDS and the partition's were read with KLayout, and the
``a2a_port`` cell of the one XORed with the top cell of the other, layer
by layer: only V1 (layer 21) differs, in 12,400 pieces. Both files
define the router's via cell ``VIA_via1_2_120_18_1_3_36_36``, with one
shape (88 nm wide) in the partition's and an array 376 nm wide in the
top's, and the merged file's cell holds four shapes: the merge joins
cells of one name, so the partition's vias of that kind take the top's
array. The standard cells are likewise defined in both files and hold
their shapes twice in the merged file, where both copies are equal. The
merge must keep each level's generated via cells apart before LVS can
trace the top; that has not been done.

The first run's clocks, routing, levels and ir checks were still running
(the clock audit at func SS, single-threaded, for over 30 minutes) when
this record was committed, so they are not judged here.

Not run or not checked
----------------------

* drc, for time (the deck is most of a top's sign-off); the routers of
  the route and of the ECO stage ended with no violation.
* The constraint audit (sdc, constrained, exceptions), gatesim, rtl,
  frozen, rebuilt, goals, faults and record. CI's early run passes sdc,
  constrained and exceptions on the synthesized netlist.
* A second ECO round for sign-off's last misses (setup -2.2 ps, hold
  -4.1 ps, two slew pins).
* The top's stages up to the route ran with the constraints before
  feca5a4. The top's synthesis stamp holds the constraints, so that
  commit marks the whole top stale; the stamp was dated back by hand so
  that the ECO stage read the new constraints on this tree. A clean
  rebuild runs every stage with the derate.
