top-route-6: the top with the new grid, SRAM clock buffers and a hold margin
=============================================================================

The top ``echinus_a2a`` was built again at commit be97b91 from top-route-5's
synthesis netlist (the RTL is frozen), against port-route-3's final views
before the ECO stage, on eight threads. It carries be97b91's M8 and M9
straps, the SRAMs' own clock buffers, the hold margin of 15 ps, and
5efabe6's clock trunk (double spacing only, resistance-aware layer
assignment, a band under the partition row). It was stopped in the global
route's repair; its clock tree database is kept for the next run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, placement
     - 17 min
     - as top-route-5; the partitions' abstract of port-route-3
   * - clock tree and repair
     - 1 h 43 min (the post-tree hook 103 min)
     - trunk of 8 taps at depth 3; 820 delay stages; leaf means 768.8 to
       812.4 ps at SS against a target of 780.7 ps; 12,480 hold buffers for
       20,151 endpoints under the 15 ps margin (5,876 at zero margin in
       top-route-5); setup -18.0 ps and hold -62.4 ps at WC, hold -41.8 ps at
       BC after the repair
   * - global route and repair
     - stopped after 1 h 40 min
     - 290 setup endpoints repaired to -4.8 ps; hold repair over 10,178
       endpoints, TNS -9,664 ps to -1,166 ps, then unchanged for 400
       iterations at about 27 a minute
   * - detailed route
     - not run
     - \-

Each SRAM was clocked from its own BUFx12 on the net above its nearest
leaf's flop driver, 4.8 to 27.3 um from that leaf (log lines "clocked ...").

Why the repair did not end
--------------------------

The worst hold endpoint throughout was ``u_axis_egress/m_axis_tdata[124]``
from the input ``m_axis_tready``: -62.4 ps after the tree, -45.6 ps through
the global route's repair. The stream ports' budgets count from the clock
arrival of the register nearest the mean (``at_mean_arrival``), and in the
repair session that reference register (``g_column[2].u_egress/...``) was
timed with a clock network delay of 687.2 ps at SS, while the register
itself reaches 791.4 ps and the top's 28,211 registers have a mean of
788.6 ps (single-corner sessions on the clock tree database, estimated
parasitics: build scripts that read 4_cts.odb at SS and at FF, where the
mean is 530.6 ps and the reference 531.9 ps). The stream registers at
796 ps therefore looked about 100 ps late against their input budget, a
miss that delay buffers on 128 inputs of one fanout tree could not remove.
top-signoff-2 read -5.3 ps of hold at SS on top-route-5, so sign-off did not
see this miss. The reference register is a queue word behind its clock
gate, and in a single-corner session at SS its rising clock arrival reads
791.4 ps late and 687.2 ps early; the hold check takes the early one. Why
the early and late arrivals of a gated register differ by 104 ps was not
found in this run.

Not checked
-----------

No route, extraction or sign-off check ran on this top. The IR changes of
df0132f (outer reorder banks and the M9 offset) came after this run's
floorplan and are judged only at placement (top-place-11).
