Echinus-A2A design review
=========================

This table keeps every fault found in the plan and in the specification,
with the fix that was made and the test or run that shows it. The plan was
reviewed before design work by reads that had only the requirements and the
plan. A second read of the plan added six cases. Later findings come from the
Rumur models, the testbenches and the flow.

A test or run named here is one that exists in the project. The state column
says whether it has been run on the RTL and what it gave. "Planned" means that
the test is written into the test plan but not yet into a bench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - P1
     - Three-word flits did not fit four-word token slots or eight-word
       reduction groups, so a flit wrote into the next slot or group.
     - serious
     - Headers carry a word count, and a flit never crosses a slot (3 + 1)
       or a group (3 + 3 + 2).
     - Top bench ``wrap`` (both rings wrapped with the windows full).
     - passes (4f92085)
   * - P2
     - Forwarding covered only an access to the same reduction word three
       cycles later. At four cycles the read met the write on one edge and a
       contribution was lost.
     - serious
     - A last-written register covers four cycles, distances 1 and 2 stall,
       and the macro model returns the old word on a same-edge read.
     - Rumur pipeline model (accesses 1 to 6 cycles apart, three broken
       variants fail); top bench ``reduce``.
     - model passes; ``reduce`` passes; ``RED_STALLS`` stayed 0, so the stall path is not run
   * - P3
     - Running counts modulo 16 aliased a full ACT pool and a half-full
       window.
     - serious
     - Counts are one bit wider than their pool (mod 32, 8, 64, 64).
     - Rumur link model (lost headers); partition bench ``credit`` and ``crc_error``.
     - passes (4f92085)
   * - P4
     - A flit with a bad CRC returned credit to an untrusted class, and a
       flipped valid bit slipped a lane for good.
     - serious
     - No credit for a bad flit, every CRC error retrains, free space is
       advertised after training, the watchdog reports incomplete entries,
       and software flushes. No replay (about 5,000 flops a partition).
     - Partition bench ``crc_error`` and ``valid_slip``; top bench ``linkerror`` and ``flush``.
     - passes (4f92085)
   * - P5
     - A lane reset reset only the write side of its FIFO, and an absent
       lane clock was never reset.
     - serious
     - The lane-reset bit also resets the FIFO's core side, and the port
       trains only after the lane's reset acknowledge returns.
     - Partition bench ``reset_lane0`` and ``reset_lane1``; top bench ``lanereset``.
     - passes (4f92085); no run holds a lane clock still through reset
   * - P6
     - A synchronous reset never reached registers behind a closed clock
       gate.
     - serious
     - The ``clock_gate`` enable includes the domain reset.
     - Four-state Icarus run after reset; gate-level simulation from random
       starts (sign-off gatesim).
     - not run
   * - P7
     - A DATA flit waiting for window credit on the shared egress bus blocked
       PSUM flits, and four devices could wait on each other.
     - serious
     - A flit enters a shared bus only with its destination space reserved;
       PSUM has its own queue; host ordering rules.
     - Rumur link model (deadlock, host rules); top bench ``backpressure``.
     - passes (4f92085)
   * - P8
     - One egress bus carried all TX data, so local ingress ran at half rate.
     - serious
     - Two 64-bit egress buses, each reaching every port; local ingress
       feeds at most two ports at full rate.
     - Top bench ``workload`` (FIGURE of TX bits a cycle with the host
       sending to two ports).
     - passes: 127.11 TX bits a cycle (da84637)
   * - P9
     - tx_fclk taken at the root of the partition tree lagged its data by
       330 ps at SS, over the 281 ps limit.
     - serious
     - Lag target 190 ps at SS and about 105 ps at FF, tap at the tree node
       that gives it.
     - Lane table at SS and FF from extracted parasitics.
     - not run (no clock tree yet)
   * - P10
     - The RX data-delay window (50 to 300 ps) missed hold by 10 ps at
       100 ps insertion.
     - minor
     - Window 1.1 L - 50 to 0.9 L + 243 ps.
     - Lane table RX slack at SS and FF.
     - not run (no clock tree yet)
   * - P11
     - The chunk-to-bank indexing named banks that do not exist.
     - minor
     - Chunk ``c`` reads banks ``2 floor(c/4)`` and ``2 floor(c/4) + 1``;
       the specification gives the element layout.
     - Top bench ``sweep`` and ``workload`` against the Python model.
     - passes (4f92085)

Second plan review
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - Two ports that both run out of PSUM credits, each with a fifth PSUM
       flit waiting, never send the CREDIT flits that would free them.
     - serious
     - A CREDIT flit goes out when a count has changed and no waiting flit
       has link credit.
     - Rumur link model (the old rule is a broken variant that must fail);
       partition bench ``psum_starve``.
     - passes (4f92085)
   * - S2
     - The flush that recovers from a lost flit queues behind DATA that is
       blocked on local ingress, so only a chip reset recovers.
     - serious
     - The decoder's wait limit starts a discard state that drops DATA and
       WEIGHT packets and still executes CONFIG packets until a flush.
     - Top bench ``discard``.
     - passes (4f92085)
   * - S3
     - Finished sums had no reserved storage when local egress stalled, so
       sums were lost or PSUM blocked activations on ``ing_*``.
     - serious
     - The finished sum stays in the bank, marked complete, until the drain
       passes it to local egress; only then is the group released.
     - Rumur pipeline model; top bench ``backpressure``.
     - passes (4f92085)
   * - S4
     - After one device alone is reset, its running peer reads the reset
       release count as new releases and overwrites unread slots.
     - serious
     - ALIGN words carry ``win_flushed``; ACT and PSUM flits are held until
       both ends are flushed and restart their counts together.
     - Rumur link model; partition bench ``reset_core``; top bench ``reset``.
     - passes (4f92085)
   * - S5
     - Credits freed before a retrain were counted twice, so the RX buffer
       could overflow.
     - serious
     - The ALIGN word carries each running count beside the free space,
       and the sender loads both together.
     - Rumur link model (loading the credits without the count is a broken
       variant); partition bench ``credit`` and ``reset_lane0``.
     - passes (4f92085)
   * - S6
     - Partial sums left in the reduction banks by a reset were added to new
       results.
     - serious
     - A contribution that finds the counter at zero takes +0 as the stored
       operand.
     - Top bench ``reset``: with ``CONTRIB`` = 2, one contribution reaches
       every word of two groups before the reset, and new sums follow it.
     - passes (54fb45a)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - L1
     - The training exit was one-sided: a port could leave after receiving
       aligned words while the far end still trained, and the far end met a
       flit in training.
     - serious
     - A port leaves only when it has both sent and received 8 aligned ALIGN
       words.
     - Partition bench ``link``, ``retrain``.
     - passes (4f92085)
   * - L2
     - A flush left flits in the RX buffers, which then drained into the
       flushed windows.
     - serious
     - A flush empties the RX buffers and advances the freed counts.
     - Rumur link model (variant FLUSH_EMPTIES_RX fails); partition bench
       ``flush``.
     - passes (4f92085)
   * - L3
     - A port retrained on the far end's ALIGN word sent before that end
       received the port's last ACT flit, so a credit was counted twice (link
       model).
     - serious
     - ALIGN words carry a training ``session`` and its ``echo``; only words
       that echo the port's own session are counted and loaded.
     - Rumur link model (variant ECHO_CHECK fails); partition bench
       ``reset_lane0``.
     - passes (4f92085)
   * - L4
     - A device reset during the flush handshake paired on the peer's old
       words, cleared the flag, and slot 0 was written over a present slot
       (link model).
     - serious
     - The receiver ignores every word for 64 cycles after ``rst_n``.
     - Rumur link model (run device); partition bench ``reset_core``; top
       bench ``reset``.
     - passes (4f92085)
   * - L5
     - A flit reached a receiver that was aligned but still training (link
       model).
     - serious
     - Such a receiver drops the flit and hunts again, which returns the far
       end to training.
     - Partition bench ``retrain``.
     - passes (4f92085)
   * - L6
     - A CRC error during the flush handshake can leave one end flushed and
       the other showing far ``win_flushed``, both held.
     - serious
     - Software reads ``PSTATUS`` after every flush and flushes again each
       device with a port that shows far ``win_flushed``.
     - Rumur link model (variant REFLUSH_PEER_FLUSHED deadlocks); partition
       bench ``flush``; top bench ``flush``.
     - passes; the re-flush branch was needed only for the peers, never for the device
   * - L7
     - A port left training after sending aligned words that echoed the far
       end's previous session; the far end counted none and the link looped
       (top bench, link model).
     - serious
     - The count of sent aligned words restarts at each change of ``echo``.
     - Rumur link model (run flush); top bench ``lanereset`` and ``flush``;
       partition bench ``retrain``, which fails on a copy of the RTL
       without the restart.
     - passes (54fb45a)
   * - L8
     - FP32 addition is not associative, and the order of contributions at
       the owner was unstated.
     - minor
     - Contributions are added in crossbar order; software may rely only on
       each being added once, in some order, to +0.
     - Top bench ``reduce`` uses sums that are exact in any order.
     - passes (4f92085)
   * - L9
     - Illegal headers with a good CRC (count 0 on ACT or PSUM, a count on
       CREDIT, ACT address 128 or more, a flit crossing a slot or group) were
       delivered.
     - serious
     - Each is dropped and counted as an error, and the port retrains.
     - Partition bench ``crc_error``.
     - passes (4f92085)
   * - L10
     - A back-to-back loop of two partitions showed a livelock between the
       ends and a payload word taken for an ALIGN word.
     - serious
     - The aligner confirms a match on the next pair and drains both lanes
       while realigning; the session rule (L3) replaced the first fix.
     - Partition bench ``valid_slip``, ``retrain``.
     - passes (4f92085)
   * - L11
     - The bit-serial CRC-32 became a 224-deep XOR chain, 1638 ps short at
       placement.
     - serious
     - Each CRC bit is one balanced XOR of its input bits.
     - Partition placement timing (runs record of the first placement).
     - fixed
   * - L12
     - The top's own logic is 157,771 cells at the first synthesis against a
       ceiling of 36,000: the 24 port-column flit queues alone are about
       89,000 cells.
     - serious
     - The queues carry the full-rate DATA path and the reserved PSUM space
       that P7 and S3 need, so their depth stays. Their write selects and
       read multiplexers were rebuilt (parity banks, one-hot read): 103,344
       cells at synthesis.
     - Synthesis cell count (run records top-synth-1 and top-synth-2);
       sign-off size check.
     - open
   * - L13
     - With ``m_axis`` held and six register reads outstanding (four
       waiting behind local egress's output and skid registers), the
       decoder takes no header, so a ``FLUSH`` waits behind the reads.
     - minor
     - None: the host that holds ``m_axis`` is the one that must read it.
     - Not tested.
     - open
   * - L14
     - A good flit followed directly, with no idle word, by the far end's
       ALIGN word with ``rx_aligned`` clear was dropped: the fall back to
       training cleared the flit's pending CRC verdict, so its slot never
       completed and the sweep stalled.
     - serious
     - A return to training caused only by the far end keeps the pending
       verdict and the RX buffer's entry (``flit_abort`` in ``rx_framer``),
       so the flit is committed one cycle later.
     - Top bench run ``farretrain`` (fails on the RTL of f268af2, passes
       after the fix).
     - fixed
   * - L15
     - The aligner held a lane without popping it while its FIFO kept
       filling (the confirming cycle, the wait for an ALIGN word on the
       other lane, a lane ahead), and only the far end's idle word took
       the extra word out again. After a retrain with the lanes a core
       cycle apart, a slip after a flush, or a flush under traffic, a lane
       FIFO overflowed, dropped words and the port looped in training.
     - serious
     - A hunting lane is held only while its ALIGN word is ahead of the
       other lane's and is popped whenever more than 4 of its words can
       be seen; the lane FIFOs hold 16 words (Lanes and words, Training).
     - Partition bench tests ``lane_skew``, ``retrain_burst``,
       ``lane_slip`` and ``flush_traffic`` (fail on the RTL of 7461f11).
     - fixed
   * - L16
     - A CONFIG write reached the state that the decoder and the
       sequencer check three edges after its beat, so a DATA or WEIGHT
       header one or two cycles after a ``FLUSH`` was still discarded,
       and a WEIGHT header one cycle after a ``SWEEP`` overwrote the
       rows of the queued sweep.
     - serious
     - The decoder decodes ``FLUSH`` and ``SWEEP`` writes at the beat, a
       ``FLUSH`` beat ends the discard state, and the sequencer takes no
       credit in the two cycles after a ``FLUSH``, ``OWNER_MAP`` or
       resetting ``PCTRL`` write.
     - Top bench test ``configorder`` (fails on the RTL of 7461f11).
     - fixed
   * - L17
     - The partitions' ``win_live`` outputs were unconnected, so the
       decoder took reorder credit and the sequencer group credit for a
       peer whose port was held or in training.
     - serious
     - ``win_live`` gates the decoder's slot credit and the sequencer's
       group credit for each peer; a resetting ``PCTRL`` write or a
       flush holds the port out until its ``win_live`` has fallen.
     - Top bench test ``winlive`` (fails on the RTL of 7461f11).
     - fixed
   * - L18
     - In shift mode each partition clocked its flops from the
       ``scan_clk`` port over a plain net, while the top's flops took
       ``scan_clk`` through the balanced trunk, so flat timing read shift
       hold misses of up to 246.5 ps from partition registers to top
       registers.
     - serious
     - Each partition's ``scan_clk`` pin joins its ``core_clk`` pin on the
       trunk's tap.
     - Flat timing across the hierarchy on a routed top.
     - fixed in the RTL and the trunk script; not yet timed on a routed top

