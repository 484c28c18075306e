port-route-1 and port-signoff-1: the partition routed and signed off
====================================================================

The partition was taken from its clock tree to GDS with the flow of
5dba507 (RTL of f268af2): global and detailed routing on M2 to M6 with
fill, then single V1 cuts in the power grid's via stacks
(``flow/common/pdn_single_v1.tcl``), the final report, extraction and the
hand-off views, each corner's Liberty written in an openroad session of its
own. Detailed routing took 3 h 24 min on 4 threads and ended with no
violation.

The full sign-off run (``signoff run signoff/a2a_port.toml -j 4 --record``,
port-signoff-1) on that layout, with the unread-input and crossing entries
of the configuration in this commit::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 80 pins over; worst u_tx_framer/_4550_/B 0.3437 ns (at most 0.32)
            fail slew/func/FF: 103 pins over; worst u_tx_framer/_4550_/B 0.3459 ns (at most 0.32)
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_out[0], scan_out[1], scan_out[2] and 1 more
    OPEN  slack        26 of 30 items passed
            fail hold/func/FF: -0.004543 ns (at least 0) ... 158 of 14723 endpoints miss
            fail hold/shift/FF: -0.009009 ns (at least 0), scan_en to u_rx_buffer/g_entry[13].g_word[3].value[63]$_DFF_P_/SE; 206 of 22134 endpoints miss
    figures: ... power_mw=5.6937 period_ns=0.888 setup_slack_ns=0.005395 hold_slack_ns=-0.009009
    SIGNOFF FAIL a2a_port (not signed off): 25 passed; failed: electrical; open: slack

Structure, crossings, routing, DRC (36 of 98 windows), LVS (traced, the
kit has no LVS deck), IR (fed over the pins, passes), power, gate-level
simulation, equivalence, coverage and mutants pass. The figures went to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - clock tree (estimated parasitics)
     - routed and extracted
   * - setup WNS at SS
     - -0.2 ps
     - +5.4 ps
   * - hold WNS at FF, func
     - -1.5 ps
     - -4.5 ps
   * - hold WNS at FF, shift
     - 0 ps
     - -9.0 ps
   * - pins over the slew limit at SS
     - not read
     - 80

The ECO for the slew, the scan ports and hold (``flow/common/eco_timing.tcl``,
``make port-eco``) did not finish. Its detailed route stopped with a
segmentation fault twice, after 4,530 and 4,598 connectivity breaks, and an
ECO with no edits stops with DRT-1231 on one untouched net of the RX
buffer. Taking that net's wires up let the router pass the region; a
third round with it was still running at the end of this session. The
lane table passes on this layout (RX capture skew 3.3 ps, TX lag 181 ps
at SS and 103 ps at FF), and the shift simulation passes through its four
chains.
