port-place-1: first placement of the partition
==============================================

The first run of ``a2a_port`` through detailed placement (RTL of commit
168824e, ASAP7 LVT only at synthesis, 58 % starting utilization, scan flops
swapped in and four chains stitched) missed the 888 ps clock by 1638 ps at
SS in ``func``. Every failing path ended in the TX framer's link word:

::

    wns max -1638.40
    tns max -75531.86
    Startpoint: u_tx_framer/group_rel[2]$_SDFF_PN0_
    Endpoint: u_tx_framer/tx_word[57]$_SDFF_PN0_
         3.38   24.14   52.45  156.57 v u_tx_framer/u_crc_counts/_2430_/Y (XNOR2x2_ASAP7_75t_L)
    ...
    u_tx_framer/tx_word[57]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  837.86 2476.26 -1638.40 (VIOLATED)

Cause: ``crc32`` was written as a loop over the data bits, one shift and
conditional XOR a bit. Synthesis runs without ABC on this kit (the adder and
multiplier structure is kept as written), so the loop became a chain of
XOR gates 224 deep for the running counts' share of the header CRC.

Fix (commit 75fee4a): each output bit is now one reduction XOR over the bits
that feed it, with the masks computed as constants from the same serial step.
Yosys builds a balanced tree, nine levels at 224 bits. A random comparison of
the two forms over 2,000 vectors at 32, 64 and 224 bits gave no mismatch.

The RX and TX lane groups met their PHY budgets already in this run: RX
capture slack about 200 ps against the lane clocks, TX data 122 to 131 ps
of setup margin against ``tx_fclk`` (ideal clocks, so the tap of the
forwarded clock is not yet judged).

Not checked in this run: clock tree, routing, hold at FF, the shift mode.
