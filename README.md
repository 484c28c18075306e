# Echinus-A2A

Echinus-A2A is the attention-output all-to-all and projection block of the
inference accelerator, in ASAP7 at 1.125 GHz (888 ps at SS). It exchanges
attention outputs with eight peer devices over two-lane links, multiplies
them by its shard of the output projection in an FP8 dot-product array, and
returns split-K partial sums to their owners, where a reduction unit adds
them. It is built as two levels: the link partition `a2a_port`, hardened
once and placed eight times, and the top `echinus_a2a` with its own logic
and 14 SRAMs.

![Placed top echinus_a2a](runs/echinus_a2a_place.png)

The placed top (run top-place-2): the eight partitions in a row on the
north edge, the top's logic below them with the reorder banks under their
partitions, and the weight and reduction banks at the centre.

Nothing is signed off. The RTL of both levels is complete and passes both
testbenches. Both levels are placed; the partition meets the placement
timing target and the top does not.

## Targets and results

The bench and mutant figures come from the CI run on commit 960d2ee; the
layout figures come from the runs named, and runs/index.rst gives the commit
of each.

| target | specification | measured | state |
|---|---|---|---|
| placed WNS at SS, `func` (partition) | at least -44 ps | 0 ps, TNS 0, hold +24.6 ps (port-place-ci on 960d2ee, ideal clocks) | met at placement |
| placed WNS at SS, `func` (top) | at least -44 ps | -1834 ps (top-place-2; -747 ps register to register before da84637) | open |
| link throughput (`bench_link_bits_per_cycle`) | at least 63.95 | 63.969 (partition bench, saturate) | met |
| array throughput (`bench_dot_per_cycle`) | at least 1.0 | 1.0000 (top bench, workload) | met |
| TX bits a cycle, host sending to two ports | 128 (two ports at 64) | 127.11 (top bench, workload) | near |
| cells, partition | about 22,000 (limit 44,000) | 33,587 at first synthesis, 34,025 placed (port-place-ci) | within the limit |
| cells, top's own logic | about 18,000 (limit 36,000) | 157,771 at first synthesis (top-synth-1) | open |
| cells in all (eight partitions and the top) | about 194,000 | about 427,000 at `ARRAY_WIDTH` = 16; width set to 8 | open |
| mutants, partition | 26 of 30, control 14 of 20 | 28 of 30, control 18 of 20 (survivors: runs/index.rst) | met |
| mutants, top | 26 of 30, control 14 of 20 | 20 of 30, control 14 of 20 | open |
| reduction read-add-write latency | at most 5 cycles | 5 cycles in the RTL; no measuring script yet | open |
| clock trees, skew, insertion, lane table, IR drop, SLVT share | see the specification | not built yet | open |

## What is closed and what is open

Closed:

* The specification (doc/plan.rst) and the interface document, with the
  link rules that the two Rumur models found (training session and echo,
  four-pair lane alignment, the re-flush rule, illegal headers).
* The bit-exact Python model, the Rumur model of the reduction pipeline,
  and the Rumur model of the link messages (six runs pass, seven broken
  variants fail); `make model` passes.
* The RTL of every unit of both levels at full size, with `ARRAY_WIDTH` = 8.
* The partition bench (12 runs) and the top bench (11 runs), both passing;
  the partition passes the mutant bars.
* The flow through placement at both levels, the placement gate and the
  floorplan and scan check, and `--early` on the partition.

Open (signoff/pending lists each with its figure):

* The top's timing at placement and its cell count (the port-column flit
  queues).
* The top's `--early` run fails `constrained` until the partition's views
  come from a partition with a clock tree.
* The top's mutants (20 of 30).
* Clock trees, routing, GDS, views for hand-off and the full sign-off
  (the next milestone), and the project's own scripts for scan shift,
  four-state simulation, flat timing, the lane table and the reduction
  latency.
* Known weaknesses: no run resets the device with a reduction word part
  filled (review case S6); no run fails when the sent-count restart of
  the training rule is removed; the lane FIFOs run with one or two words
  to spare; four outstanding register reads behind a held `m_axis` stop a
  `FLUSH`. doc/design_review.rst lists every finding and its state.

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
| scripts/ | the project's own checks (floorplan and scan targets, layout picture) |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (sign-off), OpenROAD with
OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`, default
/opt/orfs/flow), Yosys with read_slang, Verilator, KLayout, Python 3 with
NumPy, and the Debian package rumur for `make model`.

## Tests

    make ci

runs what CI runs: the lock comparison, the Python model's self-tests,
`signoff run --only lock,design,bench` on both levels, the partition's flow
through placement with its placement gate (unconstrained endpoints, SDC
objects that match nothing, macros, supplies) and the floorplan and scan
check, the top's synthesis, and `signoff run --early` on both levels.
`make model` runs the Rumur models (about 10 minutes, outside CI).
