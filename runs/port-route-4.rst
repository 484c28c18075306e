port-route-4: the partition with 16-entry lane FIFOs, routed, through its ECO stage
===================================================================================

The partition ``a2a_port`` was built again from the RTL of commit 7d1f7b3
(lane FIFOs of 16 words and the new hunt, review L15), on eight threads
up to the clock tree and twelve for the route and the ECO rounds
(``make port-place port-cts port-route port-eco port-final
port-views-final FLOW_THREADS=8``, commits b7fd149 to a296f20). After
the ECO stage's first two rounds its sign-off failed on 11 setup endpoints
and one hold endpoint (port-signoff-9); a third round (port-eco-5, commit
1b1ceba) closed them, and port-signoff-11 is SIGNOFF PASS (below).

Placement
---------

The first global placement stopped at iteration 170 with GPL-0307
(divergence), at eight threads, at three, and with ``-max_phi_coef 1.02``.
The TX launch fences hold 34 cells each and fit from the first iteration
(overflow 0.12 to 0.22), so the placer's divergence test, which compares the
wire length against its value at a region's lowest overflow, fired as the
core spread. Commit 3a24595 makes those two fences after global placement
and lets the detailed placer fill them: placement ends at iteration 569,
largest displacement 14.5 um. 35,994 cells at synthesis (33,308 on the
RTL of f98651b), 37,127 placed; func WNS -15.5 ps, TNS -25.5 ps at SS with
placement parasitics (``make port-timing``).

Clock tree and route
--------------------

The tree's repair ended at setup +10.8 ps at WC and hold +0.9 ps at BC with
2,429 hold buffers; the three RX buffer clock gates were again delayed by
four buffers each. Global route 4 min 36 s; detailed route on twelve threads
49 min 41 s, 13.6 GB at its peak, violations after each iteration::

    12101 1408 856 27 1 1 10 0

port-signoff-8: the route before the ECO stage
----------------------------------------------

``signoff run signoff/a2a_port.toml -D flow_build=build/port_base`` on a
copy of the route finished without the ECO stage (18 minutes)::

    FAIL  slack        26 of 30 items passed
            fail hold/func/FF: -0.002437 ns, ... 25 of 15775 endpoints miss
            fail hold/shift/SS: -0.013336 ns, egr_class to u_tx_framer/slot_class[0]$_DFFE_PP_/D; 31 of 23711 endpoints miss
            fail hold/shift/FF: -0.015591 ns, g_lane_fifo[0].u_lane_fifo/entry[10][1]$_DFFE_PP_/QN to u_lane_align/word[1]$_DFF_P_/D; 109 of 23711 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.076472 ns (at most 0.0444), u_rx_buffer/ing_data[58]$_DFF_P_/CLK at 0.3468, mean 0.2703; 64 of 783 port registers over
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.3: 70 of 'Min. corner-to-corner spacing between two V1 instances ...'

Setup passed at every corner (+14.0 ps at SS), slew, clock slew (39.8 ps),
IR (0.77 %), crossings, equivalence, LVS, coverage and mutants passed.
The V1.S.3 markers are the grid's three-cut V1 arrays, which the ECO stage
makes single cuts (``pdn_single_v1.tcl``).

The shift-mode clock
--------------------

The same database in a timing session (SS, sign-off's parasitics): in shift
mode ``scan_clk`` reaches the core clock mux's AND gate 61 ps after its pin
and leaves the mux at 152.6 ps, against 57.1 ps for ``core_clk`` in the
functional mode, so every core register comes about 95 ps later in shift.
The views written from the functional constraints hid this from the top's
shift-mode timing (review L18): with the shift model's arcs, the hold
requirement at ``cfg_wr`` reads 227.85 ps against 128.28 ps. Commit a296f20
merges the shift model into each corner's Liberty (``merge_mode_views.py``:
512 arcs from ``scan_clk``) and disables each mode's arcs in the other
mode's top constraints. The clock-tree views' abstract and the final one
are the same file.

ECO stage and port-signoff-9
----------------------------

Commit 06a91cb: the shift round with ``eco_edits.tcl`` (the output gate's
clock from its second delay buffer, a buffer on its enable wire, the staging
gates' far register pairs on their own buffers) and 775 hold buffers at 642
endpoints; the functional round with 456 hold buffers at 440 endpoints and
7 resized cells, routed in 50 minutes (10248 917 758 11 0 violations); the
grid's V1 arrays to single cuts. No signal net used the grid's V1 via, so
``eco_signal_vias.tcl`` replaced none.

``signoff run signoff/a2a_port.toml`` (port-signoff-9)::

    FAIL  slack        27 of 30 items passed
            fail setup/func/SS: -0.019201 ns (at least 0), ing_ready[0] to u_rx_buffer/u_output_gate/u_icg/ENA; 11 of 15781 endpoints miss, by 0.1011 ns in all
            fail hold/func/FF: -0.000141 ns (at least 0), u_rx_buffer/g_entry[14].g_word[1].value[54]$_DFF_P_/QN to u_rx_buffer/g_entry[13].g_word[1].value[53]$_DFF_P_/SI; 1 of 15775 endpoints miss
            fail hold/shift/FF: -0.000141 ns (at least 0), the same scan hop; 1 of 23711 endpoints miss

The setup miss is the path of port-signoff-4: with two of the output gate's
four delay buffers taken out for port skew, its enable from ``ing_ready``
(533 ps into the cycle) misses by 19.2 ps, through a hold buffer that the
shift round put on ``ing_ready[0]`` (21 ps), an LVT OA211 (38 ps) and the
LVT gate's 42.7 ps of setup time. A timing session of my own on the final
database with sign-off's SS parasitics and its written constraints
(``build/signoff_port9/timing/func/SS/effective.sdc``, read in ns), which
reads the same -19.20 ps there, gave for footprint-keeping swaps: the gate
to SLVT -12.37 ps, the OA211 to SLVT -8.96 ps, the input's hold buffer to
SLVT -4.57 ps, with the worst hold unchanged at SS, TT and FF in both modes
and the ``ing_data`` registers behind the gate at +37.0 ps of setup at SS.
Every other cell of the path is SLVT already, and the database holds no RVT
masters for a slower delay buffer on the gate's clock, so swaps alone leave
about 4.6 ps; the hold buffer on ``ing_ready[0]`` or the path's structure
has to change in a routed round. The one hold miss (a scan hop between two
RX buffer words, QN to SI with no cell between) was not tried.

A third functional round was tried on this ECO stage's output: an edit
script that takes the LVT cells of that path to SLVT with ``replace_cell``,
then setup repair to 5 ps and hold to 1 ps. The round's session read
-21.1 ps before the swaps and -15.0 ps after them (its worst path was then a
lane FIFO read pointer, which sign-off does not see failing), and its setup
repair stopped in its first move with a segmentation fault
(``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster`` from a
threshold-voltage move). It wrote no database and is not in the flow; port-eco-2's
third round changed masters with ``swapMaster`` in its edits and did not
crash.

Everything else of port-signoff-9 passed (26 checks): setup +70.2 ps at TT
and +116.0 ps at FF; hold +10.2 ps at SS and +4.8 ps at TT in shift; the
clocks check with the output gate's registers back within the port skew
limit; clock slew 43.6 ps; IR 0.85 %; 6.86 mW; drc clean on its draw; LVS,
equivalence, crossings, gate-level simulation, coverage (99.85 % of lines,
98.08 % of branches) and mutants (28 of 30, 18 of 20 in control logic).
``record`` fails because runs/signoff.csv still holds port-signoff-7's
figures (33,308 cells at synthesis, 5,956.6 um2), which the first passing
sign-off of this layout records again. 43,126 placed cells, 7,847
registers, 71.8 % utilization, die 135.6 x 68.9 um (9,334.9 um2 against
port-signoff-7's 8,697.9). The bench files changed during the run's function checks
(caa8801, the same runs). Not run on this layout: drc draws other than the
default, and the SLVT share script.

On the final database, ``make port-scan-shift SCAN_STAGE=6_final`` passes
(4 chains of 1,962, 1,962, 1,962 and 1,961 flops) and ``make
port-lane-table`` passes::

    corner  lane  insertion  capture skew  setup slack  hold slack  TX lag (min to max)        spread
    SS      rx0        79.5           4.5        245.5        12.0
    SS      rx1        82.3           3.4        245.1        12.1
    SS      tx0       205.4                       84.6        83.0   179.6 (174.6 to 190.0)    15.5
    SS      tx1       188.3                       59.6       100.8   199.7 (196.2 to 214.2)    18.0
    FF      rx0        45.9           4.6        264.6        24.7
    FF      rx1        46.7           3.7        263.7        26.2
    FF      tx0       115.6                      169.5        20.6   100.9 (96.3 to 107.7)    11.3
    FF      tx1       106.4                      154.4        31.4   112.8 (109.5 to 122.2)    12.7

Third ECO round (port-eco-5) and sign-off (port-signoff-10, port-signoff-11)
-----------------------------------------------------------------------------

Commit 1b1ceba adds a third round to the ECO stage: ``eco_edits_gate.tcl``
on the routed result of the first two rounds, then hold repair to 1 ps in
``func`` on the round's own extraction, with no slew or setup repair, and
a route of what the round changed (``make port-eco port-final
port-views-final FLOW_THREADS=8``; the round routes on twelve threads).

The edits were chosen in timing sessions of mine on port-signoff-9's
database and SPEF, each built from sign-off's own script for one mode and
one corner (its ``sta.tcl`` up to the constraints, then the edits), so that
the sessions read sign-off's figures before any edit (setup -19.20 ps at
SS, hold -0.14 ps at FF). Port-signoff-9's 11 setup misses were three
paths, each with hold buffers of the earlier rounds on it: the RX buffer's
output clock gate enable from ``ing_ready[0]`` and ``[1]``, lane FIFO 0's
read pointer through the lane aligner (four BUFx2 in a row inside it,
-15.0 ps), and the TX credit's reservation counts from the egress inputs
(-12.2 ps). The round takes five hold buffers out (``hold8551``,
``hold8537``, two of the four in the read pointer logic, and one behind the
egress inputs' AND4), each with at least 13.6 ps of hold slack through it
at FF in shift before its removal; swaps 33 LVT cells on those paths to
their SLVT twins by ``swapMaster`` (the clock gate, the aligner's and read
pointer's gates, two egress hold buffers, the ``psum_reserved[0]``
register); and puts a BUFx2 on the scan input of the hop that missed hold.
In those sessions setup at SS went from -19.2 to +6.7 ps and the worst
hold of every mode and corner stayed as it was. A first form of the round
(the clock gate path alone) read -15.0 ps in its own session, because the
read pointer and reservation paths were then worst; it was stopped in its
route.

The round's own session read setup -21.1 ps at WC before the edits and
+4.8 ps after them, hold +0.4 ps at BC; its hold repair inserted 2
buffers; 36 cells were added, moved or resized and 151 nets routed again,
with 0 violations after the router's fourth iteration.

port-signoff-10 (``signoff run signoff/a2a_port.toml -j 8``): every check
passed, and ``slack`` failed only because the pending row for the slack
misses had nothing left under it; the row and the record row were taken
out. port-signoff-11 (the same with ``--record``) is **SIGNOFF PASS**, 27
checks passed, its figures in runs/signoff.csv:

* setup +7.6 ps at SS, +94.4 ps at TT, +133.3 ps at FF in ``func``; hold
  +12.0, +6.1 and +0.87 ps at SS, TT and FF in ``func``, +9.8, +4.5 and
  +0.77 ps in ``shift``;
* 43,124 placed cells, 7,847 registers, 6,355.1 um2 of cells, 71.8 %
  utilization, die 135.6 x 68.9 um; 196,246 um of wire; power 6.86 mW;
  IR drop 0.85 %; clock slew 43.7 ps; drc, LVS, equivalence, crossings,
  gate-level simulation, coverage (99.85 % of lines, 98.08 % of branches)
  and mutants (28 of 30, 18 of 20 in control logic) pass.

The hold margins at FF (0.77 and 0.87 ps) are below the 4 to 6 ps by which
flat timing has read hold inside a block worse than the block alone; flat
timing on a routed top of this partition has not run (see the top's runs).
