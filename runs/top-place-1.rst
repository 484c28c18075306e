top-place-1 and top-place-2: first placements of the top
========================================================

The top was placed with the eight partitions in a row on the north edge
(views written from the placed partition without a clock tree) and the 14
SRAMs placed by script. top-place-1 gave WNS -1904 ps at SS in ``func``;
top-place-2, on a die cut to 1109 x 168.5 um, gave -1834 ps and TNS
-2.79e6 ps, with 163,155 cells at 20.7 % of the free core.

::

    u_port0/rst_n (a2a_port)             -972.92  931.29 -1904.21 (VIOLATED)
    u_port0/rx0_data[12] (a2a_port)       486.38  689.39 -203.01 (VIOLATED)

Cause of the worst paths: the partition's timing view was written from a
placement without a clock tree, so it carries a clock delay of -1575 ps for
``core_clk`` and no ``core_clk`` to ``tx_fclk`` arc. Paths into the
partitions' pins and all TX timing at the top mean nothing until the views
come from a partition with its clock tree. The top's own worst register to
register path was -747 ps: from the sequencer at the centre to the reorder
bank of column 0, about 450 um away, through about 1.4 ns of logic and
buffers.

Fix for the top's own paths (commit da84637): one register stage in each
half of the row for the egress, crossbar and reorder read buses and for the
slot release and readiness broadcasts, and shorter cones in the sequencer,
the reduction operand select and the FP32 adder's first stage. Synthesized
and timed with ideal clocks and no wires, the worst top-internal path went
from -314 ps to -58 ps (the reduction loop's stage 1 from the SRAM read, on
the typical-only SRAM view, so an estimate). No placement of that RTL had
finished when these records were written.

check_floorplan failed one item on top-place-2: weight bank 1 (mirrored,
pins facing east) has the centre of its connected logic to its west, in the
8 um gap between the two left banks. The gap needs a blockage or the banks
need to abut.
