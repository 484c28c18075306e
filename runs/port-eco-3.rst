port-eco-3: finishing edits without routing, and the partition's sign-off
==========================================================================

port-signoff-5 (runs/port-eco-2.rst) left the partition with three misses:
setup -0.3 ps at SS on the RX buffer's output clock gate enable, hold
-0.6 ps at FF in shift on ``ing_data[40]``, and one deck marker of
V1.M1.EN.1. Every further routed edit had cost a route of the block
(4 h 43 min in port-eco-2), so this run mends all three on port-eco-2's
routed database with edits that move no wire: ``flow/a2a_port/eco_finish.tcl``,
run by ``flow/a2a_port/backend.mk`` after the third round, with
``flow/common/eco_vias.tcl``.

Timing edits
------------

Estimated in timing sessions on port-signoff-5's own database, parasitics
(sign-off's extraction at each corner) and libraries, with the swaps made
by ``replace_cell`` (session scripts ``build/lead/q12/vt.tcl``, ``q2.tcl``;
every mode at SS, TT and FF):

* The output clock gate's clock comes through two delay buffers of its own
  and its setup time is 51.8 ps; it was the one LVT cell on the path. As
  SLVT (ICGx1, same footprint and pins) the enable reads +8.7 ps at SS. Its
  gated clock then reaches the 64 ``ing_data`` registers behind it 3.5 ps
  earlier, which takes their setup at SS from +2.9 to -0.2 ps at worst,
  and their hold at FF in shift from -0.6 to +1.0 ps.
* The 23 ``ing_data`` AND-OR cells (AO21x2) whose registers then read less
  than 5 ps of setup go from LVT to SLVT: worst ``ing_data`` setup +4.6 ps
  at SS (``ing_data[0]``, whose AO21x1 is left), hold of the swapped bits
  at FF at least +23.9 ps in shift and +51.1 ps in func.
* The select buffer ``place4084`` goes back from SLVT to LVT, as it was
  before port-eco-2's edits: ``ing_data[40]`` hold at FF in shift +2.5 ps.

With all 25 swaps the estimates were: setup +1.4 ps at SS (the unchanged
``u_tx_credit`` path), hold +0.7 ps at FF (unchanged scan hops), +8.1 ps
in shift at SS, +4.9 ps at TT. The script checks each instance's old
master and that the new one has the same size and pin shapes.

The via
-------

The marker's V1 cut sits on the ENA pin of the clock gate of RX buffer
entry 10, word 0, at (50.09, 28.97) um. The router had taken the grid's
generated via (``via1_2_120_18_1_3_36_36``, three cuts under a 120 nm M1
landing) for that signal net; the ECO stage's ``pdn_single_v1.tcl`` makes
the grid's vias single cuts, which leaves that via's M1 as the cut itself,
and the pin's end gave it 1 nm of enclosure. 225 signal-net uses of that
via were found in port-eco-2's DEF.

A first version replaced that one via by the technology's VIA12 (M1 landing
of 18 by 22 nm, 2 nm at the ends), and its sign-off (port-signoff-6)
passed the deck. The deck runs on a draw of 36 of the block's
98 windows; two further draws (``--seed 1`` and ``--seed 2``, ``--only
drc``) on that database found four more cuts of the same kind, at (40.96,
27.35), (43.88, 26.81), (45.28, 24.49) and (45.28, 26.11) um. The stage
therefore replaces every signal net's use of the grid's via by VIA12 (226
vias, clock nets with their non-default rules among them). The wire is
decoded and encoded again; a check on two nets found every path, point,
rule, rectangle and pin the same before and after, apart from the via.

Results
-------

port-signoff-6 (the swaps and the one via; full run, ``--record``):
SIGNOFF FAIL only because the pending rows a2a_port:slack and a2a_port:drc
no longer had anything to cover; with the rows removed, a second full run
read SIGNOFF PASS with 27 checks. Two draws of other windows then found
the four cuts above, so that database is not the one signed off.

port-signoff-7 (the swaps and every signal net's grid via; full run,
``--record``, 13 minutes): **SIGNOFF PASS a2a_port**, 27 checks passed
(frozen, macros, antenna, rebuilt, levels, faults and record do not apply
to this block).

.. list-table::
   :header-rows: 1

   * - check
     - port-signoff-5
     - port-signoff-7
   * - setup, func, SS
     - -0.3 ps (the output clock gate's enable)
     - +1.8 ps (``egr_valid`` to ``u_tx_credit/act_reserved[1]``)
   * - setup, func, TT and FF
     - +82.0 ps, +122.9 ps
     - +83.4 ps, +124.9 ps (the enable)
   * - hold, func, FF and TT
     - +0.7 ps
     - +0.7 ps, +4.9 ps (scan hops in the RX buffer)
   * - hold, shift, FF and SS
     - -0.6 ps (``ing_data[40]``), +6.1 ps
     - +0.7 ps, +8.1 ps
   * - clock slew, core_clk port skew at SS
     - 39.3 ps
     - 39.3 ps (limit 60), 26.1 ps (limit 44.4)
   * - drc
     - 1 marker (V1.M1.EN.1)
     - pass (deck on its draw of 36 of 98 windows)
   * - placed instances, cell area, power, IR
     - 40,271, 5,956.6 um2, 5.84 mW, 0.82 %
     - 40,271, 5,956.6 um2, 5.84 mW (TT, link workload), 0.82 % VDD and
       0.76 % VSS

The sign-off's worst hold (+0.7 ps at FF) equals the timing sessions'
estimate; its worst setup at SS, on the same ``u_tx_credit`` path, reads
+1.8 ps where the sessions read +1.4 ps. The swaps change no wire, and the
parasitics are the same extraction.

The deck judges a draw of 36 of the block's 98 windows; the draws of
``--seed 1`` and ``--seed 2`` on port-signoff-7's database are reported
below. Windows that no draw reached are not judged.

Further draws of the deck on port-signoff-7's database (``signoff run
signoff/a2a_port.toml --only drc --seed N``): ``--seed 1`` and ``--seed 2``
each pass drc on their 36 windows (the draws that had found the four cuts
on port-signoff-6's database). How many distinct windows the three draws
cover together is not reported by the tool and was not counted.

The partition's own scripts on port-eco-3's final database
(``build/lead/port_scripts_s12.sh``): ``scripts/scan_shift.py`` passes, 4
chains of 1,831, 1,831, 1,830 and 1,830 flops; ``scripts/lane_table.py``
passes with the final views' parasitics:

.. code-block:: text

   corner  lane  insertion  capture skew  setup slack  hold slack  TX lag (min to max)        spread
   SS      rx0        73.6           2.7        258.0        14.5
   SS      rx1        75.9           3.0        255.9        10.0
   SS      tx0       226.2                       91.5        84.6   179.9 (177.6 to 182.3)     4.8
   SS      tx1       209.9                       69.5        97.5   196.4 (193.6 to 203.5)     9.8
   FF      rx0        42.3           3.0        271.2        25.2
   FF      rx1        43.4           3.2        270.5        22.7
   FF      tx0       128.2                      173.1        22.7   101.6 (99.8 to 103.5)     3.7
   FF      tx1       120.0                      160.2        28.6   110.2 (107.6 to 115.7)     8.1

Files
-----

* ``flow/a2a_port/eco_finish.tcl``: the swaps and the via entry, each with
  its reason.
* ``flow/common/eco_vias.tcl``: via replacement by decoding and encoding a
  net's wire; the rectangles' offsets come from the wire's raw words, since
  the decoder's ``getRect`` cannot be called from Tcl. Its guards stopped
  the first trials on a bracketed net name, on a clock net's non-default
  rule and on a rule operation, each fixed before this run.
* ``flow/a2a_port/backend.mk``: the stage runs after the third round's
  single-V1 edit.
