Echinus-A2A specification
=========================

Echinus-A2A is the attention-output all-to-all and projection block of the
inference accelerator. Each accelerator carries two, one for each
tensor-parallel link complex. A block has links to eight peer devices. It
receives attention outputs (activations) from the peers, multiplies them by
its shard of the output projection, and returns split-K partial sums to the
device that owns each output column, where they are reduced and passed to
local egress.

The block is built in ASAP7 at a core clock of 1.125 GHz (888 ps) at the SS
corner (0.63 V, 100 C) as two levels:

============  ===============  ==================  ===========================
level         module           instances           estimate
============  ===============  ==================  ===========================
partition     ``a2a_port``     ``u_port0`` to      22,000 cells
                               ``u_port7``
top           ``echinus_a2a``  one                 18,000 cells of own logic,
                                                   14 SRAMs
============  ===============  ==================  ===========================

The signals, packets and registers seen from outside are specified in the
interface document (Echinus-A2A interface). This document gives the data
flow, the link protocol, the numerics, clocking, resets and the floorplan.

Data flow
---------

Token slots and tiles
~~~~~~~~~~~~~~~~~~~~~

A token slot is 32 FP8 E4M3 activations from each of the eight source ports,
four 64-bit words per port, so one slot holds K = 256 elements. Element ``k``
of a slot (0 to 255) is byte ``k mod 8`` (bits ``8*(k mod 8)+7`` down to
``8*(k mod 8)``) of word ``(k div 16) mod 4`` of the reorder bank
``2*(k div 64) + ((k div 8) mod 2)``.

A weight tile is 16 output columns by K = 256 FP8 E4M3 weights. The weight
store has four 256x128 banks, taken as two pairs (banks 0 and 1 form pair 0,
banks 2 and 3 form pair 1). Each pair holds two tiles (tile 0 in rows 0 to
127, tile 1 in rows 128 to 255). Weight ``(k, j)`` of tile ``t`` (element
``k``, column ``j``) is byte ``k mod 16`` of row ``128*t + 16*(k div 32) +
j`` of bank ``2*pair + ((k div 16) mod 2)``. This layout does not depend on
``ARRAY_WIDTH``.

The array computes one dot product of ``ARRAY_WIDTH`` elements (AW, 8, 16
or 32) every core cycle. For each token slot and each tile of the sweep, the
sequencer walks ``256/AW`` chunks. Chunk ``c`` holds elements ``AW*c`` to
``AW*c+AW-1`` of the slot and is held for 16 cycles, while the weights of
columns 0 to 15 for the same elements stream past, one column a cycle. A
slot and tile therefore take ``4096/AW`` cycles (256 at AW = 16) and give 16
FP32 column sums, which form one reduction group of eight 64-bit words
(column ``2w`` in bits 31:0 and ``2w+1`` in bits 63:32 of word ``w``).

The sequencer reads each activation word once per slot and tile, ahead of
the chunk that needs it, so the reorder banks see ``AW/8`` reads per 16
cycles.

Sweeps
~~~~~~

Software starts a sweep by writing the ``SWEEP`` register: the weight pair,
the number of tiles (1 or 2) and the number of token slots (1 to 16). Up to
two sweeps can be queued. The sequencer runs the sweeps in order. Within a
sweep it takes the slots in ring order; for each slot it computes tile 0,
then tile 1 when present, and releases the slot in all eight reorder banks
when the last tile of that slot has been issued to the array. It starts a
slot only when all 32 words of that slot are present in all eight banks, and
it needs a reduction-group credit and PSUM queue space for the tile's owner
(below). Consecutive slots, tiles and sweeps are issued without idle cycles
when their data and credits are there. The one exception is the two cycles
after a ``FLUSH`` or ``OWNER_MAP`` write, or a ``PCTRL`` write that resets a
lane or retrains, in which the sequencer takes no credit, because its owner
and credit registers show the write only from the third cycle.

A tile's results go to its owner, given by ``OWNER_MAP``: a port number 0
to 7, or 8 for this device. Every device of the complex runs the same sweep
sequence, so the ``n``-th slot-and-tile result with a given owner lands in
the same reduction group at the owner, whichever device computed it. The
sequencer keeps one group counter for each owner (mod 64, the low five bits
give the group) and increments it for each result sent to that owner.

Reduction window
~~~~~~~~~~~~~~~~

The reduction window is a ring of 32 groups of eight 64-bit words, 256 words
in two 128x64 banks (word address ``a = 8*group + word``; bank ``a mod 2``,
row ``a div 2``). Every word has a contribution counter. Each contribution
adds its two FP32 values into the stored word. The number of contributions
that complete a word is ``CONTRIB`` (1 to 9).

A contribution that finds the word's counter at zero uses +0 as the stored
operand, whatever the bank or the forwarding registers hold. Stale sums left
by a reset, a flush or power-up are therefore never added to a new result.

The contribution that completes a word writes the finished sum back to the
bank and marks the word complete. When all eight words of the oldest group
in the ring are complete, the drain reads them in order and passes them to
local egress as one ``SUM`` packet. It releases the group and clears its
counters when the last word enters local egress's output or skid register,
which can be before ``m_axis`` accepts that beat. A stalled ``m_axis``
therefore never loses a sum: it only delays releases, and the contributors
run out of group credits.

Pipeline
^^^^^^^^

A PSUM word enters the reduction unit from the ingress crossbar, one word a
cycle at most. Its read-add-write loop takes five cycles:

=====  ==========================================================================
cycle  action
=====  ==========================================================================
1      bank read of the word; counter read
2      operand select (bank, write-stage register, or last-written register),
       zero when the counter is 0, magnitude compare and exponent difference
3      alignment of the smaller operand and add (two FP32 adders, one for
       each half)
4      normalize and round
5      bank write, counter write
=====  ==========================================================================

A second access to the same word 3 cycles after the first takes its operand
from the write-stage register, and one 4 cycles after from the last-written
register, which holds the last written word and its address for one more
cycle. An access 1 or 2 cycles after the first stalls the crossbar until the
distance is 3, and counts as contention in ``RED_STALLS``. An access 5 or
more cycles later reads the bank. The counters follow the same rule. On the
crossbar, flits to one group are at least 3 words apart (a header and at
least two payload words), so stalls do not occur in normal traffic.

The SRAM model returns the old word when a read and a write to the same row
fall on the same edge.

Drain reads use the bank read port in cycles in which no PSUM word is
issued. The crossbar's header cycles leave such cycles in every flit.

Reorder windows
~~~~~~~~~~~~~~~

Each source port has a reorder bank of 32 slots of four words (word address
``4*slot + word``) with a present bit for each word. ACT flits write words
and set present bits. The sequencer releases a slot by clearing its four
present bits, in ring order.

Flow control
~~~~~~~~~~~~

Flow control has two levels. A flit enters a shared bus of the top only when
its space at the destination is already reserved, so the crossbar and the
egress buses never wait for a destination.

Link credits, one pool for each traffic class, are sized by the receiving
partition's RX buffer: 16 ACT flits and 4 PSUM flits. The classes never share
buffer space.

The ACT pool is set by the credit loop at full rate. The PHY and the channel
are taken as 10 core cycles each way, pin to pin. A flit's credit returns
through these steps:

==========================================================  ======
step                                                        cycles
==========================================================  ======
TX framer to the launch flops and the pins                  2
PHY and channel                                             10
capture, lane FIFO and its Gray-pointer synchronizer        5
lane alignment, framing and CRC check of four words         6
RX buffer to the top, at full rate                          4
freed count into the next outgoing header (one flit)        6
return: launch, PHY and channel, capture, framing           23
credit update in ``tx_credit``                              1
total                                                       57
==========================================================  ======

At one word a cycle the sender needs 57 / 4, so about 15 flits in flight,
and the pool is rounded up to 16. PSUM words arrive at most 8 a group from
each contributor, a few percent of the link, so 4 PSUM flits cover the same
loop with room to spare.

Window credits: the sender of DATA holds, for each peer, the count of free
reorder slots at that peer for this device's source port. The sequencer
holds, for each owner, the count of free reduction groups at the owner. A
credit is taken when the slot or group is first written and returned when
the receiver's release count passes it.

Every flit header carries running counts, one bit wider than the pool they
count, so that the difference of two counts is unambiguous and lost headers
lose no credit:

=================  ======  ===========================================
count              modulo  counts
=================  ======  ===========================================
``act_freed``      32      ACT RX buffer entries freed
``psum_freed``     8       PSUM RX buffer entries freed
``slot_rel``       64      reorder slots of this source port released
``group_rel``      64      reduction groups released
=================  ======  ===========================================

The sender's credit is ``pool - ((sent - last_seen) mod M)`` for a pool of
``pool`` entries and a count modulo ``M``. A difference larger than the pool
gives no credit. It can arise briefly after a device reset, and the retrain
that follows corrects it.

Egress buses
~~~~~~~~~~~~

Two 64-bit egress buses run along the row from the centre and reach every
``port_egress``. They are registered at their source and again in each half
of the row, as are the crossbar bus and the two reorder read buses, so that no
wire crosses more than about half the row in one cycle. In each cycle the pair
of buses carries one or two words of one class for one port, and the port
writes both words into its DATA or PSUM queue in that order. The DATA queue
holds 14 words, which is two DATA packets and the cycles that freed space
takes to return to the decoder. The PSUM queue holds 12 words, one group.

The decoder sends a DATA packet as three pairs: the first ACT header and
word 0, words 1 and 2, and the second header and word 3. It reserves the six
words of queue space and the reorder slot when the packet's last beat is
accepted. A DATA packet of three beats thus takes three bus cycles, so two
ports can be fed at full link rate at once.

The sequencer sends a remote result as six pairs (header and word 0, words
1 and 2, header and word 3, words 4 and 5, header and word 6, word 7). It
has priority, and ``s_axis_tready`` is low in the cycles in which it uses the
buses. At ``AW`` = 16 this costs at most 6 bus cycles in 256. A local result
goes to the reduction unit through the crossbar instead.

The sequencer checks and takes the owner's group credit and 11 words of
PSUM queue space at the first column of the tile's last chunk, not at the
start of the slot. The earlier result for the same owner has then left the
queue, so one group of queue space per port is enough for tiles issued back
to back. When the credit or the space is missing, the sequencer waits before
that chunk, and the slot is not released.

Link protocol
-------------

Lanes and words
~~~~~~~~~~~~~~~

A port link has two lanes in each direction, each 32 data bits and a valid
bit on its own forwarded clock. One 64-bit link word moves each core cycle:
lane 0 carries bits 31:0 and lane 1 bits 63:32. A word with valid low is an
idle word and is not written into the lane FIFO.

Each lane FIFO holds 16 words. It passes its write pointer into ``core_clk``
and its read pointer back into the lane clock in Gray code, each through two
flops, and its write side drops a word that finds it full. The write side
counts a word from its write until the read pointer that passed it has come
back. For a lane that is popped in the first cycle in which its word can be
seen, that round trip is 4 cycles at any phase between the clocks: 1 to 2
cycles into ``core_clk``, the cycle of the pop, and 1 to 2 cycles back, the
two phase parts adding up to one cycle. The lane FIFO must hold:

===========================================================  =====
cause                                                        words
===========================================================  =====
the word being written                                       1
the round trip                                               4
a synchronizer that resolves a changing bit a cycle late     1
the wait of the lane ahead for two word periods of skew      2
a late synchronizer on the other lane, which adds to it      1
a slip of a lane clock 100 ppm faster than ``core_clk``      1
total                                                        10
===========================================================  =====

The slip is one word in 10,000 cycles, and the far end's idle word (once in
2,048 cycles) takes it out again, so only one is ever outstanding. While the
receiver hunts (Training), a lane holds at most 6 words that can be seen, and
so 11 entries with the round trip and a late synchronizer. The 16 entries
leave 5 words to spare. 8 entries would already be full with one word period
of skew, a late synchronizer on each lane and a slip.

A flit is four link words. Word 0 carries the header in bits 31:0 and the
CRC in bits 63:32. Words 1 to 3 are payload. Payload words that the count
does not cover are sent as zero and are covered by the CRC, but are neither
written nor counted at the receiver.

Header
~~~~~~

=======  ==============  ======================================================
bits     field           meaning
=======  ==============  ======================================================
31:30    ``type``        1 ACT, 2 PSUM, 3 CREDIT (0 marks an ALIGN word)
29:28    ``count``       payload words, 1 to 3 (0 for CREDIT)
27:20    ``addr``        ACT: reorder address of the first word (bit 27 is 0);
                         PSUM: reduction address of the first word;
                         CREDIT: 0
19:15    ``act_freed``   running count, mod 32
14:12    ``psum_freed``  running count, mod 8
11:6     ``slot_rel``    running count, mod 64
5:0      ``group_rel``   running count, mod 64
=======  ==============  ======================================================

An ACT flit never crosses a token slot's four words, and a PSUM flit never
crosses a group's eight words, so a slot is sent as 3 + 1 words and a group
as 3 + 3 + 2.

CRC
~~~

The CRC is CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final complement) over 28 bytes: the header's four bytes
and then the payload words 1 to 3, each byte in little-endian order (bits 7:0
first). It is the value that ``zlib.crc32`` gives for those bytes.

ALIGN words
~~~~~~~~~~~

ALIGN words train a link after a reset, a lane reset, a CRC error or a
window flush. They are link words, not flits. Bits 31:30 of lane 0 are 0,
which no flit header has.

=====  =======  ======================  =========================================
lane   bits     field                   meaning
=====  =======  ======================  =========================================
0, 1   29:24    marker                  0x2A
0, 1   23:20    ``seq``                 increments by one for each ALIGN word
0      19       ``rx_aligned``          the sender's receiver is aligned
0      18       ``win_flushed``         the sender's windows are flushed (below)
0      17:13    ``act_free``            free ACT RX entries, 0 to 16
0      12:8     ``act_freed``           running count
0      7:5      ``psum_free``           free PSUM RX entries, 0 to 4
0      4:2      ``psum_freed``          running count
0      1:0      zero
1      19:14    ``slot_rel``            running count
1      13:8     ``group_rel``           running count
1      7:5      ``session``             the sender's training session
1      4:2      ``echo``                ``session`` of the last ALIGN word that
                                        the sender received
1      1:0      zero
=====  =======  ======================  =========================================

Training
~~~~~~~~

A port in training sends only ALIGN words. Its receiver hunts: it pops each
lane FIFO alone until both heads are ALIGN words with the same ``seq``. It
holds a lane only while that lane's head is an ALIGN word ahead of the other
lane's (by ``seq``, mod 16), and pops it in every other case, so only the
lane ahead waits, and only for the skew between the lanes. Once the heads
have matched in four pairs in a row, with ``seq`` rising by one each pair,
the lanes are aligned. Both lanes pop together from the first matching pair
on. A payload word can look like an ALIGN word, but lane 0 carries at most
three such words in a row, because a flit header never does, so four pairs
cannot align on payload.

The receiver absorbs a skew of up to two word periods between the two lanes
of a port, at any phase of either lane clock. Because the lanes are written
and read at the same rate, a lane keeps each word that it gains while it is
held until the far end's next idle word. The receiver therefore also pops a
hunting lane whenever more than 4 of its words can be seen (the synchronized
write pointer less the read pointer), even where the hunt would hold it. The
lane behind shows 1 word, or 2 after a slip, and the lane ahead up to 3 more
for two word periods of skew and a late synchronizer, so the limit never
stops an alignment within that skew. The pop costs one ALIGN word at most,
which the far end repeats, and it bounds the FIFO level (Lanes and words)
after any number of trainings, hunts and slips.

Each port numbers its trainings. ``rst_n`` sets ``session`` to 0, and every
entry into training and every exit from it advances it (1 to 7, then 1
again). The ``echo`` that a port sends is the ``session`` of the last ALIGN
word received, counted or not. A port in training counts an ALIGN word only
when its ``echo`` equals the port's own ``session``, and only counted words
load the credit and count fields. Such a word was sent after the far end
had seen this training, so it reflects every flit that this port sent before
the training began. The receiver starts to hunt only after the port has sent
its first ALIGN word of the training, so the far end always sees
``rx_aligned`` clear first. For 64
cycles after ``rst_n`` the receiver ignores every word, because words that
the far end sent before it saw the reset can echo session 0 as well.

A port leaves training when its receiver is aligned, it has received at
least 8 counted ALIGN words with ``rx_aligned`` set, it has sent at least 8
ALIGN words with ``rx_aligned`` set since the ``echo`` that it sends last
changed, and its own lane resets have been acknowledged. The sent count
starts again at each change of ``echo``, because the far end counts only
words that echo its own session. A port that leaves has
therefore sent the far end 8 words that it counts, and it has counted 8 of
the far end's, so the far end meets the same condition before the first flit
arrives. Both ends leave training, in either order. A port loads its link credits from the
last counted ALIGN word: ``act_free`` and ``act_freed`` together, and
``psum_free`` and ``psum_freed`` together. It also loads the last seen
``slot_rel`` and ``group_rel`` (below). It then sends flits. The first word
after the far end's last ALIGN word is a flit header, which starts flit
framing.

A receiver in training that finds a flit header where it expects an ALIGN
word drops the flit and hunts again. Its next ALIGN words then carry
``rx_aligned`` clear, which returns a far end that has left training to
training as well.

At a flit boundary, an ALIGN word with ``rx_aligned`` clear means that the
far end has returned to training, and the receiver drops the port to
training as well. A flit whose last word came just before that ALIGN word
is still checked and, with a good CRC, committed. An ALIGN word with ``rx_aligned`` set is one of the far
end's last training words and is skipped.

Errors
~~~~~~

There is no replay. A flit with a bad CRC, or with an illegal header, is
dropped and counted in ``CRC_ERRORS``, and no credit is returned for it. A
header is illegal when its ``count`` is 0 on ACT or PSUM or not 0 on CREDIT,
when an ACT ``addr`` is 128 or more, or when the flit would cross a token
slot (ACT) or a reduction group (PSUM). The port then returns to training, which realigns the
lanes in case a flipped valid bit has slipped one lane by a word. After
training, each receiver advertises its free space, that is the pool less
the flits that it still holds.

Data lost with a dropped flit leaves a reorder slot or a reduction word
incomplete. The sequencer's watchdog sets ``STATUS.stalled`` when a slot or
group waits longer than ``WATCHDOG`` cycles. Software then flushes the
windows of every device of the complex.

CREDIT flits and idles
~~~~~~~~~~~~~~~~~~~~~~

A CREDIT flit (header only, zero payload) is sent when a running count has
changed since the last header sent, and no waiting flit can be sent now,
that is, none has link credit. A port with nothing to send sends idle
words, and a CREDIT flit at least once every 64 cycles, so that counts are
refreshed even after a header has been lost.

The TX framer sends one idle word (valid low on both lanes) at least once in
every 2,048 cycles, so that a peer whose clock is up to 100 ppm faster
cannot fill a lane FIFO. Otherwise, a port whose link is up sends a flit
word in every cycle in which it has one.

Windows across a reset
~~~~~~~~~~~~~~~~~~~~~~

Window counts and ring positions survive a lane reset and a retrain. They do
not survive a device reset or a window flush, and a running peer must then
not use the counts that it holds. Each port therefore keeps a flag
``win_flushed``, set by ``rst_n`` and by a window flush, and reports it in
its ALIGN words. When training completes:

===================  ===================  ===========================================
own ``win_flushed``  far ``win_flushed``   result
===================  ===================  ===========================================
0                    0                    counts kept; ACT and PSUM flits flow
1                    1                    both ends restart at zero: credits full,
                                          last seen counts 0; flag cleared; flits
                                          flow
0                    1                    ACT and PSUM flits held (``PSTATUS``
                                          shows far ``win_flushed``) until this
                                          device is flushed as well
1                    0                    ACT and PSUM flits held until the far
                                          end is flushed
===================  ===================  ===========================================

A held port still carries CREDIT flits. It drops any ACT or PSUM flit that
it receives and advances its freed count for it. While a port is held or in
training, ``win_live`` is low and the decoder and the sequencer take no
window credit for that peer, because its counts may be stale. A flush
retrains every port, so two flushed ends meet in training.

A CRC error or a lane reset can end the training of one end after the other
end has already left it and cleared its flag. The first end then still
shows own ``win_flushed`` and the second shows far ``win_flushed``, and both
are held. Software therefore reads ``PSTATUS`` after every flush and flushes
again each device with a port that shows far ``win_flushed``. The same rule
recovers a running peer after a device reset.

Window flush
~~~~~~~~~~~~

Writing ``FLUSH`` discards all window state of the device: every reorder
slot and present bit, every reduction counter and completion bit, the
sequencer and its queued sweeps, the ring positions and group counters, and
the DATA and PSUM queues of ``port_egress``. It sets ``win_flushed`` on all
eight ports and retrains them. Each port empties its RX buffers, because
their flits belong to the flushed windows, and its freed counts advance by
the flits dropped, so the free space that it advertises after training is
the whole pool. It leaves the registers, the weight store and
the link credits alone. It also ends the decoder's discard state.

Host ordering rules
~~~~~~~~~~~~~~~~~~~

The hosts keep the windows from deadlocking across devices:

* Every WEIGHT packet of a sweep is sent before that sweep's DATA.
* A sweep uses at most 16 token slots, half of each window, so that the
  next sweep's DATA can flow while the current one computes.
* Each device runs the same sweeps, with the same owner map, in the same
  order.

The owner adds the contributions to a word in the order in which they cross
its ingress crossbar, which depends on link timing. FP32 addition is not
associative, so with three or more contributions the last bits of a sum can
differ between runs. Software may rely only on the sum being one of the
orders of the contributions, each added once to +0. A testbench takes the
order from the crossbar.

Numerics
--------

FP8 E4M3 follows the OCP 8-bit floating point format: one sign bit, four
exponent bits with a bias of 7, three mantissa bits, subnormals when the
exponent field is 0, no infinities, and NaN for exponent and mantissa fields
all ones (0x7F and 0xFF). The largest value is 448.

Products are exact. The sum of the AW products of one chunk and one column
is computed exactly in fixed point (units of 2^-18) and rounded once to FP32
with round to nearest, ties to even. The result is added to the column's
accumulator with an FP32 addition. A chunk containing a NaN product gives the
canonical NaN 0x7FC00000, and a column sum that has taken a NaN stays NaN.
An exact zero sum is +0.

FP32 addition, in the array's accumulators and in the reduction unit, is
IEEE 754 binary32 addition with round to nearest, ties to even, with these
exceptions: subnormal inputs are taken as zero of the same sign, a subnormal
result is returned as +0, any NaN input gives 0x7FC00000, and +Inf plus -Inf
gives 0x7FC00000. An overflow gives an infinity of the result's sign. The sum
of +0 and -0 is +0, and of -0 and -0 is -0.

The accumulator of each column starts at +0 for each slot and tile.

Registers and local packets
---------------------------

The interface document lists them. In short, the host reaches the registers
only through CONFIG packets on ``s_axis``, the stream that also carries
DATA and WEIGHT packets. So that a blocked DATA or WEIGHT packet can never
hold back the status read and the flush that recover from it, the decoder
has a wait limit (``WAIT_LIMIT``). A DATA or WEIGHT packet that has waited
longer at the head of the stream puts the decoder into a discard state, in
which it drops every DATA and WEIGHT packet, counts them in ``DISCARDED``,
and still executes CONFIG packets, until a flush ends it.

Clocks, modes and resets
------------------------

=================  ==================  =====================  ==========  ============================
clock              partition port      top port               period      relation
=================  ==================  =====================  ==========  ============================
``core_clk``       ``core_clk``        ``core_clk``           888 ps      main
rx lane clock      ``rx0_lclk``,       ``p<N>_rx<L>_lclk``    888 ps      asynchronous to all others
                   ``rx1_lclk``
tx forwarded       ``tx0_fclk``,       ``p<N>_tx<L>_fclk``    888 ps      generated from ``core_clk``
clock              ``tx1_fclk`` (out)
``scan_clk``       ``scan_clk``        ``scan_clk``           10 ns       shift mode only
=================  ==================  =====================  ==========  ============================

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, every flop on ``scan_clk`` through the clock mux at each
domain root, ``scan_en`` free).

``rst_n`` is synchronous to ``core_clk`` and active low. Every flop has a
synchronous reset or none. The chip's reset tree must drive ``rst_n`` from a
register beside the pin (100 ps of the cycle outside the block). The top
registers it once more, in one copy for each port column and three at the
centre, before it reaches the top's logic and the partitions, because one
net to every flop takes most of a cycle. The device therefore enters and
leaves reset one cycle after ``rst_n`` changes. Only ``s_axis_tready`` also
follows the pin directly. Each rx lane domain has its own reset, made from
``rst_n`` and the lane's reset bit in the port's ``PCTRL`` register by
``reset_sync``. The same bit resets the core side of the lane's FIFO. The
lane's reset acknowledge is synchronized back into ``core_clk``, and the port
waits in link state 0, not in training, until it has returned. A lane whose
clock is absent never acknowledges, and ``PSTATUS`` shows it.

================================  ==============================================
reset                             effect
================================  ==============================================
``rst_n``                         registers to their reset values, windows
                                  flushed, links retrained. The weight store's
                                  contents are kept (unknown after power-up).
lane reset bit (port ``PCTRL``)   that lane's capture flops and FIFO (both sides);
                                  the port trains again once the acknowledge
                                  returns; window counts, RX buffer contents
                                  and registers are kept
================================  ==============================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low while ``rst_n`` is low and in the first cycle after
it, and a port's ``ing_*`` and ``egr_*`` carry nothing while it trains.

Clock gates (``clock_gate``) take an enable that includes the domain reset,
so a synchronous reset always reaches registers behind a gate. The gate's
test enable is ``scan_en``.

Floorplan
---------

Partition: a 1:2 rectangle at 58 % starting utilization, 129.3 um by
65.7 um from the first synthesis (33,587 cells, 4,861 um2). The north edge holds, from west to east, the
pins of RX0, RX1, TX0 and TX1, 34 pins a lane on M5 with the lane clock in
the middle of its group. The receive path runs down the west half and the
transmit path up the east half. Capture flops and FIFO write sides sit in a
region under their pins, launch flops likewise under theirs. The south edge
holds ``ing_*`` under the west half, ``egr_*`` under the east half, and
``core_clk`` at the centre. Signals and power use M1 to M6.

Top: 1119.8 um by 205.2 um, set by the row of eight partitions and, below
them, by the 84 um weight banks, a corridor of about 40 um above the banks
for the traffic along the row, and a 10 um channel under the partitions.
The eight partitions stand in a row against the north edge with channels of
at most 12 um. Each PHY port of the top is placed directly above its
partition pin. Below each partition sit its ``port_ingress``,
``port_egress`` and reorder bank. The centre, under partitions 3 and 4,
holds the array in a 120 um gap between the weight banks, two on each side
on the south edge, with the sequencer, the reduction unit with its two banks
on the south edge, and the decoder. With the banks under the channel and a
100 um logic height, the row's traffic had 6 um beside the banks, and the
global route overflowed there. The
AXI4-Stream ports and ``core_clk`` are at the centre of the south edge.
Signals route to M7, and M8 and M9 carry the power mesh.

Clock trees
-----------

Inside the partition, ``core_clk`` has a tree of about 250 ps at SS. Its
view gives 219 to 290 ps from the clock pin to the flops at SS (the Liberty's
minimum and maximum clock tree paths). Each lane clock has its own short tree
to its 33 capture flops, and ``tx<L>_fclk`` leaves from a tap of the core
tree placed for the TX lag.

Each arc of the partition's views comes from the block's latest path with
the derates set aside, so the top's usual early derate of 0.95 would read
the partition's outputs up to 24 ps later than the block's own earliest
arrival. The top's constraints derate the partition's cells by 0.89 early
instead, and ``make view-margin`` checks at both corners in both modes that
the top reads no partition output later than the routed block gives it.

At the top, a placed trunk carries ``core_clk`` from the clock mux at the
south edge to the channel under the partition row, and there branches in
halves, three times, to one tap under each partition's clock pin. Every
partition therefore sees the same stages and the same wire length. The trunk
uses ``BUFx24`` repeaters about 150 um apart, and its nets have twice the
width and spacing of a normal wire. Each tap drives its partition pin and two
short chains of delay buffers, one for the clock gates of its column and a
longer one for the column's free flops. The tree builder builds only below
these column nets and below each clock gate. Each column net and each early
leaf is then padded with delay buffers until the top's flops arrive at the
partition pins' arrival plus the middle of the partition's own insertion.
Each SRAM gets a clock buffer of its own beside its clock pins, fed from the
net that feeds the buffer driving the nearest leaf's flops, so that the SRAM
is clocked with the flops around it. The targets are 600 ps of insertion and
100 ps of skew across the hierarchy at SS, judged by flat timing over both
netlists.

Power
-----

The chip's bumps are assumed to be 16 um pads in a staggered array, each
rail's bumps 40 um apart in both directions, with the VSS array offset from
the VDD array by 20 um in each direction. The top's mesh ends on M8 and M9
straps 2 um wide, the kit's widest, and 1 um apart, the spacing that the kit
asks between edges longer than 1 um. M9 carries a pair every 10 um (VSS
centres at x = 13 + 10n um, VDD at x = 16 + 10n um), so that every pad has
two straps of its rail under it, and M8 a pair every 10.8 um. The reorder
banks of the two outer columns stand under the first VSS pad column in from
the die's edge. Static
drop is analysed with the feed points on the M9 straps under each pad
(``scripts/bump_sources.py`` writes them from the routed database's
grid). The limit is 3 % of the supply,
of which the top's grid may take 2 % and a partition's 1 %.

RTL freeze
----------

The RTL of both levels is frozen at commit f98651b. After it, an RTL change
needs a reason from a run report, a design review finding or a failing
test, and the partition is hardened again from the changed RTL. Since
then the RTL has changed for design review findings L15 to L18, and once
for timing: the decoder takes the sequencer's pair busy flags, its
sequencing turn and the header port's credit and queue room from registers
that hold their next values, because the path into ``s_axis_tready``
missed its output budget by 50.4 ps after placement (top-place-12). That
change leaves every port's behaviour the same in every cycle.
