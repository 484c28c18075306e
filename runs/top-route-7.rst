top-route-7: the top with its SRAM clock buffers beside the leaf buffers
=========================================================================

The top ``echinus_a2a`` was built again at commit 3db23a3 from top-route-6's
synthesis netlist (the RTL is frozen), against port-eco-1's final views, on
eight threads. It is the first run from the floorplan with df0132f's
reorder banks and M9 offset, with the partition's abstract whose
obstructions are the block's outline, and with 3db23a3's SRAM clock
buffers. Its databases after the clock tree and after the global route are
kept for the detailed route.

Why the SRAM clock buffers moved
--------------------------------

top-route-6 stopped in its global route's hold repair on the paths from
the input ``m_axis_tready`` to the stream registers
``u_axis_egress/m_axis_tdata[*]``. Its record traced the miss to the
stream ports' reference register, timed 104 ps early. Reading the clock
tree database again (single-corner session at SS, estimated parasitics,
``build/lead/q11`` scripts) gave the full cause:

* The reference register's early and late arrivals (687.2 and 791.4 ps)
  are one path, 740 ps long, under the derates of 0.95 and 1.05 on cells
  and wires and the slews that each side carries: nothing specific to a
  gated register.
* The stream register ``m_axis_tdata[124]`` was clocked at 795.9 ps even on
  the early side. Its leaf hung below ``clkbuf_3_0_0`` of column 4's flop
  tree, which drove 51.5 fF at 67 ps of slew (55 ps of delay), because
  ``clock_sram_9``, the reduction bank 1 SRAM's clock buffer, stood at the
  SRAM's pins, 15 um from that buffer, and its input wire loaded the net.
  The 14 SRAM buffers stood 8 to 45 um from their parent net's driver.
* So the stream registers were clocked about 110 ps after the reference,
  and their inputs had to be delayed by as much for hold.

3db23a3 places each SRAM buffer beside the leaf buffer whose parent net it
joins; the buffer then drives the 3 to 22 um to the SRAM's pins itself.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, placement
     - 15 min
     - df0132f's floorplan; port-eco-1's abstract
   * - clock tree and repair
     - 1 h 22 min (the repair 76 min)
     - partition insertion 254.9 to 414.6 ps at SS from port-eco-1's view,
       target 789.3 ps; 696 delay stages; leaf means 777.4 to 814.1 ps
       (10th and 90th percentile 782.1 and 800.8 ps); SRAM buffers 3.3 to
       21.9 um from their pins; 21,552 hold buffers for 19,912 endpoints
       under the 15 ps margin; after the repair setup -32.1 ps (TNS
       -10,182 ps) and hold -31.8 ps at WC, hold -41.6 ps at BC
   * - global route and repair
     - global route 9 min 36 s; repair stalled (below)
     - no overflow (11.2 % of the resources used); setup repaired from
       -32 ps to +0.005 ps at WC (69 buffers, 244 cells resized); hold repair
       over 9,501 endpoints, stalled at TNS -1,740 ps
   * - detailed route
     - not run in this stop
     - \-

Hold at the stream registers
----------------------------

After the tree's repair, ``m_axis_tdata[124]`` had +61.9 ps of hold at SS
against +62.4 ps of miss in top-route-6 (single-corner session on the kept
clock tree database), with its reference register's clock at 695.0 ps and
its own at 790.1 ps on the early side. The worst hold endpoints were then
the SRAM inputs (reduction bank 1's ``ren_in``, -41.3 ps in the flow's
two-corner repair) and the psum queue's scan inputs
(``g_column[*].u_ingress/u_psum_queue/out_data[*]``, -31.8 ps at SS).

Setup after the tree
--------------------

The worst setup paths after the tree (-32.1 ps at SS, estimated) ran from
the top's ``egress_class`` registers to the clock gate enables of the
column egress queues (118 endpoints) and their queue words (605): the
class register in column 3 drives all eight columns through a BUFx16f and
a BUFx12f, whose wire to column 7 took 165 ps. The global route's repair,
with global-route parasitics, closed setup.

The global route's hold repair
------------------------------

The hold repair after the global route started from -56.6 ps (TNS
-12,655 ps) over 9,501 endpoints and reached TNS -1,740 ps after about
1,490 iterations (70 minutes). From there its worst endpoint stayed at
-35.3 ps on ``g_column[2].u_ingress/u_psum_queue/out_data[46]``'s scan input
and its TNS did not move, while it went on adding about two buffers an
iteration, as top-route-6's repair had done on another endpoint.

A single-corner session at FF on the kept clock tree database (estimated
parasitics) shows that scan hop at -32.5 ps: the launching queue word sits
behind its clock gate on column 2's gate tree, clocked at 456.6 ps, and the
capturing register on column 2's flop tree at 550.5 ps. The two trees are
balanced at SS, where the clock gate's own delay is longer; at FF the gate
tree comes 94 ps early, with one delay stage fewer (four of 12.7 ps against
five of 14.2 ps) and a flop tree whose second level drives 56 fF. The hop's
data path already carries a hold buffer shared with a second load.

A later reading (runs/top-route-8.rst): the TNS stopped moving because the
endpoints that the repair still visited lay between 0 and 15 ps, which TNS
does not count, not because the repair stood on one endpoint; and the
launch clock of 456.6 ps above is the early-derated arrival, against the
late-derated 550.5 ps, so about 20 ps of the 94 ps are the 5 % derates on
the two branches. Single-corner sessions on this database read the gate
and flop trees' mean arrivals of each column within 21 ps of each other at
SS and at FF alike.

The early run on the new shift constraints (top-early-1)
--------------------------------------------------------

258bb0c gives the lane clock inputs the tester's budget in shift mode. The
top's early run on this run's synthesized netlist (``signoff run
signoff/echinus_a2a.toml --early .../1_2_yosys.v``, with the partition views
that synthesis and CI's early run read) passed lock, sdc (38 items) and exceptions (3), and constrained's 19
other items, and failed only the pending row for the lane clocks' shift
input delay, which no longer had anything to cover and is removed.

Its repair was still running when this stop landed, and the stop ends it, so
no global route database was written; the clock tree database is kept
(``4_cts_keep.odb`` in the run's results folder). The hold repair needs a
bound, or the scan hops from gated registers to the flop tree need their
delay before it, before the next global route.

Not checked
-----------

No detailed route, extraction or sign-off check ran on this top. The
insertion across the hierarchy was not measured on it (flat timing needs a
routed top); from the tree's log, the partition pins' mean arrival is about
455 ps at SS (the target of 789.3 ps less the middle of the partition's
insertion), so the trunk's M6 layer assignment of 5efabe6 has not yet
shown a lower insertion.
