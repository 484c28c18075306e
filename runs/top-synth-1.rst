top-synth-1: first synthesis of the top
=======================================

The first ASAP7 synthesis of ``echinus_a2a`` (RTL of commit 7e2a5b8,
``ARRAY_WIDTH`` = 16, the partitions and SRAMs as black boxes, LVT only)
gave 157,771 cells of the top's own logic (27,366 flops, 240 clock gates,
71,993 um2). The specification's estimate is about 18,000 cells and the
locked ceiling 36,000. The partition gave 33,587 cells at its first
synthesis (estimate about 22,000, ceiling 44,000).

Cells by module, counting submodules into their parents:

==============================  =======
module                          cells
==============================  =======
``flit_queue`` (24 instances)   88,894
``reduce_unit``                 10,789
``fp8_product`` (16)            7,904
``reorder_bank`` (8)            7,760
``dot_array`` (own)             7,592
``array_seq``                   7,170
==============================  =======

Cause: the port column holds three flit queues for each port (egress DATA of
14 words, egress PSUM of 12, ingress PSUM of 4), 16,016 flops in all, and
each flop brings a write select and its share of a read multiplexer. These
queues carry the reserved-space rule of the flow control: a flit enters a
shared bus only when its space at the destination is held, and PSUM has its
own queue so that it never waits behind DATA.

Decision: the total of eight partitions and the top lies far above 194,000
cells at every array width (about 427,000 at 16), so ``ARRAY_WIDTH`` was
set to 8, the width that comes nearest (commit c4dc573). The top's size stays
open in the pending list with these figures. The queues were already cut
once in the RTL (egress DATA from 16 to 14 words, ingress PSUM to one flit,
crossbar skid buffer to 8 entries, an own clock gate for every entry); a
narrower DATA queue of 12 words lowered the TX rate with the host feeding two
ports from 128 to 127.68 bits a cycle, so it was not kept.
