port-route-2: the partition on the frozen RTL
=============================================

The partition ``a2a_port`` was built from the frozen RTL (f98651b) with the
flow of commit 851c495 and the ECO fixes of b8d9d8f, from synthesis to GDS,
eight threads (``make port-route port-eco port-final port-views-final``).

Stages
------

Placement: WNS -7.4 ps, TNS -11.4 ps at SS with placement parasitics
(``3_detailed_place.rpt``), 11 minutes from synthesis.

Clock tree and repair (3 minutes)::

    tx0: tx_fclk tapped at delaynet_1_core_clk through tx0_fclk_tap_buffer, lag 187.7 ps at WC
    tx1: tx_fclk tapped at delaynet_1_core_clk through tx1_fclk_tap_buffer, lag 181.7 ps at WC
    [INFO RSZ-0032] Inserted 1514 hold buffers.
    after repair, WC: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 3.7 ps
    after repair, BC: setup WNS 138.4 ps, TNS 0.0 ps, hold WNS 0.6 ps

Global route (7 minutes), with the reserve of 0.5 on M2 and 0.35 on M3::

    M2              152381         88491           58.07%             0 /  0 /  0
    M3              248318        126424           50.91%             0 /  0 /  0
    M4              229988         69535           30.23%             0 /  0 /  0
    M5              219718         30285           13.78%             0 /  0 /  0
    M6              142426         15811           11.10%             0 /  0 /  0
    Total           992831        330546           33.29%             0 /  0 /  0

Its repair inserted 990 hold buffers more. Detailed route took 2 h 27 min
and ended clean; the last seven violations, spacing and end-of-line
keep-outs to the grid's VSS and VDD via stacks on M2 and M3, took five of
its iterations::

    [INFO DRT-0199]   Number of violations = 14293.
    [INFO DRT-0199]   Number of violations = 2101.
    [INFO DRT-0199]   Number of violations = 1770.
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

ECO
---

The first ECO, with hold repaired to 5 ps, failed::

    eco flow_shift, before, BC: setup WNS 4916.1 ps, TNS 0.0 ps, hold WNS -4.2 ps, TNS -57.0 ps
    eco flow_shift: 1060 cells added, moved or resized; 2120 nets without wires
    eco flow, before, WC: setup WNS -13.6 ps, TNS -104.4 ps, hold WNS 12.0 ps, TNS 0.0 ps
    [ERROR DPL-0036] Detailed placement failed.

The shift round put 996 hold buffers into the RX buffer for 57 ps of hold
TNS, and the functional round's two slew buffers then found no room there
among the locked cells. The margin went back to 2 ps, and the legalisation
now falls back to all cells free where the locked one fails. The second
ECO::

    eco flow_shift: 230 cells added, moved or resized; 460 nets without wires
    eco flow, before, WC: setup WNS -8.6 ps, TNS -79.9 ps, hold WNS 5.8 ps, TNS 0.0 ps
    eco flow, before, BC: setup WNS 125.9 ps, TNS 0.0 ps, hold WNS -5.1 ps, TNS -5.1 ps
    eco flow: legalisation with unchanged cells locked failed (DPL-0036), legalising with all cells free
    eco flow: 306 cells added, moved or resized; 614 nets without wires
    eco flow: detailed route attempt 1 stopped: DRT-1231
    eco flow: detailed route attempt 2 stopped: DRT-1231

After two nets more had their wires taken up, the third attempt routed,
and the router stopped at its 64th iteration with 683 violations, the same
count from the fifth iteration on::

    2841. 1398. 1361. 703. 683. 683. ... 683.

The violations are 274 metal spacings, 202 shorts, 184 end-of-line
keep-outs, 14 end-of-line spacings, 5 cut shorts and 4 cut spacings, most
between nets of the RX buffer, where the shift round's hold buffers and the
moved cells sit among the kept wires. The stage wrote this database as
``5_route.odb`` anyway; it was not finished or signed off. The routed
database before the ECO stage was finished separately (``6_1_fill`` to
``gds`` of ORFS in a folder of its own) and signed off as port-signoff-2.

port-signoff-2
--------------

``signoff run signoff/a2a_port.toml -D flow_build=FOLDER`` on that
database, commit b8d9d8f::

    OPEN  electrical   7 of 13 items passed, 914 s
            fail slew/func/SS: 22 pins over; worst u_rx_buffer/_26540_/A 0.329 ns (at most 0.32)
            fail slew/func/FF: 36 pins over; worst u_rx_buffer/_26540_/A 0.3457 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed, 917 s
            fail setup/func/SS: -0.041287 ns (at least 0), scan_in[0] to g_lane_fifo[0].u_lane_fifo/entry[0][4]$_DFFE_PP_/SI; 15 of 14729 endpoints miss
            fail hold/func/FF: -0.004236 ns (at least 0), u_rx_buffer/g_entry[11].g_word[1].value[19]$_DFF_P_/QN to u_rx_buffer/g_entry[10].g_word[3].value[19]$_DFF_P_/SI; 46 of 14723 endpoints miss
            fail hold/shift/FF: -0.004236 ns (at least 0), ...; 47 of 22134 endpoints miss
    FAIL  clocks       8 of 10 items passed, 1276 s
            fail slew/func/TT: 60.566 ps (at most 60), u_rx_framer/write_data[7]$_DFF_P_/CLK; 2 of 7324 pins over
    FAIL  record       14 of 16 items passed, 0 s
            fail setup_slack_ns: -0.041287, recorded as 0.005395 (within 0.0178)
            fail wire_length_um: 1.9001e+05, recorded as 1.8609e+05 (within 3.72e+03)
    SIGNOFF FAIL a2a_port (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

DRC (36 of 98 windows), LVS, equivalence, crossings, IR (0.87 % on VSS),
bench, coverage (99.85 % of lines, 98.11 % of branches) and mutants (28 of
30, 16 of 20 in control logic) pass. The worst setup path starts at
``scan_in[0]``, whose 533 ps budget leaves 76 ps to a lane FIFO's scan
input under the 888 ps bound of the core-to-lane crossing; in func,
``scan_en`` = 0 deselects that input. Commit 33c0c2f made these paths a
false path in the func constraints, and ``--only slack`` on the same
database then read::

    fail setup/func/SS: -0.008412 ns (at least 0), cfg_addr[1] to u_port_regs/cfg_rdata[5]$_SDFF_PN0_/D; 13 of 14727 endpoints miss

CI's early run then failed the constrained check, since a false path
overrides the crossing's bound::

    FAIL  constrained  18 of 19 items passed, 39 s
            fail crossings/func: core_clk to rx0_lclk: no bound on the paths to g_lane_fifo[0].u_lane_fifo/entry[0][4]$_DFFE_PP_/SI; ...

The false path was reverted. The planned fix is a chain that starts at a
core_clk flop beside its ``scan_in`` port, so that the crossing into the
lane domain lies inside the chain.

The clock slew miss is at the leaf net ``clknet_leaf_45_clk_regs``: a
BUFx12 drives 30 sinks spread over 64.5 by 13 um.

Open
----

* The ECO's detailed route among the kept wires does not converge in the
  RX buffer. Routing the changed nets with the neighbouring nets' wires
  taken up as well, or a full detailed route of the ECO'd placement, is
  the next attempt.
* The leaf cluster that breaks the clock slew needs a smaller cluster
  diameter, which means a new tree and route.

Scripts on port-signoff-2's database
------------------------------------

Views were written from it (``flow/common/extract_corners.tcl`` and
``write_views.tcl``, one corner a session); the Liberty's clock tree paths
at SS read 220.7 to 291.9 ps, against 230.7 to 293.1 ps in the clock-tree
views that top-route-3 was balanced to. ``scripts/lane_table.py``::

    corner  lane  insertion  capture skew  setup slack  hold slack  TX lag (min to max)        spread
    SS      rx0        75.2           3.1        255.9        12.0
    SS      rx1        74.8           3.0        258.7        12.5
    SS      tx0       183.6                       79.2        88.5   185.0 (181.6 to 194.8)    13.2
    SS      tx1       190.3                       77.3        88.1   185.9 (182.6 to 196.0)    13.4
    FF      rx0        43.1           3.3        270.5        23.9
    FF      rx1        42.9           3.2        271.1        24.2
    FF      tx0       103.3                      166.5        25.2   104.9 (102.4 to 110.4)     8.0
    FF      tx1       108.6                      166.8        24.8   105.9 (102.9 to 109.5)     6.6

``scripts/scan_shift.py``::

    PASS scan shift a2a_port: 4 chains, lengths 1831 1831 1830 1830

``scripts/slvt_share.py``: 364 of 38,420 cells SLVT (0.95 %).
