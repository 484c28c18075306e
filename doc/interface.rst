Echinus-A2A interface
=====================

This document gives every port, packet and register of the two levels, and
the outcome wherever two requests can meet on one address or resource. The
link protocol, numerics and resets are in the Echinus-A2A specification.

Top ports (``echinus_a2a``)
---------------------------

====================================  =====  ====  ===============================================
port                                  dir    bits  function
====================================  =====  ====  ===============================================
``core_clk``                          in     1     core clock, 888 ps
``rst_n``                             in     1     reset, active low, synchronous to ``core_clk``
``scan_clk``                          in     1     scan shift clock, 10 ns
``scan_mode``                         in     1     1 selects ``scan_clk`` at every clock root
``scan_en``                           in     1     scan shift enable
``scan_in``                           in     8     scan chain inputs
``scan_out``                          out    8     scan chain outputs
``p<N>_rx<L>_lclk``                   in     1     lane clock forwarded by the PHY (N 0 to 7, L 0, 1)
``p<N>_rx<L>_data``                   in     32    lane data, on the lane clock
``p<N>_rx<L>_valid``                  in     1     lane valid
``p<N>_tx<L>_fclk``                   out    1     forwarded clock, generated from ``core_clk``
``p<N>_tx<L>_data``                   out    32    lane data, launched on ``core_clk``
``p<N>_tx<L>_valid``                  out    1     lane valid
``s_axis_tdata``                      in     128   local ingress (AXI4-Stream)
``s_axis_tvalid``                     in     1
``s_axis_tready``                     out    1
``s_axis_tlast``                      in     1
``m_axis_tdata``                      out    128   local egress (AXI4-Stream)
``m_axis_tvalid``                     out    1
``m_axis_tready``                     in     1
``m_axis_tlast``                      out    1
====================================  =====  ====  ===============================================

Partition ports (``a2a_port``)
------------------------------

=========================  =====  ====  ===================================================
port                       dir    bits  function
=========================  =====  ====  ===================================================
``core_clk``               in     1     core clock
``rst_n``                  in     1     reset, active low
``scan_clk``               in     1     scan shift clock
``scan_mode``              in     1     scan clock select
``scan_en``                in     1     scan shift enable
``scan_in``                in     4     scan chain inputs
``scan_out``               out    4     scan chain outputs
``rx<L>_lclk``             in     1     lane clock (L 0, 1)
``rx<L>_data``             in     32    lane data
``rx<L>_valid``            in     1     lane valid
``tx<L>_fclk``             out    1     forwarded clock
``tx<L>_data``             out    32    lane data
``tx<L>_valid``            out    1     lane valid
``ing_data``               out    64    received flit word
``ing_valid``              out    1     word valid
``ing_first``              out    1     word 0 of a flit (the header)
``ing_class``              out    1     0 ACT, 1 PSUM
``ing_ready``              in     2     top accepts a word of class 0 (bit 0) or 1 (bit 1)
``egr_data``               in     64    flit word to send
``egr_valid``              in     1     word valid
``egr_first``              in     1     word 0 of a flit (the header)
``egr_class``              in     1     0 ACT, 1 PSUM
``egr_ready``              out    2     port accepts a word of class 0 (bit 0) or 1 (bit 1)
``win_slot_rel``           in     6     this device's released reorder slots for this port, mod 64
``win_group_rel``          in     6     this device's released reduction groups, mod 64
``win_flush``              in     1     one-cycle pulse: the device's windows were flushed
``win_peer_slot_rel``      out    6     last ``slot_rel`` received from the peer
``win_peer_group_rel``     out    6     last ``group_rel`` received from the peer
``win_live``               out    1     ACT and PSUM flits may be sent to the peer
``cfg_wr``                 in     1     register write strobe
``cfg_addr``               in     4     register address
``cfg_wdata``              in     32    register write data
``cfg_rdata``              out    32    register read data, one cycle after ``cfg_addr``
=========================  =====  ====  ===================================================

Ingress and egress words
~~~~~~~~~~~~~~~~~~~~~~~~

A flit crosses ``ing_*`` or ``egr_*`` as its header word (``*_first`` high,
the flit header in bits 31:0) followed by ``count`` payload words. A word
moves in a cycle in which ``*_valid`` and the ready bit of ``*_class`` are
both high. The class stays the same through a flit. While the first word of
a flit has not moved, the sender may offer a flit of the other class in its
place, so that a class whose ready is low never holds back the other.

On ``ing_*``, bits 63:32 of the header word carry the received CRC. On
``egr_*``, only the ``type``, ``count`` and ``addr`` fields of the header are
read. The port fills in the running counts and the CRC.

``egr_ready`` bit ``c`` is high only while the port holds link credit for
class ``c``, is out of training, and (for ACT and PSUM) ``win_live`` is set.

Local packets
-------------

Each packet on ``s_axis`` and ``m_axis`` starts with a header beat whose
bits 127:124 give the type. ``tlast`` marks the last beat.

Ingress (``s_axis``)
~~~~~~~~~~~~~~~~~~~~

========  ====  ===================================  ===============================
type      code  header fields                        beats that follow
========  ====  ===================================  ===============================
CONFIG    1     bit 123: 1 write, 0 read;            none
                bits 107:96: register address;
                bits 31:0: write data
WEIGHT    2     bits 113:112: bank;                  1 to 256 rows of 128 bits,
                bits 103:96: first row               written to consecutive rows
                                                     (mod 256)
DATA      3     bits 114:112: port                   2: words 0 and 1, then 2 and 3
                                                     (word ``2b`` in bits 63:0 of
                                                     beat ``b``)
========  ====  ===================================  ===============================

A DATA packet carries one token slot's four words for the peer on that
port. The decoder takes the next slot of its ring for that peer, so it waits
(``s_axis_tready`` low) until it holds a reorder credit for the peer and the
port's DATA queue has room for the slot's two flits. A WEIGHT packet waits
while its bank's pair is used by a running or queued sweep. A packet of
another type is dropped up to its ``tlast`` and counted in ``DISCARDED``. A
packet whose ``tlast`` falls early or late waits like a well-formed packet
of its type until the beat that shows it, and is then dropped up to its
``tlast`` and counted. A DATA packet whose third beat lacks ``tlast`` takes
no reorder slot. A WEIGHT packet of more than 256 rows writes the first 256
and is counted in ``DISCARDED``.

The decoder takes a register read while fewer than four responses wait
behind local egress's output register and its skid register. With four
waiting, ``s_axis_tready`` stays low for every header beat, so up to six
reads can be outstanding behind a held ``m_axis``, and a ``FLUSH`` behind
them waits.

Egress (``m_axis``)
~~~~~~~~~~~~~~~~~~~

===============  ====  ====================================  ====================================
type             code  header fields                         beats that follow
===============  ====  ====================================  ====================================
CONFIG response  1     bits 107:96: register address;        none
                       bits 31:0: read data
SUM              4     bits 100:96: group                    4: words ``2b`` (bits 63:0) and
                                                             ``2b+1`` (bits 127:64) of beat ``b``
===============  ====  ====================================  ====================================

Packets never interleave. A read response leaves in request order, behind
any SUM packet that has started. When a response and a SUM packet wait at
the same packet boundary, they take turns.

Registers
---------

Registers are 32 bits wide and reached by CONFIG packets. Addresses 0x000 to
0x0FF are the top's; ``0x100 + 0x10*N + R`` is register ``R`` of port ``N``.
Reading an unused address returns 0, and writing one has no effect. Bits
that a table does not list read 0, and ``FLUSH`` reads 0.

Top registers
~~~~~~~~~~~~~

=======  ================  ======  ===========  =========================================================
address  name              access  reset        fields
=======  ================  ======  ===========  =========================================================
0x000    ``ID``            RO      0xEC4A2A01
0x001    ``OWNER_MAP``     RW      0x00008888   owner of pair 0 tile 0 (3:0), pair 0 tile 1 (7:4),
                                                pair 1 tile 0 (11:8), pair 1 tile 1 (15:12):
                                                port 0 to 7, or 8 for this device
0x002    ``CONTRIB``       RW      1            contributions that complete a reduction word, 1 to 9
0x003    ``SWEEP``         RW      0            write: queue a sweep, pair (0), two tiles (1),
                                                slots (12:8, 1 to 16); read: sweeps queued or running
0x004    ``FLUSH``         WO                   any write flushes the windows
0x005    ``WAIT_LIMIT``    RW      4096         cycles before a blocked DATA or WEIGHT packet starts
                                                the discard state
0x006    ``WATCHDOG``      RW      65536        cycles before a waiting slot or group sets ``stalled``
0x007    ``STATUS``        RO      0            stalled (0), discarding (1), sweep queue full (2),
                                                sequencer busy (3), sweep dropped (4, sticky until
                                                ``rst_n``, kept by a flush)
0x008    ``DISCARDED``     RO      0            packets discarded
0x009    ``RED_STALLS``    RO      0            reduction issue stalls
0x00A    ``RESULTS``       RO      0            slot-and-tile results issued
0x00B    ``SUMS``          RO      0            SUM packets sent
=======  ================  ======  ===========  =========================================================

Counters wrap at 2^32. A ``SWEEP`` write while two sweeps are queued or
running is dropped and sets ``STATUS`` bit 4. A sweep counts as running until
its last chunk has been issued to the array. A ``SWEEP`` slot count of 0 is
taken as 1, and one above 16 as 16. A ``CONTRIB`` value outside 1 to 9 is
taken as 9 when larger and 1 when zero, and reads back as taken. An
``OWNER_MAP`` field of 9 to 15 means this device, as 8 does.

``STATUS.stalled`` is not sticky. It is set while a token slot or a
reduction group has waited longer than ``WATCHDOG`` cycles, each with its
own counter, and a flush clears it. A slot waits in every cycle in which a
sweep is queued and the sequencer issues no step (for want of slot data,
group credit or PSUM queue space, or while the previous result is sent). A
group waits while the oldest group has a contribution and is not complete.
``RED_STALLS`` counts each cycle in which the crossbar is held by a
reduction stall (two for an access 1 cycle after another to the same word,
one for 2 cycles after). ``RESULTS`` counts a slot-and-tile result when its
group credit and queue space are taken, at the first column of its last
chunk.

``WAIT_LIMIT`` counts only the cycles in which the packet at the head of
``s_axis`` waits for window credit, queue space or a free weight pair,
whether or not the host offers a beat in that cycle. A DATA packet for a
peer whose port is held or in training waits for window credit, and a flush
retrains every port, so ``WAIT_LIMIT`` must cover a training if DATA packets
are to follow a flush directly.

Port registers
~~~~~~~~~~~~~~

===  ===============  ======  =====  =========================================================
R    name             access  reset  fields
===  ===============  ======  =====  =========================================================
0    ``PCTRL``        RW      0      lane 0 reset (0), lane 1 reset (1), retrain (4, reads 0)
1    ``PSTATUS``      RO             link state (1:0: 0 waiting for lane reset acknowledge,
                                     1 training, 2 link up), receiver aligned (2), lane 0 (3)
                                     and lane 1 (4) reset acknowledged (1 when acknowledged),
                                     ``win_live`` (5), own ``win_flushed`` (6), far
                                     ``win_flushed`` (7), ACT credits (12:8), PSUM credits
                                     (15:13)
2    ``CRC_ERRORS``   RO      0      flits dropped for a bad CRC or header
3    ``RETRAINS``     RO      0      entries into training
===  ===============  ======  =====  =========================================================

A lane's reset acknowledge is low while its reset bit in ``PCTRL`` is set,
so the link state reads 0 then. ``RETRAINS`` counts each change of the link
state to training from link up or from waiting for a lane reset
acknowledge, after the first training after ``rst_n``. A retrain request
while the port trains is not counted.

Where requests meet
-------------------

==========================================  ===================================================
requests                                    outcome
==========================================  ===================================================
two contributions to one reduction word     both are added, in crossbar order; the forwarding
                                            rules make every distance safe (1 and 2 stall)
a contribution and the drain of its group   cannot meet: the drain starts only when every
                                            word of the group is complete
an ACT flit to a slot still present         cannot happen with window credits; were it to, the
                                            words are overwritten and present bits stay set
a register write against traffic            takes effect at the cycle after the CONFIG beat;
                                            an ``OWNER_MAP`` or ``CONTRIB`` change applies to
                                            results issued after it, so software changes them
                                            only between sweeps
``FLUSH`` against traffic                   state is discarded in the cycle of the write;
                                            flits arriving before retraining ends are dropped
                                            as ACT and PSUM are held. A SUM packet whose drain
                                            has started is completed on ``m_axis`` from the
                                            bank and counted in ``SUMS``. Its group is not
                                            released, and no other SUM packet of the flushed
                                            window follows. A word of it that a contribution
                                            after the flush writes before the drain reads it
                                            carries the new sum.
``win_flush`` against ``egr_*``             the port registers the pulse and acts on it one
                                            cycle later; a word that moves on ``egr_*`` in
                                            the pulse's cycle is accepted and discarded, and
                                            ``ing_valid``, ``egr_ready`` and ``win_live`` are
                                            low from the next cycle
a lane reset against a flit in flight       the flit is lost on both lanes; its CRC check is
                                            not made, no credit is returned for it, and the
                                            port retrains
two sweeps written back to back             queued in order; a third is dropped
read response and SUM packet                packet order; neither is split
WEIGHT write to the pair being read         cannot happen: the packet waits
==========================================  ===================================================
