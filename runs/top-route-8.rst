top-route-8: hold delay cells at the endpoints in the global route's repair
===========================================================================

top-route-7 (runs/top-route-7.rst) reached the global route without
overflow and met setup there, and its hold repair then ran without end.
This run starts again from top-route-7's clock-tree database (kept as
``4_cts_keep.odb``; 3db23a3's tree, df0132f's floorplan), with the signed-off
partition's views (port-eco-3) and 7caa807's hook in the global route
stage (``flow/echinus_a2a/pre_global_route.tcl``), on eight threads, and
the detailed route on fourteen (``build/lead/top_s12.sh``,
``top_s12_drt.sh``, ``top_s12_final.sh``).

Cause of top-route-7's stall
----------------------------

Read from top-route-7's log and in timing sessions on its clock-tree
database (``build/lead/q12`` scripts):

* The repair after the global route found 9,501 endpoints below the 15 ps
  hold margin on global-route parasitics and visited them worst first at
  about 15 a minute. TNS fell from -12,655 to -1,740 ps in about 1,450
  iterations and then stayed, because the endpoints still visited lay
  between 0 and 15 ps, which TNS does not count; the pass would have taken
  about ten hours. It was not a stall on one endpoint, as top-route-7's
  record read it.
* Of the endpoints that the repair logged, 226 were D pins, 187 scan
  inputs (SI) and 26 scan enables. The worst, -35.3 ps at a scan hop from a
  gated queue word to column 2's flop tree, was never mended.
* The clock gates' and the flops' branches of each column are balanced at
  SS and FF alike in the mean (single-corner sessions with the tree's M5
  clock wire estimate, one flop in seven: column means within 21 ps at both corners). The hold
  misses come from single branches: after the trunk a column's gates and
  flops take 170 to 230 ps of branches of their own, and the 5 % early and
  late derates alone part them by about 20 ps at FF.

The hook
--------

The stage's repair helper is wrapped: setup repair as before, then delay
cells (HB4xp67, about 30 ps at FF with a light load) in front of each top
endpoint whose hold is below 15 ps at either corner, as many as the miss
needs and as the pin's setup slack allows with 10 ps to spare, at the
endpoint's cell, routed incrementally; then the cells on pins whose setup
fell below 10 ps come out again, nearest the pin first, until none does.
The stock hold repair is not run after the cells.

Trials on top-route-7's clock-tree database before this run (``build/lead/q12``):

* Two runs of the stage with a first version stopped: pins were looked up
  by name, which the database keeps with escaped brackets, so only 35 and
  4 endpoints were found; and the stock hold repair after the cells
  stopped with EST-0104 (inconsistent parasitics) both times.
* On placement parasitics with the tree's clock wire estimate (a session
  of its own, ``dbg_top2.tcl``): 12,201 endpoints below 15 ps got 12,478
  cells in 5 s, and hold went from -41.6 ps (TNS -10,091.6 ps) to +13.8 ps;
  setup fell to -124.0 ps at an SRAM input, where one HB4xp67 on a 12 fF
  pin took 174 ps at SS. Two rounds of take-out removed 16 cells: setup
  -32.2 ps (the tree's -32.1 ps before any repair), hold -41.6 ps on the
  few SRAM inputs whose setup takes no delay (TNS -98.2 ps).

Results
-------

Global route (25 min 40 s on eight threads, from the clock-tree database):

* No overflow; 11.2 % of the routing resources used (M6 18.2 %, M2
  15.6 %, M4 15.8 %); 1,856,985 um of wire.
* repair_design: 40 buffers for 32 slew violations. Setup repair: 214
  endpoints, 73 buffers, 231 cells resized, in 312 s.
* On global-route parasitics: hold WNS -59.2 ps, TNS -12,715.1 ps before
  the cells; 9,532 endpoints below 15 ps, 9,886 cells at 9,520 pins (13
  pins got fewer than they needed for setup, 12 none); the first take-out
  round removed 10 cells, the second none. After them: hold WNS -26.4 ps,
  TNS -51.2 ps; setup WNS -1.7 ps (estimates at both corners together).
* 142,755 instances after legalization; no antenna violation.

Detailed route on fourteen threads from that database (2 h 10 min, peak
26.7 GB): 44,338 violations after its first iteration (24 min), then 4,361,
2,101, 49 and 25, three M6 shorts from its eighth to its tenth, and 0 after
its eleventh, where it ended. Fill, the final report and the GDS with the
partition's layout (port-eco-3) merged in followed (``build/lead/top_s12_final.sh``;
ended 22:09): 695,522 instances with 534,288 fill cells; 22 macros, 27,959
registers, 32,194 timing-repair buffers (the 9,886 hold cells among them),
2,835 clock buffers; 219,453 um2 of instance area with the fill. The final
report's timing is left out by the flow (SKIP_REPORT_METRICS = 1, see
config.mk); no extraction or sign-off has run on this database yet.

top-early-2: ``signoff run signoff/echinus_a2a.toml --early`` on the global
route database (ideal clocks, no parasitics; 14 minutes): lock, placement
(taps, all 142,755 cells), exceptions, sdc (38 items) and constrained (19
items) pass, on 146,560 timed endpoints.

Layout picture
--------------

``runs/top-route-8.png``, generated by ``scripts/layout_picture.py`` from the
final DEF (``klayout -zz -r scripts/layout_picture.py -rd
def_file=.../6_final.def -rd out=... -rd lefs=<port-eco-3's LEF>``): the
eight partitions along the north edge as their abstracts, the top's routed
logic and fill below them.
