top-route-9: the top of the mended RTL, clock tree and route
==============================================================

The top of the mended RTL (a296f20's constraints, review L15 to L18),
placed as top-place-12, was taken through its clock tree and route with
the signed-off partition's views (``make top-cts FLOW_THREADS=8``, then
``make top-route``, whose route runs on fourteen threads; commits
1b1ceba and e667254).

Clock tree (top-cts-3)
----------------------

The tree was built with port-route-4's views after the ECO stage's second
round; the third round (port-eco-5) changed the partition's Liberty
views in data arcs only and left its abstract as it was (the LEF files
compare equal), so the tree was not built again and its database was
marked as current. From the tree stage's log:

========================================  ===================  ===================
figure                                    WC (SS)              BC (FF)
========================================  ===================  ===================
setup WNS after repair                    -61.1 ps             +141.1 ps
setup TNS after repair                    -9,751.9 ps          0
hold WNS after repair                     -29.2 ps             -36.9 ps
========================================  ===================  ===================

The setup repair ended at -61.3 ps on ``s_axis_tready`` (TNS -2,987 ps at
the endpoints); the hold repair then found 19,951 endpoints below its
15 ps margin, inserted 9,639 hold buffers, ended at -36.7 ps on a scan hop
into column 5's egress queue, and took the setup TNS to -9,751.9 ps.

Flat timing on the tree (``make flat-timing FLAT_TOP_DB=...4_cts.odb``,
estimated top parasitics, the routed partition's netlist and SPEF; a
development figure). Paths across the partition boundary in shift mode,
which top-route-4 read at -246.5 ps of hold from partition registers to
top registers on ``scan_clk`` (review L18), now read at least +64.2 ps at
SS. The other figures:

======  ======  =========  ==========  ========  ==========
mode    corner  setup WNS  setup TNS   hold WNS  hold TNS
======  ======  =========  ==========  ========  ==========
func    SS      -78.90     -1,967.93   -40.37    -757.03
func    FF      +125.27    0           -38.96    -12,158.68
shift   SS      +4,494.55  0           -29.01    -655.61
shift   FF      +4,708.48  0           -36.85    -11,662.12
======  ======  =========  ==========  ========  ==========

core_clk insertion across the hierarchy reads 853.0 ps at SS (limit 600)
and 553.7 ps at FF; skew 142.8 ps at SS and 82.0 ps at FF (limit 100). The
top's own registers arrive at 741 to 795 ps at SS, the partitions' at 710
to 853 ps. The worst setup path is ``u_seq/queue_head`` to
``s_axis_tready``: six gates of the sequencer's ``pair_busy``, eight of
the decoder's ready and a 72 ps output buffer, every cell SLVT, against
the port's 400 ps output budget. The worst hold paths are scan hops and
scan inputs inside the top. The script needed two changes for the mended
hierarchy (e667254): the top constraints' ``set_disable_timing`` on the
partition instances is left out of the flat sessions and named in the
report, and the 1,132 lane-clock registers of each copy, which
``all_registers`` lists for core_clk once the partition's ``scan_clk``
pin is on core_clk's net, are counted apart when another clock reaches
them. Registers reached by another clock alone are therefore no longer
counted as registers without a core_clk arrival.

Global route
------------

Global route without overflow in 7 min 34 s (1,890,948 um, 11.05 % of the
resources). The stage's repair: 82 buffers and 353 resizes for setup
(527 endpoints), ending above zero on none of them (RSZ-0062); then the
hold delay cells of ``pre_global_route.tcl``: 8,238 endpoints below 15 ps,
8,344 cells at 8,234 pins, 8 taken out again for setup. After it, on
global-route parasitics: hold WNS -26.7 ps, TNS -58.7 ps; setup WNS
-34.8 ps.

Detailed route
--------------

On fourteen threads from 16:36: 44,200 violations after the first
iteration (36 minutes), then 4,277, 2,010, 131, 107, 106 and 92 after the
seventh (18:22). In the eighth, one worker stayed on one tile at 20 % for
an hour with no progress in the log, and the run was stopped at 19:21,
2 h 45 min in, without a database: its RTL had by then been replaced
(34cd8ad, below), so the top is routed again from that RTL. No
extraction, ECO round (top-eco, whose stage is in the flow but has not
run) or sign-off has read this top.

The RTL after this run (top-place-13)
-------------------------------------

The path into ``s_axis_tready`` was the worst at every stage of this run.
Commit 34cd8ad takes the decoder's ready from registers that hold the next
values of the sequencer's pair busy flags, its sequencing turn and the
header port's credit and queue room, so that about five gates lie between
a register and the port (17 before, counted on a generic-gate synthesis of
the top). Yosys proved ``array_seq`` and ``cfg_decoder`` sequentially
equivalent to their versions before (``equiv_induct``: 1,851 and 792
equivalence cells), and the top bench, coverage and mutants pass as before.
The peers' slot releases now go into the new ``port_ready`` register with
no stage of their own.

That RTL was synthesized and placed in a build of its own with the
partition's clock-tree views, as top-place-12 was, and timed by
``flow/common/report_placed.tcl`` (SS, placement parasitics, ideal clocks):

==============  ============  ============
figure          top-place-12  top-place-13
==============  ============  ============
WNS             -50.4 ps      -2.9 ps
TNS             -128.6 ps     -21.9 ps
worst hold      +22.8 ps      +22.4 ps
cells           104,783       104,638 (synthesis)
==============  ============  ============

Its worst endpoints are the array's accumulator (-2.9 ps) and the new
``port_ready`` register (-2.7 ps). Three pins miss the slew limit (up to
378.8 ps against 320 ps, scan mode repeaters and a decoder buffer). The
routed top of this run (top-route-9) is of the RTL before this change.
``make top-place FLOW_THREADS=8`` in the main build then placed the same
RTL with the same figures (``make top-timing``: WNS -2.9 ps, TNS -21.9 ps,
106,605 cells), and its clock tree was started at the end of this stop.
