port-eco-1: the partition's ECO stage on port-route-3
=====================================================

port-signoff-3 signed off port-route-3's routed block before the ECO stage.
It passed setup, routing and the deck, and was open on hold, on clock slew
and core_clk port skew in the RX buffer, and on slew at 4 pins. This run
takes the same database (its filled route, after ``eco_drc.tcl``) through
the ECO stage on six threads, and port-signoff-4 signs it off.

Causes
------

The four open items were traced in sign-off's own TT and SS sessions
(``build/lead`` scripts that read sign-off's database, parasitics and
libraries).

* Clock slew, 99.3 ps against 60 ps at ``psum_staged_first``,
  ``psum_staged_last``, ``act_staged_first`` and ``act_staged_last``. Each
  pair sat on a leaf net of its staging clock gate whose other sinks lay
  50 um away, at (73, 30) um against the leaf buffer at (28, 23) um. The
  bare wire gave 32.7 ps of wire delay and 104 ps of slew at SS.
* core_clk port skew, 65.4 ps at SS against 44.4 ps: the 64 ``ing_data``
  registers, which drive the partition's ingress outputs, sit behind the
  output clock gate. ``clock_skew.tcl`` delays that gate's clock by four
  BUFx2 (17 to 20 ps each at SS), because its enable comes from the input
  ``ing_ready[1]`` 533 ps into the cycle. The registers reached 362.2 ps
  against a port-register mean of 296.8 ps. The enable's last gate drove
  13 fF of wire at 92 ps of slew, and the gate's setup time at that slew was
  54 ps.
* Slew at 4 pins, 384 to 391 ps against 320 ps: one BUFx10 drove 37 loads
  of the scan enable tree over 28 um. ``repair_design`` counted the net as a
  violation and left it unchanged, with or without a slew margin (tried on
  this database).
* Hold, -10.7 ps at FF in func and -23.4 ps at SS in shift: scan hops in
  the RX buffer, and the lane FIFO entries to the lane aligner on
  ``scan_clk``. These are the repairs that the ECO stage exists for.

Changes
-------

* ``flow/a2a_port/eco_edits.tcl``, run ahead of the first round's repair:
  a BUFx4 halfway along each far pair's wire, two of the output gate's four
  delay buffers taken out, a BUFx6f beside the enable's last gate, and a
  BUFx12f at the centre of the far loads of every net that the timer
  reports over its slew limit.
* ``flow/common/eco_timing.tcl``: the edit hook; the wires of every signal
  net on a cell that abuts a changed cell are taken up as well (1,602 nets
  in the shift round and 2,041 in the functional round), because port-route-3's
  ECO in the previous session stopped twice on pins without access on
  such cells (DRT-1231), 20 minutes an attempt; nets left without wires by
  an earlier round are routed too.

Results
-------

The ECO's own timing (the block's extraction, flow constraints):

.. list-table::
   :header-rows: 1

   * - round
     - before
     - after the edits
     - repair
   * - shift (hold)
     - hold -23.4 ps WC, -17.3 ps BC; 4 slew violations
     - hold -36.9 ps WC, -28.7 ps BC; no slew violation
     - 303 endpoints, 614 hold buffers
   * - functional
     - setup +6.2 ps WC, hold -10.8 ps BC
     - \-
     - 175 endpoints, 176 hold buffers; 794 cells and 3,607 nets changed in all

The routing round's first attempt stopped once on a pin without access
(``u_tx_framer/slot_word[0][87]/SE``, a net that no round had touched); its
wires were taken up and the second attempt ran 2 h 40 min to no violation:
10,221, 1,762, 1,242, 295, 91, 25, 15, 4 and 0 after its nine iterations.

port-signoff-4 (full run, ``--record``):

.. list-table::
   :header-rows: 1

   * - check
     - port-signoff-3
     - port-signoff-4
   * - setup, func, SS
     - +2.6 ps
     - -24.1 ps, 28 endpoints, all from ``ing_ready[1]``: the output gate's
       enable and 27 ``ing_data`` inputs
   * - hold, func, FF
     - -10.7 ps, 88 endpoints
     - -4.1 ps, 8 endpoints (RX buffer scan hops)
   * - hold, shift, SS and FF
     - -23.4 ps at SS, 81 endpoints
     - +8.5 ps at SS; -4.1 ps at FF, the same 8 scan hops
   * - clock slew, TT
     - 99.3 ps at 4 flops
     - 39.6 ps worst
   * - core_clk port skew, SS and TT
     - 65.4 ps and 47.1 ps, 64 registers over
     - 30.2 ps and 21.9 ps, none over
   * - slew
     - 390.7 ps at FF, 4 pins
     - 281.4 ps worst
   * - IR drop, VDD and VSS
     - 0.82 % and 0.76 %
     - 0.82 % and 0.76 %
   * - placed cells, utilization
     - 39,459, 71.7 %
     - 40,251, 72.4 %

Routing, the deck (258 rules), LVS, equivalence, crossings, the audit
checks, the function checks and power (5.84 mW) pass. The clocks and
electrical checks failed only on their pending rows, which no longer have
anything to cover, and the rows are removed.

The ECO's extraction read the enable path 30 ps better than sign-off
(+6.2 ps against -24.1 ps) and the scan hops 5 ps better (+1.2 ps against
-4.1 ps), so the output gate's two delay buffers moved the ``ing_data``
registers' clock into a setup miss that the ECO did not see.

A further functional round
--------------------------

A third round on the routed result, with its own record of cells and nets
so that it routes only its own changes, read the same setup miss as
sign-off (-24.0 ps at WC before its repair) and hold -4.1 ps at BC. With
setup repaired to 30 ps and hold to 8 ps, its legalisation failed in the RX
buffer (DPL-0036), even with every cell free. With setup to 0 ps and hold
to 2 ps it repaired the enable path to -7.6 ps (1 endpoint left in its own
timing), put in 76 hold buffers and took up 489 nets (320 of them on
abutting cells); its route stood at 3,236 violations after the first
iteration and had not ended when this record was written, so it is not
part of the committed flow. The clock gate's enable and the ``ing_data``
registers' port skew pull against each other by about 10 ps at SS: the
skew allows the registers' clock at most 14 ps later than now, and the
enable needs its gate's clock about 24 ps later.
