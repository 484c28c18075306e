Echinus-A2A runs
================

Each row is one run of the flow or of sign-off that decided something. The
figures are from the run's own reports. Placement figures use the slow
corner (SS) in ``func`` with placement parasitics and ideal clocks; slack is
in ps and area in um2 of standard cells. A dash means the stage was not
reached. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - port-place-1
     - 168824e
     - a2a_port
     - detailed placement
     - -1638
     - -75532
     - 32.6
     - 0.194 (global placement)
     - \-
     - 33,587 (synthesis)
     - 5,286 (65 %)
     - port-place-1
   * - top-synth-1
     - 7e2a5b8
     - echinus_a2a
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 157,771
     - 71,993
     - top-synth-1
   * - port-place-2
     - 4f92085 flow, RTL of 21:34
     - a2a_port
     - detailed placement
     - -122.7
     - -15407
     - 29.1
     - \-
     - \-
     - 33,342
     - \-
     - port-place-2
   * - port-place-3
     - 4592a2a
     - a2a_port
     - detailed placement
     - 0.0 (worst +18.2)
     - 0
     - 24.5
     - \-
     - \-
     - 34,134
     - \-
     - port-place-2
   * - port-place-ci
     - 960d2ee
     - a2a_port
     - detailed placement (CI)
     - 0.0
     - 0
     - 24.6
     - \-
     - \-
     - 34,025
     - \-
     - port-place-2
   * - top-place-1
     - 4f92085 flow, RTL of 22:00
     - echinus_a2a
     - detailed placement
     - -1904
     - -3126830
     - -1495
     - \-
     - \-
     - 163,440
     - \-
     - top-place-1
   * - top-place-2
     - 4f92085 flow, RTL of 22:00
     - echinus_a2a
     - detailed placement
     - -1834 (register to register -747)
     - -2.79e6
     - \-
     - \-
     - \-
     - 163,155
     - 20.7 % of the free core
     - top-place-1
   * - top-synth-2
     - 8b5196a
     - echinus_a2a
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 103,344 (152,700 before)
     - 66,300
     - top-synth-2
   * - top-place-3
     - 4f92085
     - echinus_a2a
     - detailed placement
     - -143.8 (top's own paths)
     - \-
     - \-
     - \-
     - \-
     - 156,888
     - \-
     - top-place-3
   * - top-place-4
     - af97eac
     - echinus_a2a
     - detailed placement
     - -117.5 (top's own paths)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-place-3
   * - top-place-5
     - 9980a56
     - echinus_a2a
     - detailed placement
     - -205.9 (own paths -62.6)
     - -31468
     - 18.6
     - \-
     - \-
     - 106,704
     - 51 % of the core with macros
     - top-place-3
   * - top-place-6
     - 54fb45a
     - echinus_a2a
     - detailed placement
     - -224.7 (own paths -134.5)
     - -113064
     - 24.3
     - \-
     - \-
     - 106,955
     - \-
     - top-place-3
   * - top-place-7
     - f268af2 RTL, setup repair by place_repair.tcl
     - echinus_a2a
     - detailed placement and setup repair
     - -5.5 (-114.6 before repair)
     - -24.9
     - 24.2
     - \-
     - \-
     - 107,100
     - \-
     - top-place-3
   * - port-place-ci2
     - cfae1c4
     - a2a_port
     - detailed placement (CI)
     - -9.4
     - -32.3
     - 25.5
     - \-
     - \-
     - 34,038
     - \-
     - \-
   * - port-signoff-1
     - 5dba507
     - a2a_port
     - detailed route, GDS, full sign-off (FF hold, SS setup)
     - +5.4
     - 0
     - -9.0
     - 0
     - pass (36 of 98 windows)
     - 37,240
     - 5,717
     - port-route-1
   * - top-cts-1
     - fb1ebe6 (top-place-7's database)
     - echinus_a2a
     - clock tree and repair, WC (estimate)
     - -509.2
     - -43692.1
     - -135.2
     - \-
     - \-
     - 130,216
     - \-
     - top-cts-1
   * - top-grt-probe-1
     - fb1ebe6 (top-cts-1's database)
     - echinus_a2a
     - global route, 5 iterations
     - \-
     - \-
     - \-
     - 115,279
     - \-
     - 130,216
     - \-
     - top-cts-1
   * - top-grt-probe-2
     - d2467d7 (lane_nets.tcl on top-cts-1's database)
     - echinus_a2a
     - global route, 5 iterations
     - \-
     - \-
     - \-
     - 1,331
     - \-
     - 129,144
     - \-
     - top-cts-1
   * - top-route-1
     - d2467d7 (lane_nets.tcl on top-cts-1's database)
     - echinus_a2a
     - global route, 15 iterations; stopped in the incremental route
     - \-
     - \-
     - \-
     - 663
     - \-
     - 129,144
     - \-
     - top-cts-1
   * - top-place-8
     - 03644ad (lane nets bare, the routed partition's views)
     - echinus_a2a
     - detailed placement with setup repair
     - -77.8 (func)
     - -4524.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-cts-2
   * - top-cts-2
     - 7d8ef5b (top-place-8's database)
     - echinus_a2a
     - trunk tree and repair, WC (estimate)
     - -24.2
     - -1308.7
     - 0.6 (BC -1.8)
     - \-
     - \-
     - 120,423
     - \-
     - top-cts-2
   * - top-route-2
     - 851c495 (top-cts-2's database)
     - echinus_a2a
     - global route with congestion (one hour, 70 rounds of ten iterations)
     - \-
     - \-
     - \-
     - 971 (M6 969)
     - \-
     - 120,423
     - \-
     - top-route-2
   * - port-route-2
     - 08f325b (RTL of f98651b)
     - a2a_port
     - detailed route, clean (2 h 27 min); repair after the tree and the global route at WC
     - 0.0
     - 0
     - 0.6 (BC)
     - 0
     - 0 (router)
     - \-
     - \-
     - port-route-2
   * - port-signoff-2
     - b8d9d8f (port-route-2's routed database before the ECO stage)
     - a2a_port
     - GDS, full sign-off (FF hold, SS setup)
     - -41.3
     - \-
     - -4.2
     - 0
     - pass (36 of 98 windows)
     - 38,420
     - 5,840 (71 %)
     - port-route-2
   * - top-place-9
     - 08f325b
     - echinus_a2a
     - detailed placement
     - -4.3
     - -24.5
     - 20.7
     - \-
     - \-
     - 105,729
     - \-
     - top-route-3
   * - top-cts-3
     - 08f325b (top-place-9's database, the partition's clock-tree views)
     - echinus_a2a
     - trunk tree and repair, WC (estimate)
     - -0.6
     - -0.7
     - 0.2 (BC -1.8)
     - \-
     - \-
     - \-
     - \-
     - top-route-3
   * - top-route-3
     - 08f325b (top-cts-3's database)
     - echinus_a2a
     - global route without overflow (56 s) and its repair (67 min); detailed route still running
     - -6.7
     - -92.5
     - 0.0
     - 0
     - \-
     - 124,847
     - \-
     - top-route-3
   * - port-route-3
     - 8b3a75f (four attempts; the last with the hold margins of this commit)
     - a2a_port
     - clock tree and repair; attempts 2 and 3 stopped in legalisation; attempt 4 routed in detail (13 iterations, six threads, 4 h 13 min) to one clock-rule violation, which eco_drc.tcl takes off, then fill, GDS and views (flow of this stop's commit)
     - 8.5 (WC, attempt 4)
     - 0.0
     - -1.4 (BC, attempt 4)
     - 0
     - \-
     - \-
     - \-
     - port-route-3
   * - top-route-4
     - 8b3a75f (top-route-3's global route, the partition's clock-tree views)
     - echinus_a2a
     - detailed route (30 iterations, 3 h 11 min), fill, GDS
     - \-
     - \-
     - \-
     - 0
     - 21 (router, Rect Only on the clock trunk)
     - \-
     - \-
     - top-route-4
   * - top-signoff-1
     - 8b3a75f (top-route-4's GDS, port-signoff-2's partition)
     - echinus_a2a
     - sign-off without drc and the function checks (FF hold, SS setup)
     - -11.6
     - -159.5
     - -27.9
     - 0
     - not run
     - 94,221 (buffers and ties aside)
     - \-
     - top-route-4
   * - top-route-5
     - 88495ce (port-signoff-2's routed views, arcs of 84751a4)
     - echinus_a2a
     - global route and repair; in the next stop, detailed route (28 iterations, eight threads, 3 h 24 min), fill, GDS
     - -34.7 (WC, estimate)
     - -1497.6
     - 0.0 (after hold repair)
     - 0
     - 12 (router, Rect Only on the clock trunk)
     - 121,517 instances
     - \-
     - top-route-5
   * - port-signoff-3
     - this stop's commit (port-route-3, attempt 4, before the ECO stage)
     - a2a_port
     - full sign-off: 24 checks pass; open on hold, clocks and slew
     - 2.6 (SS)
     - 0.0
     - -10.7 (FF func), -23.4 (SS shift)
     - 0
     - 0 (router and deck)
     - 39,459 placed
     - 5,896.5 (71.7 %)
     - port-route-3
   * - top-signoff-2
     - 73cbfb0 sign-off on top-route-5 (port-signoff-2's partition)
     - echinus_a2a
     - part of sign-off: ir, power, electrical, slack, parasitics, corners, placement, grid
     - -3.8
     - -12.1
     - -28.5
     - 0
     - not run
     - 121,517 placed
     - 19,552.5 (43.2 %)
     - top-route-5
   * - port-eco-1 and port-signoff-4
     - 28ecbc6 on port-route-3
     - a2a_port
     - ECO stage (edits, shift and functional rounds) and full sign-off: 26 checks pass; open on slack
     - -24.1 (SS)
     - -97.3
     - -4.1 (FF func and shift)
     - 0
     - 0 (router and deck)
     - 40,251 placed
     - 5,954.6 (72.4 %)
     - port-eco-1
   * - top-signoff-3
     - b710701 sign-off on top-route-5 (port-signoff-2's partition)
     - echinus_a2a
     - constraint audit alone: sdc and exceptions pass; constrained and clocks fail one item each
     - \-
     - \-
     - \-
     - \-
     - not run
     - \-
     - \-
     - top-signoff-3
   * - top-route-6
     - be97b91 on top-route-5's synthesis (port-route-3's views)
     - echinus_a2a
     - clock tree; global route stopped in its hold repair
     - -18.0 (WC, after the tree's repair)
     - -1,769.9
     - -62.4 (WC), -41.8 (BC)
     - \-
     - \-
     - \-
     - \-
     - top-route-6
   * - top-place-11
     - df0132f on top-route-6's synthesis
     - echinus_a2a
     - detailed placement; static drop solved with top-signoff-2's cell powers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-place-11
   * - port-eco-2 and port-signoff-5
     - 424e6ca's flow (eco_edits_func.tcl) on port-eco-1's route
     - a2a_port
     - third ECO round, route, final, views; port-signoff-5
     - -0.3 (SS, port-signoff-5)
     - -0.3
     - -0.6 (FF, shift)
     - \-
     - 0 (router); 1 deck marker (V1.M1.EN.1)
     - 40,271
     - 5,956.6
     - port-eco-2
   * - port-eco-3, port-signoff-6 and port-signoff-7
     - eco_finish.tcl on port-eco-2's route (this commit's flow)
     - a2a_port
     - finishing edits without routing (25 threshold-voltage swaps, 226 vias), final, views; sign-off passes
     - +1.8 (SS, port-signoff-7)
     - 0
     - +0.7 (FF)
     - \-
     - 0 (router); deck clean on three draws of 36 of 98 windows
     - 40,271
     - 5,956.6
     - port-eco-3
   * - top-early-1
     - 258bb0c's constraints on top-route-6's synthesis
     - echinus_a2a
     - sign-off's early run on the synthesized netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-route-7
   * - top-route-7
     - 3db23a3 on top-route-6's synthesis (port-eco-1's views)
     - echinus_a2a
     - clock tree; global route without overflow; its hold repair stalled
     - -32.1 (WC, after the tree's repair); +0.005 (WC, after the global route's setup repair)
     - -10,182.5 (after the tree)
     - -31.8 (WC), -41.6 (BC) after the tree; -35.3 in the global route's repair
     - 0
     - \-
     - \-
     - \-
     - top-route-7
   * - top-route-8 and top-early-2
     - 1cda4ea's hook on top-route-7's clock tree (port-eco-3's views)
     - echinus_a2a
     - global route without overflow; hold cells at the endpoints; detailed route at 0 violations; fill and GDS
     - -1.7 (after the global route's repair, both corners)
     - \-
     - -26.4 (TNS -51.2) after the hold cells, global-route parasitics
     - 0
     - 0 (router, after its eleventh iteration)
     - 142,755 at the global route; 695,522 with fill
     - \-
     - top-route-8
   * - port-route-4 and port-signoff-8
     - 7d1f7b3's RTL (16-entry lane FIFOs), 3a24595's flow
     - a2a_port
     - placement, clock tree, route on twelve threads; sign-off of the route without the ECO stage
     - +14.0 (SS, port-signoff-8); -15.5 at placement
     - 0
     - -15.6 (FF, shift, 109 endpoints)
     - \-
     - 0 (router); 70 deck markers (V1.S.3, the grid's V1 arrays)
     - 41,894
     - 6,265.2
     - port-route-4
   * - port-eco-4 and port-signoff-9
     - 06a91cb's ECO stage on port-route-4
     - a2a_port
     - shift and functional rounds, route, single V1 cuts, final, views; sign-off fails slack alone
     - -19.2 (SS, 11 endpoints)
     - -101.1
     - -0.14 (FF, one scan hop)
     - \-
     - 0 (router); deck clean on its draw
     - 43,126
     - 6,355.2
     - port-route-4
   * - port-eco-5, port-signoff-10 and port-signoff-11
     - 1b1ceba's third ECO round on port-route-4
     - a2a_port
     - third round (named edits, hold to 1 ps, route), final, views; SIGNOFF PASS (port-signoff-11)
     - +7.6 (SS)
     - 0
     - +0.77 (FF, shift)
     - \-
     - 0 (router); deck clean
     - 43,124
     - 6,355.1
     - port-route-4
   * - top-place-12
     - a296f20 (the mended top RTL, port-route-4's clock-tree views)
     - echinus_a2a
     - synthesis, floorplan, placement; clock tree started
     - -50.4 (s_axis_tready, placement parasitics)
     - -128.6
     - +22.8
     - \-
     - \-
     - 106,768
     - \-
     - port-route-4
   * - top-cts-3 and top-route-9
     - a296f20's RTL, top-place-12's placement, 1b1ceba's flow, port-route-4's views
     - echinus_a2a
     - clock tree, global route and its repair; detailed route stopped in its eighth iteration
     - -34.8 (global-route parasitics; -61.1 after the tree)
     - -9,751.9 (after the tree)
     - -26.7 (global-route parasitics)
     - 0 (global route)
     - 92 (router, after its seventh iteration)
     - 9,639 hold buffers at the tree, 8,344 delay cells at the global route
     - \-
     - top-route-9
   * - top-place-13
     - 34cd8ad (s_axis_tready from registers), in a build of its own, port-route-4's clock-tree views
     - echinus_a2a
     - synthesis, floorplan, placement
     - -2.9
     - -21.9
     - +22.4
     - \-
     - \-
     - 104,638 (synthesis), 106,605 placed
     - \-
     - top-route-9
   * - top-cts-4 and top-route-10
     - 34cd8ad's RTL, the main build's placement (as top-place-13), 003870a's flow, port-route-4's views
     - echinus_a2a
     - clock tree, global route and its repair; detailed route stopped with the session in its seventh iteration (38 violations after its sixth)
     - -1.0 (global-route parasitics; -46.1 after the tree)
     - -4,799.8 (after the tree)
     - -8.0 (global-route parasitics)
     - 0 (global route)
     - 38 (router, after its sixth iteration)
     - 5,438 hold buffers at the tree, 8,876 delay cells at the global route
     - \-
     - top-route-10
   * - top-route-11, top-signoff-4 and top-signoff-5
     - 34cd8ad's RTL on top-cts-4's tree, 2490284's global route, feca5a4's constraints from the ECO stage on
     - echinus_a2a
     - detailed route, ECO stage, fill, GDS; part of sign-off
     - -2.2 (top-signoff-4, func at SS; flat timing -43.2)
     - -5.1 (top-signoff-4)
     - -4.1 (top-signoff-4, FF)
     - 0 (global route)
     - 0 (router after its fifth iteration, ECO router after its third)
     - 8,644 hold delay cells at the global route; the ECO stage's 168 slew buffers and 21 hold buffers
     - \-
     - top-route-11

Mutant survivors
----------------

The sign-off mutant run on commit f98651b caught 28 of 30 mutants of the
partition and 16 of 20 in its control logic (17 of 20 on the RTL before).
The survivors, which no test reaches yet:

* ``clock_gate`` of an RX buffer word kept closed during reset: the word has
  no reset and is read only after it is written.
* ``tx_credit``: ``win_peer_*`` follow headers while ``win_live`` is low;
  the interface document does not say what they show while a port is held.
* ``rx_framer``: bit 4 of the ignore count's next value stuck at 1, which
  changes the 64-cycle ignore window after reset; no run sends stale words
  in that window.
* ``rx_framer``: ``!retrain_request`` inverted in ``far_only``, the new
  keep condition of review L14; no run makes a register retrain request in
  the cycle of a far-end ALIGN word.
* ``lane_align``: a candidate that fails its next pair is taken as aligned;
  the bench's payload that looks like ALIGN words does not reach this case.
* ``tx_framer``: the clear of the sent ALIGN count at the end of training,
  which the realign at the next entry repeats.

The sign-off mutant run on commit f98651b caught 28 of 30 of the top's
mutants and 16 of 20 in its control logic. No test at the top's ports can
reach the survivors:

* ``flit_queue`` write pointer bit 0 stuck at 0 in a DATA queue: the
  decoder writes DATA words in pairs, so the pointer is never odd.
* ``ingress_xbar`` round-robin mask bit stuck at 0: it changes only the
  crossbar's order, which the specification leaves free.
* ``flit_queue`` ``write_left`` test always true in a PSUM queue: the
  sequencer's next pair always starts with a header.
* ``rx_buffer`` ``last_served`` without reset: it picks which class goes
  first after a reset, a few cycles of crossbar timing at the top's ports.
* ``array_seq`` ``slot_wait`` saturation removed: it shows only after 2^32
  blocked cycles.
* ``tx_framer`` ``fill_need`` at step 0: its extra write goes to a word that
  does not exist, and the header move overrides its word move.
