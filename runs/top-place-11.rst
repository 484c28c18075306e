top-place-11: the top's static drop judged at placement
=======================================================

top-signoff-2 read 4.35 % of static drop on VSS and 3.3 % on VDD against the
top's 2 %, worst at the reorder banks on the die's east and west edges and
under the reduction unit. This record judges two grid and floorplan changes
on placed databases, before any of them is routed.

Method
------

The drop was solved with the script that sign-off wrote for top-signoff-2
(its ``ir/VSS.tcl`` and ``ir/VDD.tcl``): the same cell powers from
top-signoff-2's power analysis, the same layer resistances, and feed points
written by ``scripts/bump_sources.py`` from each database's own grid. Only
the database and the feed points were changed. The databases are placed,
not routed, and cells that placement added or renamed carry no power, so
the figures are estimates for comparing grids, not sign-off figures.

Runs
----

* top-route-6's placement (commit be97b91): M8 and M9 straps 2 um wide and
  1 um apart, M9 pairs every 10 um. VSS pads had one strap of their rail
  within 8 um of their centre, VDD pads two.
* top-place-11 (the scripts of df0132f on top-route-6's synthesis netlist,
  floorplan and placement only, four threads): the M9 pairs shifted by
  1.2 um so that every pad of either rail has two straps 3 to 7 um from its
  centre, and the reorder banks of columns 0 and 7 centred at x = 40 and
  1080 um, under a VSS pad column, instead of at the die's edges.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VSS drop
     - VDD drop
     - worst VSS point
   * - top-signoff-2 (top-route-5, old grid, sign-off)
     - 30.4 mV, 4.35 %
     - 3.3 %
     - west reorder bank, x = 7.3 um
   * - top-route-6's placement
     - 18.2 mV, 2.60 %
     - 11.9 mV, 1.70 %
     - west reorder bank, x = 7.3 um (east bank 15.7 mV)
   * - top-place-11
     - 12.1 mV, 1.73 %
     - 10.4 mV, 1.48 %
     - reduction banks, x = 544 and 576 um

``scripts/check_floorplan.py`` on top-place-11 fails the same two items as
on top-route-6's placement (weight banks 0 and 3 do not face their logic).
A first trial that moved all eight reorder banks under VSS pad columns also
failed the pin-facing items of the banks of columns 2 and 3, which had moved
33 and 13 um inward, so only the two outer banks move.

Not checked
-----------

top-place-11 was not taken past placement. Sign-off's own IR check has not
run on either grid; the next top route carries df0132f's scripts.
