port-eco-2: a last functional ECO round with edits on the enable path
======================================================================

port-signoff-4 (runs/port-eco-1.rst) left the partition open on slack
alone: setup -24.1 ps at SS on 28 paths from the input ``ing_ready[1]``
(the RX buffer's output clock gate enable and 27 ``ing_data`` registers),
and hold -4.1 ps at FF on 8 scan hops in the RX buffer. This run takes
port-eco-1's routed database (the result of the first two rounds) through a
third, functional round with edits of its own (``flow/a2a_port/eco_edits_func.tcl``),
then setup repair to 5 ps and hold repair to 1 ps, on six threads.

Causes
------

Read in sessions with sign-off's database, parasitics and libraries at SS
and FF (``build/lead/q11`` scripts), and with placement parasitics for the
trial edits:

* The enable path runs ``ing_ready[1]`` -> BUFx12f (the input's hold
  buffer) -> NAND2 -> OAI21 -> BUFx6f -> BUFx6f -> AO21 -> INV -> NAND2 ->
  BUFx6f -> 80 um of wire -> ``ENA``, about 210 ps after the input's
  533 ps. The second BUFx6f, a placement rebuffer, drove two loads 2 um
  away. The AO21's output (``read[30]``) drives only the output gate's
  inverter. The first NAND2 stood 8 um below its three loads.
* The ``ing_data`` paths reach the 64 registers' select gates through two
  BUFx2 that drive 40 loads on 23 fF and 18.5 fF, at 89 to 99 ps of slew,
  which also cost the select gates 46 to 81 ps.
* Hold at FF on those paths had room: +48.8 ps in func, +21.0 ps in shift
  (port-signoff-4's database); the enable's hold +124 ps.
* Each gate on the enable path already had its largest allowed size, and
  the repair's buffering failed on every driver of the path (RSZ-0075),
  which is why the earlier round with repairs alone stopped at -7.6 ps.

Edits
-----

``eco_edits_func.tcl`` removes the rebuffer, makes the AO21 and the
inverter one AOI21 (the same function on the gate's enable; the
equivalence check judges it), gives the enable wire a BUFx12f, moves the
first NAND2 up to its loads, and makes the two ``ing_data`` select buffers
BUFx6f. With placement parasitics on port-signoff-4's database the edits
moved the enable from -30.9 to -1.5 ps and the ``ing_data`` registers from
+6.7 to +13.8 ps at SS; hold at FF went from +21.0 to +6.9 ps in shift on
the ``ing_data`` registers (estimates, whose enable slack read 6.8 ps below
sign-off's). A trial that also removed one of the ``ing_data`` paths' three
hold buffers gave +34.8 ps of setup there, and was left out for the shift
mode's hold.

Results
-------

The round's own timing (its extraction, flow constraints):

.. list-table::
   :header-rows: 1

   * - step
     - WC (SS)
     - BC (FF)
   * - before
     - setup -24.0 ps (TNS -94.7 ps)
     - hold -4.1 ps (TNS -9.7 ps)
   * - after the edits
     - setup -1.2 ps (TNS -6.0 ps)
     - hold -4.1 ps
   * - after the repairs
     - setup +1.8 ps (repair to 5 ps: 2 cells resized, 2 pin swaps);
       4 buffers for 3 slew violations
     - hold +1.0 ps (18 hold buffers for 18 endpoints, the RX buffer's scan
       hops)

29 cells were added, moved or resized, and 194 nets were routed again (131
of them on cells that abut a changed cell). The detailed route went from
1,940 violations after its first iteration to 726, 570, 109, 37, 14, 12 and
12; its ninth iteration (stubborn tiles) stood at 7 violations at 40 % after
43 minutes when this record was written. port-route-3's ECO rounds took
2 h 40 min for their route; the router's iterations here take 15 to 45
minutes each on the 40,000-cell block, however few nets changed.
