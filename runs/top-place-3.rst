top-place-3 to top-place-7: closing the top's placed timing
===========================================================

Five placements of the top, each at SS in ``func`` with ideal clocks,
placement parasitics, scan flops, clock gates, 5 % derates, 10 % on the
SRAMs' typical views and 27 ps of uncertainty. The top's own paths (register
or SRAM to register) were read with a short script of the run's own, and the
whole design with ``flow/common/report_placed.tcl``. top-place-3 and
top-place-4 read the partition's views from its placement, whose clock
latency is meaningless (1.5 to 2.4 ns on ``core_clk``), so only their own
paths count. From top-place-5 on, the views come from the partition's clock
tree stage (estimates: placement parasitics inside the partition).

top-place-3 (RTL of 4f92085, the queues of before 8b5196a) put 254 of the
top's register endpoints below -44 ps, worst -143.8 ps::

    u_reduce/g_bank[1].u_bank/u_macro/rdata_out[5] (fakeregfile_128x64)   239.8
    ... u_reduce/u_add_low/small_1[1]$_DFF_P_/D                            981.0   -143.8
    m_axis_tready (in) 400.0 ... u_reduce/count[217][1]/D                   965.5   -128.4
    g_column[5].u_ingress/u_psum_queue/avail ... u_xbar/reserved[3]/D       974.5   -135.5
    u_regs/addr_3[5] ... u_regs/resp_data[16]/D                             962.2   -124.0

Causes and fixes, in af97eac: the FP32 adder aligned the smaller operand
right behind the SRAM read (the shift moved into the add stage);
``m_axis_tready`` reached the packet choice and the reduction drain (a skid
register in ``axis_egress``); the crossbar's round-robin pick used a modulo
loop (two find-first-set steps on a registered mask); register reads decoded
the port behind the row's read data (decode registered a stage earlier).

top-place-4 (af97eac) left 311 endpoints below -44 ps, worst -117.5 ps:
``rst_n`` with its 400 ps input budget fanned out to the reduction counters,
the adder's 31-bit magnitude compare still followed the SRAM read or the
forwarded sum, and register reads still crossed the row twice. Fixes in
9980a56: ``rst_n`` registered at the input, operands ordered by exponent
only with the add stage subtracting both ways, and every port's read data
registered before the port is chosen.

top-place-5 (9980a56, the partition's clock-tree views) left 62 endpoints
below -44 ps, worst -62.6 ps: one reset register drove every flop through
680 ps of buffers, and the exponent difference was still chosen behind the
compare (-58.9 ps). The whole design read -205.9 ps at ``scan_out[2]``,
chain 2's end in the partition at the far end of the row against the 400 ps
budget of the local streams. All lane and boundary paths met. Fixes in
54fb45a: eleven ``reset_copy`` registers (one for each column, three at the
centre), both exponent differences registered and chosen in the add stage,
and a 100 ps budget for the scan ports in ``func``, which the test
controller uses only in shift mode. ``scan_mode`` also had a slew of 940 ps
on one unbuffered net to the eight partitions and the clock mux, which the
flow's repair leaves alone because it is held by case analysis; the top now
repeats it after global placement (``flow/echinus_a2a/static_buffers.tcl``).

top-place-6 (54fb45a) read -224.7 ps at ``s_axis_tready``: ``rst_n`` with
400 ps of input delay still reached the pin through the ready gate, a path
that the streams' budgets at both ends leave 61 ps for. 1,003 reduction
counter endpoints read down to -134.5 ps, behind the fanout of the binary
word address to the 256 counters, and the crossbar's reserved count read
-60.9 ps from the queues' head word. Fixes in the next commit: the counters
are read and written through a one-hot copy of the address, the ingress
PSUM queue registers its head count beside ``avail``, and ``rst_n`` gets
the team's budget of 100 ps for a register of the chip's reset tree beside
the pin.

top-place-7 (the RTL of that commit) left 34 endpoints below -44 ps, worst
-114.6 ps, all in the third stage of the reduction unit's FP32 adder::

    u_reduce/u_add_high/total_2[18]$_DFF_P_/QN (SDFHx1)   21.8 fF  slew 282.7   161.8
    ... u_reduce/u_add_high/sum[1]$_SDFF_PP0_/D                                951.7   -114.6

The flop alone drove 22 fF, because the stock placement stages repair only
slew, load and fanout. ``flow/echinus_a2a/place_repair.tcl`` now repairs
setup after detailed placement (run on top-place-7's database through the
flow's ``run`` target; the flow runs the same script as its post-placement
hook from this commit on). The flow's ``scan_en`` budget also went from
400 to 100 ps, because its tree spans the whole die: at 400 ps the repair
found 26,191 scan enable endpoints below zero (-303.8 ps).

::

    before placement repair:   worst slack max -114.59
    after placement repair:    worst slack max -5.53    tns max -24.94

==========================  ============  ===========  ===========  ===========  =====================
figure                      top-place-3   top-place-4  top-place-5  top-place-6  top-place-7
==========================  ============  ===========  ===========  ===========  =====================
top's own worst (ps)        -143.8        -117.5       -62.6        -134.5       -114.6, -5.5 repaired
endpoints below -44 ps      254           311          62           1,014        34, none repaired
whole design WNS (ps)       -1800 (view)  \-           -205.9       -224.7       -114.6, -5.5 repaired
whole design TNS (ps)       \-            \-           -31,468      -113,064     -5,059, -24.9 repaired
worst hold (ps)             \-            \-           18.6         24.3         24.2 repaired
cells placed                156,888       \-           106,704      106,955      107,100
==========================  ============  ===========  ===========  ===========  =====================

Not checked at placement: clock trees, routing, extraction and the fast
corner. The partition's views are estimates (its clock tree with placement
parasitics). A top clock tree was tried on top-place-6's database and
stopped during its repair: before repair it read -880 ps of setup and
-368 ps of hold over 30,380 endpoints, much of it on the TX ports, whose
generated clocks a session with two corners times with mixed latencies.
That run also showed that the first post-tree hook hung some SRAM clock
pins on leaves behind queue clock gates; the hook now skips gated leaves.
The top's clock tree is not finished in these runs.
