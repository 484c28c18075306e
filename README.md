# Echinus-A2A

Echinus-A2A is the attention-output all-to-all and projection block of the
inference accelerator, in ASAP7 at 1.125 GHz (888 ps at SS). It exchanges
attention outputs with eight peer devices over two-lane links, multiplies
them by its shard of the output projection in an FP8 dot-product array, and
returns split-K partial sums to their owners, where a reduction unit adds
them. It is built as two levels: the link partition `a2a_port`, hardened
once and placed eight times, and the top `echinus_a2a` with its own logic
and 14 SRAMs.

![Routed top echinus_a2a](runs/echinus_a2a_route.png)

The routed top (run top-route-11): the eight partitions in a row on the
north edge, drawn as their abstracts, the top's routed logic below them
with the reorder banks under their partitions, and the weight and
reduction banks on the south edge at the centre. The placed top of
top-place-9 is in runs/echinus_a2a_place.png, and the routed partition of
port-route-4 after its ECO stage in runs/a2a_port_route.png.

At this commit the partition is signed off and the top is not. The RTL of
both levels was frozen at commit f98651b and then changed for four faults
that tests found after the freeze (design review L15 to L18): lane FIFOs that overflowed
through alignment, a packet right behind a CONFIG write that saw the state
before it, window credit taken for a held peer, and the partitions' scan
clock in shift mode, and once for the top's timing (34cd8ad, no change at
any port). The first three faults have tests that failed before their
mends and pass after them; the test of L18 is flat timing across the hierarchy. The partition has
been laid out again (port-route-4) and is signed off (SIGNOFF PASS,
port-signoff-11, after the third round of its ECO stage). The path into
`s_axis_tready` missed placement timing by 50.4 ps; commit 34cd8ad takes
it from registers without a change at any port. The top of that RTL is
routed, through its ECO stage and finished (top-route-11): with a third of
M6 kept in reserve over the reorder banks, its detailed route ends clean
in 57 minutes, where top-route-10's had not ended after six hours. Part of
its sign-off has run on it (top-signoff-4, below): setup -2.2 ps at SS
on 3 endpoints and hold -4.1 ps at FF on one. Flat timing on its
extracted parasitics misses setup by 43.2 ps at SS on paths into the
partitions' TX framers, which the partition's views read as met, and
hold by 5.2 ps at FF. The top's insertion, cell count and IR drop are open
as before.

## Targets and results

The figures come from the runs named; runs/index.rst gives the commit of
each. The partition's figures are from port-route-4 and its sign-off
port-signoff-11 (after the ECO stage's third round, SIGNOFF PASS), on the
RTL of 7d1f7b3 (runs/port-route-4.rst), unless a row names an earlier run.
The top's placed figures are from top-place-13 (34cd8ad); its routed,
sign-off and script figures from top-route-11 and top-signoff-4
(runs/top-route-11.rst, the RTL of 34cd8ad with port-route-4's views),
unless a row names an earlier run. Coverage and mutant figures are CI's (`make ci-bench`) on the
benches of this commit. Placement figures use ideal clocks and placement
parasitics; figures that rest on estimated top parasitics, the partition's
views or the SRAMs' typical views are estimates.

| target | specification | measured | state |
|---|---|---|---|
| placed WNS at SS, `func` (partition) | at least -44 ps | -15.5 ps, TNS -25.5 ps, hold +25.1 ps (port-route-4's placement, `make port-timing`) | met at placement |
| placed WNS at SS, `func` (top) | at least -44 ps | -2.9 ps, TNS -21.9 ps (top-place-13, the RTL of 34cd8ad, placed in a build of its own and timed by flow/common/report_placed.tcl); -50.4 ps on `s_axis_tready` before that change (top-place-12) | met at placement |
| top after routing | setup and hold at SS and FF | top-route-11 (RTL of 34cd8ad), top-signoff-4: setup -2.2 ps at SS in func (3 endpoints), hold -4.1 ps at FF (1 endpoint in func, 2 in shift), every other corner and mode met (estimates: the partition's views, typical SRAM views); flat timing on the same layout: func setup -43.2 ps at SS across the partition boundary, hold -5.2 ps at FF in func and -4.1 ps in shift | open |
| partition after routing | setup and hold at SS and FF | port-signoff-11, SIGNOFF PASS: setup +7.6 ps at SS, +94.4 ps at TT, +133.3 ps at FF; hold +0.87 ps at FF in func and +0.77 ps in shift, +9.8 ps at SS in shift; every other check passes (27 in all) | met |
| link throughput (`bench_link_bits_per_cycle`) | at least 63.95 | 63.969 (partition bench, saturate) | met |
| array throughput (`bench_dot_per_cycle`) | at least 1.0 | 1.0000 (top bench, workload) | met |
| TX bits a cycle, host sending to two ports | 128 (two ports at 64) | 127.11 (top bench, workload) | near |
| cells, partition | about 22,000 (limit 44,000) | 35,994 at synthesis, 43,124 placed instances and 71.8 % utilization after the ECO stage (port-signoff-11); 33,308 and 40,271 on the RTL of f98651b (port-signoff-7) | within the limit |
| cells, top's own logic | about 18,000 (limit 36,000) | 94,375 at synthesis with buffers and ties aside, the partitions and SRAMs among them (top-signoff-5's size check); 104,783 with the 22 macros (top-place-12), 106,768 placed | open |
| cells in all (eight partitions and the top) | about 194,000 | about 380,000 at `ARRAY_WIDTH` = 8 | open |
| mutants, partition | 26 of 30, control 14 of 20 | 28 of 30, control 18 of 20 (CI) | met |
| mutants, top | 26 of 30, control 14 of 20 | 28 of 30, control 16 of 20 (CI) | met |
| coverage (lines, branches) | 90 % | partition 99.85 %, 98.08 %; top 98.74 %, 96.08 % (CI) | met (no exclusions) |
| reduction read-add-write latency | at most 5 cycles | 5 cycles, forwarded sums exact (scripts/reduction_latency.py) | met |
| no control output unknown after reset | none | none at either level (scripts/four_state.py) | met |
| scan shift through every chain | every chain | partition 4 chains of 1,961 to 1,962 flops on port-route-4's final database (after the third ECO round), top 8 chains of 6,983 to 15,696 flops on top-route-11's final database (scripts/scan_shift.py) | met |
| lane table, 16 lanes (RX skew, TX lag 111 to 268 ps at SS) | see the specification | partition, port-route-4 after its ECO stage's third round (its final views' parasitics): RX skew at most 4.5 ps SS and 4.6 ps FF, lane clock insertion 79.6 and 82.3 ps SS, RX hold at least 12.0 ps SS and 24.7 ps FF, TX lag 179.6 and 199.7 ps SS (174.6 to 214.2) and 100.9 and 112.8 ps FF, spread at most 18.0 ps; top, all 16 lanes on top-route-11 with extracted parasitics, flat: RX skew at most 4.5 ps SS and 4.6 ps FF, lane clock insertion 79.9 to 82.8 ps SS, RX hold at least 11.6 ps SS and 24.5 ps FF, TX lag 179.7 and 199.7 ps SS (174.6 to 214.2) and 100.9 and 112.8 ps FF, spread at most 18.0 ps (scripts/lane_table.py) | met (estimates: typical SRAM views) |
| core_clk insertion and skew across the hierarchy | at most 600 ps and 100 ps | top-route-11, routed and extracted (scripts/flat_timing.py): 773.4 ps and 157.8 ps at SS, 486.4 ps and 87.8 ps at FF | open |
| SLVT share of cells | at most 28 % | partition 0.95 %, top 1.44 %, all 1.09 % (scripts/slvt_share.py on port-signoff-2's routed partition netlist and top-route-3's global-route database) | met so far |
| static IR drop | 3 % a rail (partition's share 1 %) | partition 0.85 % at worst, fed over its pins (port-signoff-11); top 3.3 % on VDD and 4.3 % on VSS against its 2 %, worst at the reorder banks on the die's edges (top-signoff-2 on 88495ce's grid, estimate: typical SRAM views); on placed databases with top-signoff-2's cell powers, 1.70 % and 2.60 % with be97b91's grid and 1.48 % and 1.73 % with df0132f's (top-place-11, estimates) | top open |

## What is closed and what is open

Closed:

* The mends of design review L15 to L18 in the RTL: lane FIFOs of 16
  words with a hunt that holds only the lane ahead and pops a lane with
  more than 4 visible words; FLUSH and SWEEP writes decoded at the beat and
  no sequencer credit in the two cycles after a FLUSH, OWNER_MAP or
  resetting PCTRL write; `win_live` gating both window credits; each
  partition's `scan_clk` pin on the trunk's tap with its `core_clk` pin,
  and the partition's views carrying its shift-mode arcs beside its
  functional ones (flow/common/merge_mode_views.py), each top mode
  disabling the other's. The tests that failed before them: the partition
  runs holding `lane_skew`, `retrain_burst`, `lane_slip` and
  `flush_traffic`, and the top runs holding `configorder` and `winlive`.
* The partition of the mended RTL is signed off (SIGNOFF PASS,
  port-signoff-11, runs/port-route-4.rst): port-route-4 with the ECO
  stage's third round (flow/a2a_port/eco_edits_gate.tcl), which takes five
  hold buffers off setup-critical paths, swaps 33 cells on them to SLVT and
  buffers one scan hop. Its figures are in runs/signoff.csv.
* The top of 34cd8ad is routed, through its ECO stage and finished
  (top-route-11, runs/top-route-11.rst). With 35 % of M6 kept in reserve
  and the default rule on the queue entries' gated clocks (2490284), the
  global route ends without overflow and the detailed route ends clean
  after its fifth iteration in 57 minutes; top-route-10's had stood at 38
  violations after six hours. The ECO stage's first run took 46 slew
  misses, setup -12.1 ps and hold -12.1 ps on extracted parasitics to its
  repairs' +1.6 ps and +3.4 ps and routed its 568 changed nets clean. The
  top's lane table passes on it (all 32 lanes flat on extracted
  parasitics: RX skew at most 4.6 ps, RX hold at least 11.6 ps at SS, TX
  lag 179.7 and 199.7 ps at SS), and so does the scan shift through all
  eight chains of 6,983 to 15,696 flops.
* The partition's arcs at the top. The views carry each clock-to-output
  arc from the block's latest path with the derates set aside, so the
  top's early derate read the partitions' outputs up to 24.3 ps later than
  the block's own earliest arrival. The top's constraints derate the
  partition's cells by 0.89 early (feca5a4), and `make view-margin`
  (scripts/view_margin.py) passes at both corners in both modes, worst
  -3.7 ps; with 0.95 it failed in all four.
* Flat timing joins both halves of every net that crosses a partition
  boundary and fails on any that it does not (8f80114); it had left out
  the top's half of 2,760 such nets.
* The layout of port-eco-3 (RTL of f98651b) was signed off (SIGNOFF PASS,
  port-signoff-7). Its finishing swaps (flow/a2a_port/eco_finish.tcl) and
  the third ECO round's edits (flow/a2a_port/eco_edits_func.tcl) name cells
  of that layout: they stay in the tree outside the build and run at
  commit a929047.
* The specification (doc/plan.rst) and the interface document, with the
  link rules that the two Rumur models found.
* The bit-exact Python model and both Rumur models; `make model` passes.
* The RTL of every unit of both levels at full size, with `ARRAY_WIDTH` = 8.
* The partition bench (12 runs) and the top bench (12 runs), both passing,
  where a run can hold a second test (`+then=`), including the reset with reduction words part filled (review case S6),
  a partition run that fails without the sent-count restart, and a top run
  (`farretrain`) that fails on the RTL before f98651b.
* RTL freeze, declared at commit f98651b. After it, an RTL change needs a
  reason from a report, a review finding or a failing test; the mends of
  L15 to L18 came after it, each on a failing test or flat timing.
* Coverage and mutants at both levels in CI, on every landing. CI took
  18.7 minutes on 405e77d (a clean clone with an empty HOME), within its
  aim of 20.
* The top's clock trunk (flow/echinus_a2a/clock_trunk.tcl and
  clock_balance.tcl): skew across the hierarchy 71.5 ps at SS and 59.2 ps
  at FF with estimated top parasitics, and 5,528 hold buffers after the
  tree instead of 18,185 (runs/top-cts-2.rst).
* The flow through placement at both levels, with the partition's placed
  timing within the target (the top's is not, see below); the placement gate and the floorplan and scan check; the
  scan shift, four-state and reduction latency scripts, in CI.
* The partition's clock trees, routing, GDS and hand-off views (LEF,
  Liberty and SPEF for each corner, netlist, GDS, constraints), with its
  lane table on extracted parasitics (port-route-1, RTL of f268af2), and
  its clean detailed route on the frozen RTL (port-route-2).
* The top's global route: with the weight banks on the south edge and a
  logic height of 136 um, it ends without overflow in 56 s
  (runs/top-route-3.rst).
* The top's detailed route, fill and GDS with the partition's layout
  merged in (top-route-4, 3 h 11 min at eight threads); the shift
  simulation through all eight chains and the 16-lane table pass on it.
* Flat timing across the hierarchy, the 16-lane table and the SLVT share
  as scripts with make targets (`flat-timing`, `top-lane-table`,
  `slvt-share`).
* Stages are rebuilt when the content of their inputs changes, not their
  dates (stamps in build/stamps), at both levels from synthesis to the
  hand-off views (003870a).
* The partition's Liberty views keep each forwarded-clock arc to its own
  edge (84751a4). The views had given `tx<L>_fclk` a falling-edge arc from
  `core_clk` whose rise tables were a cycle late; with it stripped, every output check of
  top-signoff-2 passes (TX output hold +47.5 ps at TT, where top-signoff-1
  read -2,810 ps).
* The partition's detailed route ends clean: it stops after its 12th
  iteration, and `flow/common/eco_drc.tcl` takes the clock tree's
  double-spacing rule off the one clock net whose pin access wire the
  router could not keep 36 nm from the VDD rail; port-signoff-3's routing
  check and the deck pass (runs/port-route-3.rst).
* The partition's clocks and slew: the ECO stage's edits (a buffer on each
  far pair of staging registers, two fewer delay buffers ahead of the
  output clock gate, a buffer for each net over the slew limit) take clock
  slew from 99.3 to 39.6 ps, core_clk port skew from 65.4 to 30.2 ps at SS
  and the worst slew from 390.7 to 281.4 ps (port-signoff-4,
  runs/port-eco-1.rst).
* The top's constraints: sdc and exceptions pass on the routed top
  (top-signoff-3, runs/top-signoff-3.rst). The lane clock inputs take the
  tester's budget in shift mode, and the early run passes constrained
  (top-early-1, runs/top-route-7.rst); no whole run has read them yet.

Open (signoff/pending lists each with its figure):

* The partition's hold margin at FF is 0.77 ps in shift and 0.87 ps in
  func (port-signoff-11), below the 4 to 6 ps by which flat timing can
  read hold inside a block worse than the block alone. The partition's
  SLVT share figure above is of an earlier layout.
* The top's sign-off on top-route-11 (runs/top-route-11.rst), of which
  only part has run: setup -2.2 ps at SS in func
  on 3 endpoints (`m_axis_tready` into `u_regs`), hold -4.1 ps at FF on one
  scan hop inside the top (two endpoints in shift), every other corner and
  mode met (top-signoff-4, estimates: the partition's views, typical SRAM
  views). The slew limit fails on two repeaters of the static `scan_mode`
  net (400.8 ps at SS), and the 1,072 lane ports have no buffer by design.
  Corners, parasitics, power, placement, grid and macros pass, and in
  top-signoff-5 structure, equiv and crossings; size fails there (94,375
  cells against 54,000).
  LVS (top-signoff-5) does not trace the top: the partition is not drawn
  as in its library, because the top's GDS and the partition's both
  define the router's via cell `VIA_via1_2_120_18_1_3_36_36`, with
  different shapes, and the merge joins them (runs/top-route-11.rst).
  The clocks, routing, levels and ir checks of the same run were still
  running when this commit was made, so they are not judged here. Not run
  on this top: drc, the constraint audit (sdc,
  constrained and exceptions, which took 2.5 hours on top-route-5 in
  top-signoff-3; CI's early run passes them on the synthesized netlist),
  gatesim, rtl, frozen, rebuilt, goals, faults and record. A second ECO
  round for the last misses has not been run.
* Flat timing on top-route-11's extracted parasitics (scripts/flat_timing.py,
  estimates: typical SRAM views) misses setup by 43.2 ps at SS in func on
  20 paths from column 7's egress queue read selects into `u_port7`'s TX
  framer (up to 19.5 ps into `u_port0` and `u_port3`), which the top's own
  timing with the partition's views reads as met. The views' setup and
  hold arcs at the partition's inputs, like their clock-to-output arcs,
  come from the block's paths with the derates set aside, so the top reads
  the partition's internal clock and data paths without their 5 % of
  variation; the output arcs are now derated at the top (closed above),
  the input checks are not. Hold misses by 5.2 ps at FF in func
  (`s_axis_tdata[4]` into `u_weights`) and by 4.1 ps in shift, inside the
  top. Across the partition boundary, hold is +16.9 ps or better at FF in
  func.
* The top's insertion and skew across the hierarchy, from flat timing on
  top-route-11: 773.4 ps and 157.8 ps at SS against 600 and 100 ps (486.4
  and 87.8 ps at FF). The trunk takes about 370 ps to the partition pins,
  and the partitions' own trees and their spread (139 ps from the first
  to the last register at SS) the rest.
* The top's floorplan check: the outer weight banks face away from most of
  the cells on their nets (two items of scripts/check_floorplan.py).
* The partition's deck coverage: sign-off's drc judges a draw of 36 of the
  block's 98 windows. port-signoff-11's draw passes (port-signoff-7's and
  its `--seed 1` and `--seed 2` draws passed on the layout before);
  windows that no draw reached are not judged.
* The top's cell count. Setting `ARRAY_WIDTH` to 8 and rebuilding the
  queues took it from 157,771 to 103,344 cells (104,783 at this commit's
  synthesis, with the 22 macros), still 2.9 times the
  ceiling. The queues that the reserved-space rule needs hold 41,400 cells.
* Known weaknesses: the top bench's 16 lane clocks sit on a grid of
  eighth periods with fixed phases between them (only their 100 ppm drift
  against `core_clk` moves them), so the partition bench carries the wider
  phase cases; the lane FIFOs leave 5 words to spare at two word periods of
  skew, and a skew above about three word periods keeps a port in training;
  six outstanding register reads behind a held `m_axis` stop a `FLUSH`;
  the top's reset and flush runs aim their pulses with a fixed delay of 22
  cycles into the reduction pipeline, so a change of that latency by about
  7 cycles would let them pass without testing anything in flight.
  doc/design_review.rst lists every finding and its state.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface document, design review table |
| rtl/ | RTL: common wrappers, partition (port/), top (top/), SRAM wrappers and the project's own macro models (mem/) |
| tb/ | partition and top testbenches with their behavioural link peers |
| tests/cases/ | vectors from the Python model, with their generators |
| model/ | bit-exact Python model and the two Rumur models |
| sdc/ | constraints by level and mode |
| flow/ | flow settings and scripts by level (OpenROAD-flow-scripts with the project's own hooks) |
| scripts/ | the project's own checks (floorplan and scan targets, scan shift, four-state reset, reduction latency, lane table, flat timing, SLVT share), the bump feed points and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD with
OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`, default
/opt/orfs/flow), Yosys with read_slang, Verilator, KLayout, Python 3 with
NumPy, Icarus Verilog (`iverilog`), and the Debian package rumur for
`make model`.

## Tests

    make ci

runs what CI runs: the lock comparison, the Python model's self-tests,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition's flow
through placement with its placement gate (unconstrained endpoints, SDC
objects that match nothing, macros, supplies) and the floorplan and scan
check and the scan shift through its chains, the four-state and reduction
latency scripts, the top's synthesis, and `signoff run --early` on both
levels. The top's function checks run in the background beside the rest,
because its mutants check takes most of CI's 19 minutes.
`make model` runs the Rumur models (about 10 minutes, outside CI).
