port-eco-2: a last functional ECO round with edits on the enable path
======================================================================

port-signoff-4 (runs/port-eco-1.rst) left the partition open on slack
alone: setup -24.1 ps at SS on 28 paths from the input ``ing_ready[1]``
(the RX buffer's output clock gate enable and 27 ``ing_data`` registers),
and hold -4.1 ps at FF on 8 scan hops in the RX buffer. This run takes
port-eco-1's routed database (the result of the first two rounds) through a
third, functional round with edits of its own (``flow/a2a_port/eco_edits_func.tcl``),
then setup repair to 5 ps and hold repair to 1 ps, on six threads, and
port-signoff-5 signs it off.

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
1,940 violations after its first iteration to 726, 570, 109, 37, 14, 12, 12
and 0; it took 4 h 43 min, 1 h 52 min of it in the ninth iteration
(stubborn tiles), on the 40,000-cell block, however few nets changed.

port-signoff-5 (full run on this database, ``--record``, 13 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - port-signoff-4
     - port-signoff-5
   * - setup, func, SS
     - -24.1 ps, 28 endpoints
     - -0.3 ps, 1 endpoint: ``ing_ready[1]`` to the output clock gate's
       enable (rising, 64 ps of slew at the pin, 51.8 ps of setup time)
   * - setup, func, TT and FF
     - +66.6 ps, +113.6 ps
     - +82.0 ps, +122.9 ps
   * - hold, func, FF
     - -4.1 ps, 8 scan hops
     - +0.7 ps
   * - hold, shift, FF
     - -4.1 ps, the same 8 scan hops
     - -0.6 ps, 1 endpoint: ``ing_ready[0]`` to ``ing_data[40]`` through
       the select buffer that the edits made a BUFx6f
   * - hold, shift, SS
     - +8.5 ps
     - +6.1 ps
   * - clock slew, core_clk port skew
     - 39.6 ps; 30.2 ps at SS
     - pass (39.3 ps of clock slew)
   * - drc
     - pass
     - 1 marker of V1.M1.EN.1 (V1's enclosure by M1) at (50.09, 28.97) um,
       in the 36 of the die's 98 windows that the deck ran on; not traced
       in this stop
   * - placed cells, utilization, power, IR
     - 40,251, 72.4 %, 5.84 mW, 0.82 %
     - 40,271, 72.4 %, 5.84 mW, 0.82 %

Routing, LVS, equivalence (the AOI21 fold included), crossings, the
constraint audit, clocks, electrical, the function checks (bench,
coverage, mutants, gatesim) and IR pass: 25 checks. The verdict is FAIL on
drc, with slack open.

The edits' estimates missed sign-off by a few ps both ways: the enable by
+1.2 ps (-1.5 ps estimated on port-signoff-4's database, which also read
6.8 ps below sign-off there) and the ``ing_data`` hold in shift by 7.5 ps
(+6.9 ps estimated, -0.6 ps signed off). Neither remaining miss has a fix
that keeps every cell's footprint: every cell on the enable path is
already SLVT, and the hold miss wants a slower select buffer, which would
take back some of the ``ing_data`` setup that the edit gained. Each new
edit costs another route of the block (4 h 43 min here).
