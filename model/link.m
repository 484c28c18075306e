-- Link message model
-- Two devices joined by one link, each with its own reorder and reduction
-- windows, link credits for ACT and PSUM, training with ALIGN words,
-- win_flushed, CRC errors, lane resets, device resets and software flushes.
--
-- Left out in every run: the second lane and lane slip (one word channel
-- each way), the other six peers, payload words (a flit carries one tag),
-- the ALIGN seq field, ALIGN words damaged on the wire, idle words, the
-- decoder's wait limit and discard state, the stall watchdog (software
-- reacts at once to a lost flit), register reads and the numerics. Pools
-- and windows are cut to ACT 1 (count mod 2), PSUM 1 (mod 2) and windows
-- of 2 (mod 4). A sweep is one token slot with two tiles, tile 0 owned by
-- device 0 and tile 1 by device 1, so every reduction group takes one local
-- and one remote contribution. Training ends after one counted ALIGN word
-- each way instead of eight, so the model does not show how many words
-- each end must send. The hosts start no sweep while a recovery flush is
-- pending, and each host runs SWEEPS sweeps after its last flush.
--
-- The run script sets FAULT, FAULTS, SWEEPS and DRAIN_CHECK for each run:
--
--   clean         no fault, 3 sweeps. The only run in which the host
--                 waits for a reorder credit (a full window).
--   crc           one CRC error on any flit, 2 sweeps. Leaves out lane
--                 and device resets and lone flushes.
--   lane          one lane reset at either device, 2 sweeps. Leaves out
--                 CRC errors, device resets and lone flushes.
--   device        one device reset, 2 sweeps. Leaves out CRC errors, lane
--                 resets and lone flushes.
--   flush         one software flush of a lone device, 2 sweeps. Leaves
--                 out CRC errors, lane and device resets.
--   lane_device   a lane reset and then a device reset, 2 sweeps. Leaves
--                 out CRC errors and lone flushes, and checks deadlock
--                 only as a state with no rule to fire: the drain
--                 property is not proved, because it would take longer
--                 than the run's limit.
--
-- No run has two CRC errors, or a fault during the recovery flushes other
-- than in lane_device. With 2 sweeps the window counts never wrap and the
-- reorder window never fills.

const
  ACT_POOL: 1;
  ACT_MOD: 2;
  PSUM_POOL: 1;
  PSUM_MOD: 2;
  WINDOW: 2;
  WIN_MOD: 4;
  CONTRIB: 2;
  CHANNEL: 1;

  -- run configuration, set by the run script
  FAULT: 0;                   -- 0 none, 1 CRC, 2 lane, 3 device, 4 flush, 5 lane then device
  FAULTS: 1;
  SWEEPS: 2;
  DRAIN_CHECK: 1;             -- 0 leaves the drain property trivially true

  -- rules under check; the run script sets each to 0 in a broken variant
  CREDIT_WHEN_BLOCKED: 1;     -- CREDIT flit when no waiting flit has credit
  LOAD_FREED_WITH_FREE: 1;    -- free space and freed count loaded together
  USE_WIN_FLUSHED: 1;         -- training exit follows the win_flushed table
  FLUSH_EMPTIES_RX: 1;        -- a flush drops the RX buffers' flits
  REFLUSH_PEER_FLUSHED: 1;    -- software flushes a device that shows peer_flushed
  HELD_DROPS: 1;              -- a held port drops ACT and PSUM flits it receives
  ECHO_CHECK: 1;              -- exit counts only ALIGN words that echo this training

type
  device_t: 0 .. 1;
  sweep_t: 0 .. SWEEPS;
  seq_t: 0 .. WIN_MOD - 1;
  act_count_t: 0 .. ACT_MOD - 1;
  psum_count_t: 0 .. PSUM_MOD - 1;
  act_held_t: 0 .. ACT_POOL;
  psum_held_t: 0 .. PSUM_POOL;
  tile_t: 0 .. 1;
  fill_t: 0 .. CHANNEL;
  session_t: 0 .. 7;

  kind_t: enum { ALIGN, ACT, PSUM, CREDIT };
  mode_t: enum { TRAIN, LINK };
  phase_t: enum { WEIGHT, DATA };

  word_t: record
    kind: kind_t;
    bad: boolean;            -- flits only: the CRC check fails
    tag: seq_t;              -- ACT: slot sequence; PSUM: group sequence
    act_freed: act_count_t;
    psum_freed: psum_count_t;
    slot_rel: seq_t;
    group_rel: seq_t;
    rx_aligned: boolean;     -- ALIGN words only from here on
    flushed: boolean;
    act_free: act_held_t;
    psum_free: psum_held_t;
    session: session_t;
    echo: session_t;
  end;

  port_t: record
    mode: mode_t;
    session: session_t;      -- advances on every entry into and exit from training
    echo: session_t;         -- session of the last ALIGN word received
    opened: boolean;         -- sent an ALIGN word in this training
    aligned: boolean;
    got_aligned: boolean;    -- received an ALIGN word with rx_aligned set
    sent_aligned: boolean;   -- sent an ALIGN word with rx_aligned set
    last: word_t;            -- last ALIGN word received in this training
    flushed: boolean;        -- win_flushed
    live: boolean;           -- win_live
    peer_flushed: boolean;
    act_sent: act_count_t;
    act_seen: act_count_t;
    psum_sent: psum_count_t;
    psum_seen: psum_count_t;
    act_held: act_held_t;
    act_buffer: array [0 .. ACT_POOL - 1] of seq_t;
    psum_held: psum_held_t;
    psum_buffer: seq_t;
    slot_seen: seq_t;
    group_seen: seq_t;
    dirty: boolean;          -- a running count changed since the last header
  end;

  device_state: record
    -- host stream: WEIGHT of sweep host_k, then its DATA for the peer
    host_k: sweep_t;
    phase: phase_t;
    data_queued: boolean;
    data_tag: seq_t;

    -- reorder window for the peer's slots and the sequencer
    ring: seq_t;
    present: array [0 .. WINDOW - 1] of boolean;
    slot_tag: array [0 .. WINDOW - 1] of seq_t;
    tile: tile_t;
    psum_queued: boolean;
    psum_tag: seq_t;

    -- reduction window
    group_ring: seq_t;
    contributions: array [0 .. WINDOW - 1] of 0 .. CONTRIB;
    group_tag: array [0 .. WINDOW - 1] of seq_t;

    port: port_t;
  end;

var
  dev: array [device_t] of device_state;
  wire: array [device_t] of array [0 .. CHANNEL - 1] of word_t;   -- wire[d] runs into device d
  fill: array [device_t] of fill_t;
  faults: 0 .. FAULTS;
  recover: boolean;                  -- software must flush every device
  recovered: array [device_t] of boolean;

-- Modular helpers

function act_out(d: device_t): act_count_t;
begin
  return (dev[d].port.act_sent + ACT_MOD - dev[d].port.act_seen) % ACT_MOD;
end;

function psum_out(d: device_t): psum_count_t;
begin
  return (dev[d].port.psum_sent + PSUM_MOD - dev[d].port.psum_seen) % PSUM_MOD;
end;

function distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + WIN_MOD - earlier) % WIN_MOD;
end;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % WIN_MOD;
end;

-- results issued by device d for owner o
function results_for(d: device_t; o: device_t): seq_t;
begin
  if dev[d].tile > o then
    return next_seq(dev[d].ring);
  end;
  return dev[d].ring;
end;

function host_seq(d: device_t): seq_t;
begin
  return dev[d].host_k % WIN_MOD;
end;

function sweeps_written(d: device_t): seq_t;
begin
  if dev[d].phase = DATA then
    return next_seq(host_seq(d));
  end;
  return host_seq(d);
end;

function can_send_act(d: device_t): boolean;
begin
  return dev[d].port.mode = LINK & dev[d].port.live & dev[d].data_queued & act_out(d) < ACT_POOL;
end;

function can_send_psum(d: device_t): boolean;
begin
  return dev[d].port.mode = LINK & dev[d].port.live & dev[d].psum_queued & psum_out(d) < PSUM_POOL;
end;

function peer(d: device_t): device_t;
begin
  return 1 - d;
end;

-- session one step older, in the cycle 1 to 7; 0 is kept
function older(s: session_t): session_t;
begin
  if s = 0 then
    return 0;
  end;
  return (s + 5) % 7 + 1;
end;

-- Advance the session of port d. Sessions are only compared for equality
-- and run 1 to 7 and then 1 again, so every held copy of port d's sessions
-- is made one step older instead and the session itself stays at 1. This
-- keeps the state space from multiplying by the session number.
procedure advance_session(d: device_t);
begin
  if dev[d].port.session = 0 then
    dev[d].port.session := 1;
  else
    dev[peer(d)].port.echo := older(dev[peer(d)].port.echo);
    for i: 0 .. CHANNEL - 1 do
      if i < fill[peer(d)] then
        if wire[peer(d)][i].kind = ALIGN then
          wire[peer(d)][i].session := older(wire[peer(d)][i].session);
        end;
      end;
      if i < fill[d] then
        if wire[d][i].kind = ALIGN then
          wire[d][i].echo := older(wire[d][i].echo);
        end;
      end;
    end;
  end;
end;

-- Word helpers

procedure push(d: device_t; w: word_t);
begin
  assert fill[d] < CHANNEL "word sent into a full channel";
  wire[d][fill[d]] := w;
  fill[d] := fill[d] + 1;
end;

procedure pop(d: device_t);
begin
  for i: 0 .. CHANNEL - 1 do
    if i + 1 < fill[d] then
      wire[d][i] := wire[d][i + 1];
    end;
  end;
  undefine wire[d][fill[d] - 1];
  fill[d] := fill[d] - 1;
end;

procedure lose_data(w: word_t);
begin
  if (w.kind = ACT | w.kind = PSUM) & !recover then
    recover := true;
    for e: device_t do
      recovered[e] := false;
    end;
  end;
end;

-- Advance the ACT freed count of device r by n. Credit counts are only
-- compared by their differences, so the receiver's own count stays at 0 and
-- every copy of it held by the sender, on the wire or in the sender's last
-- ALIGN word moves back by n instead.
procedure free_act(r: device_t; n: act_count_t);
var
  s: device_t;
begin
  s := peer(r);
  if !isundefined(dev[s].port.act_sent) then
    dev[s].port.act_sent := (dev[s].port.act_sent + ACT_MOD - n) % ACT_MOD;
  end;
  if !isundefined(dev[s].port.act_seen) then
    dev[s].port.act_seen := (dev[s].port.act_seen + ACT_MOD - n) % ACT_MOD;
  end;
  if !isundefined(dev[s].port.last.act_freed) then
    dev[s].port.last.act_freed := (dev[s].port.last.act_freed + ACT_MOD - n) % ACT_MOD;
  end;
  for i: 0 .. CHANNEL - 1 do
    if i < fill[s] then
      wire[s][i].act_freed := (wire[s][i].act_freed + ACT_MOD - n) % ACT_MOD;
    end;
  end;
  if n > 0 then
    dev[r].port.dirty := true;
  end;
end;

procedure free_psum(r: device_t; n: psum_count_t);
var
  s: device_t;
begin
  s := peer(r);
  if !isundefined(dev[s].port.psum_sent) then
    dev[s].port.psum_sent := (dev[s].port.psum_sent + PSUM_MOD - n) % PSUM_MOD;
  end;
  if !isundefined(dev[s].port.psum_seen) then
    dev[s].port.psum_seen := (dev[s].port.psum_seen + PSUM_MOD - n) % PSUM_MOD;
  end;
  if !isundefined(dev[s].port.last.psum_freed) then
    dev[s].port.last.psum_freed := (dev[s].port.last.psum_freed + PSUM_MOD - n) % PSUM_MOD;
  end;
  for i: 0 .. CHANNEL - 1 do
    if i < fill[s] then
      wire[s][i].psum_freed := (wire[s][i].psum_freed + PSUM_MOD - n) % PSUM_MOD;
    end;
  end;
  if n > 0 then
    dev[r].port.dirty := true;
  end;
end;

procedure header(d: device_t; var w: word_t);
begin
  w.act_freed := 0;
  w.psum_freed := 0;
  w.slot_rel := dev[d].ring;
  w.group_rel := dev[d].group_ring;
end;

-- Port state changes

procedure enter_training(d: device_t);
begin
  dev[d].port.mode := TRAIN;
  advance_session(d);
  dev[d].port.opened := false;
  dev[d].port.aligned := false;
  dev[d].port.got_aligned := false;
  dev[d].port.sent_aligned := false;
  dev[d].port.live := false;
  dev[d].port.peer_flushed := false;
  undefine dev[d].port.last;
  undefine dev[d].port.act_sent;
  undefine dev[d].port.psum_sent;
  if LOAD_FREED_WITH_FREE = 1 then
    undefine dev[d].port.act_seen;
    undefine dev[d].port.psum_seen;
  end;
  undefine dev[d].port.slot_seen;
  undefine dev[d].port.group_seen;
end;

procedure try_exit(d: device_t);
var
  own: boolean;
  far: boolean;
begin
  if dev[d].port.mode = TRAIN & dev[d].port.aligned & dev[d].port.got_aligned & dev[d].port.sent_aligned then

    -- load link credits from the last ALIGN word
    if LOAD_FREED_WITH_FREE = 1 then
      dev[d].port.act_seen := dev[d].port.last.act_freed;
      dev[d].port.psum_seen := dev[d].port.last.psum_freed;
    end;
    dev[d].port.act_sent := (dev[d].port.act_seen + ACT_POOL - dev[d].port.last.act_free) % ACT_MOD;
    dev[d].port.psum_sent := (dev[d].port.psum_seen + PSUM_POOL - dev[d].port.last.psum_free) % PSUM_MOD;

    -- decide the window counts by the win_flushed table
    own := dev[d].port.flushed;
    far := dev[d].port.last.flushed;
    if USE_WIN_FLUSHED = 0 then
      own := false;
      far := false;
    end;
    if !own & !far then
      dev[d].port.live := true;
      dev[d].port.slot_seen := dev[d].port.last.slot_rel;
      dev[d].port.group_seen := dev[d].port.last.group_rel;
    elsif own & far then
      assert dev[d].port.last.slot_rel = 0 & dev[d].port.last.group_rel = 0 "flushed peer reports releases";
      assert dev[d].host_k = 0 & dev[d].ring = 0 & dev[d].tile = 0 & !dev[d].psum_queued "flushed device has used its windows";
      dev[d].port.live := true;
      dev[d].port.slot_seen := 0;
      dev[d].port.group_seen := 0;
      dev[d].port.flushed := false;
    else
      dev[d].port.peer_flushed := far;
    end;

    dev[d].port.mode := LINK;
    advance_session(d);
    dev[d].port.opened := false;
    dev[d].port.got_aligned := false;
    dev[d].port.sent_aligned := false;
    undefine dev[d].port.last;
  end;
end;

-- Window state changes

procedure contribute(d: device_t; t: seq_t);
var
  a: 0 .. WINDOW - 1;
begin
  a := t % WINDOW;
  assert distance(t, dev[d].group_ring) < WINDOW "contribution outside the reduction window";
  if dev[d].contributions[a] = 0 then
    dev[d].group_tag[a] := t;
  end;
  assert dev[d].group_tag[a] = t "contribution to the wrong group";
  assert dev[d].contributions[a] < CONTRIB "contribution to a finished group";
  dev[d].contributions[a] := dev[d].contributions[a] + 1;
end;

procedure flush(d: device_t);
begin
  dev[d].host_k := 0;
  dev[d].phase := WEIGHT;
  dev[d].data_queued := false;
  undefine dev[d].data_tag;
  dev[d].ring := 0;
  dev[d].tile := 0;
  dev[d].psum_queued := false;
  undefine dev[d].psum_tag;
  dev[d].group_ring := 0;
  for a: 0 .. WINDOW - 1 do
    dev[d].present[a] := false;
    undefine dev[d].slot_tag[a];
    dev[d].contributions[a] := 0;
    undefine dev[d].group_tag[a];
  end;

  if FLUSH_EMPTIES_RX = 1 then
    free_act(d, dev[d].port.act_held % ACT_MOD);
    free_psum(d, dev[d].port.psum_held % PSUM_MOD);
    dev[d].port.act_held := 0;
    dev[d].port.psum_held := 0;
    undefine dev[d].port.act_buffer;
    undefine dev[d].port.psum_buffer;
  end;

  dev[d].port.flushed := true;
  dev[d].port.dirty := true;
  enter_training(d);
end;

procedure reset_device(d: device_t; act_shift: act_count_t; psum_shift: psum_count_t);
begin
  flush(d);
  dev[d].port.act_held := 0;
  dev[d].port.psum_held := 0;
  undefine dev[d].port.act_buffer;
  undefine dev[d].port.psum_buffer;

  -- rst_n clears the freed counts. The peer's copies are kept relative to
  -- them, so their offset from the new count is not known and every offset
  -- is tried.
  free_act(d, act_shift);
  free_psum(d, psum_shift);
  dev[d].port.dirty := false;

  -- rst_n sets the session to 0 and the receiver ignores words for 64
  -- cycles, so no word that echoes the old session is counted. A fresh
  -- session stands for both here.
  dev[d].port.echo := 0;

  -- the lanes restart, so words in flight to this device are lost
  for i: 0 .. CHANNEL - 1 do
    if i < fill[d] then
      lose_data(wire[d][i]);
    end;
    undefine wire[d][i];
  end;
  fill[d] := 0;
end;

-- Host and top

ruleset d: device_t do

  rule "host writes WEIGHT and SWEEP"
    !recover & dev[d].phase = WEIGHT & dev[d].host_k < SWEEPS & distance(host_seq(d), dev[d].ring) <= 1
  ==>
  begin
    dev[d].phase := DATA;
  end;

  rule "host DATA packet takes a reorder credit"
    !recover & dev[d].phase = DATA & !dev[d].data_queued & dev[d].port.live
    & distance(host_seq(d), dev[d].port.slot_seen) < WINDOW
  ==>
  begin
    dev[d].data_queued := true;
    dev[d].data_tag := host_seq(d);
    dev[d].host_k := dev[d].host_k + 1;
    dev[d].phase := WEIGHT;
  end;

  rule "sequencer issues a tile"
    distance(sweeps_written(d), dev[d].ring) >= 1 & dev[d].present[dev[d].ring % WINDOW]
    & (dev[d].tile = d
       | (dev[d].port.live & !dev[d].psum_queued
          & distance(results_for(d, peer(d)), dev[d].port.group_seen) < WINDOW))
    & (dev[d].tile != d | distance(results_for(d, d), dev[d].group_ring) < WINDOW)
  ==>
  var
    slot: 0 .. WINDOW - 1;
  begin
    slot := dev[d].ring % WINDOW;
    assert dev[d].slot_tag[slot] = dev[d].ring "sequencer reads the wrong slot";

    -- send the result to its owner
    if dev[d].tile = d then
      contribute(d, dev[d].ring);
    else
      dev[d].psum_queued := true;
      dev[d].psum_tag := dev[d].ring;
    end;

    -- release the slot after its last tile
    if dev[d].tile = 1 then
      dev[d].tile := 0;
      dev[d].present[slot] := false;
      undefine dev[d].slot_tag[slot];
      dev[d].ring := next_seq(dev[d].ring);
      dev[d].port.dirty := true;
    else
      dev[d].tile := 1;
    end;
  end;

  -- local egress may stall for any time, so the drain has no deadline
  rule "drain a finished group to local egress"
    dev[d].contributions[dev[d].group_ring % WINDOW] = CONTRIB
  ==>
  var
    a: 0 .. WINDOW - 1;
  begin
    a := dev[d].group_ring % WINDOW;
    assert dev[d].group_tag[a] = dev[d].group_ring "groups drain out of order";
    dev[d].contributions[a] := 0;
    undefine dev[d].group_tag[a];
    dev[d].group_ring := next_seq(dev[d].group_ring);
    dev[d].port.dirty := true;
  end;

  -- RX buffers feed the top only while the port is up
  rule "deliver an ACT flit to the reorder bank"
    dev[d].port.mode = LINK & dev[d].port.act_held > 0
  ==>
  var
    t: seq_t;
    a: 0 .. WINDOW - 1;
  begin
    t := dev[d].port.act_buffer[0];
    a := t % WINDOW;
    assert distance(t, dev[d].ring) < WINDOW "ACT flit outside the reorder window";
    assert !dev[d].present[a] "ACT flit overwrites a present slot";
    dev[d].present[a] := true;
    dev[d].slot_tag[a] := t;
    for i: 0 .. ACT_POOL - 1 do
      if i + 1 < dev[d].port.act_held then
        dev[d].port.act_buffer[i] := dev[d].port.act_buffer[i + 1];
      end;
    end;
    undefine dev[d].port.act_buffer[ACT_POOL - 1];
    dev[d].port.act_held := dev[d].port.act_held - 1;
    free_act(d, 1);
  end;

  rule "deliver a PSUM flit to the reduction unit"
    dev[d].port.mode = LINK & dev[d].port.psum_held > 0
  ==>
  begin
    contribute(d, dev[d].port.psum_buffer);
    undefine dev[d].port.psum_buffer;
    dev[d].port.psum_held := 0;
    free_psum(d, 1);
  end;

-- Port transmit

  rule "send ALIGN word"
    dev[d].port.mode = TRAIN & fill[peer(d)] < CHANNEL
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.kind := ALIGN;
    w.rx_aligned := dev[d].port.aligned;
    w.flushed := dev[d].port.flushed;
    w.act_free := ACT_POOL - dev[d].port.act_held;
    w.psum_free := PSUM_POOL - dev[d].port.psum_held;
    w.session := dev[d].port.session;
    w.echo := dev[d].port.echo;
    header(d, w);
    push(peer(d), w);
    dev[d].port.opened := true;
    if dev[d].port.aligned then
      dev[d].port.sent_aligned := true;
      try_exit(d);
    end;
  end;

  rule "send ACT flit"
    can_send_act(d) & fill[peer(d)] < CHANNEL
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.kind := ACT;
    w.bad := false;
    w.tag := dev[d].data_tag;
    header(d, w);
    push(peer(d), w);
    dev[d].data_queued := false;
    undefine dev[d].data_tag;
    dev[d].port.act_sent := (dev[d].port.act_sent + 1) % ACT_MOD;
    dev[d].port.dirty := false;
  end;

  rule "send PSUM flit"
    can_send_psum(d) & fill[peer(d)] < CHANNEL
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.kind := PSUM;
    w.bad := false;
    w.tag := dev[d].psum_tag;
    header(d, w);
    push(peer(d), w);
    dev[d].psum_queued := false;
    undefine dev[d].psum_tag;
    dev[d].port.psum_sent := (dev[d].port.psum_sent + 1) % PSUM_MOD;
    dev[d].port.dirty := false;
  end;

  rule "send CREDIT flit"
    dev[d].port.mode = LINK & dev[d].port.dirty & fill[peer(d)] < CHANNEL
    & (CREDIT_WHEN_BLOCKED = 1 -> !can_send_act(d) & !can_send_psum(d))
    & (CREDIT_WHEN_BLOCKED = 0 -> !dev[d].data_queued & !dev[d].psum_queued)
  ==>
  var
    w: word_t;
  begin
    undefine w;
    w.kind := CREDIT;
    w.bad := false;
    header(d, w);
    push(peer(d), w);
    dev[d].port.dirty := false;
  end;

-- Port receive

  rule "receive a word"
    fill[d] > 0
  ==>
  var
    w: word_t;
  begin
    w := wire[d][0];
    pop(d);

    if dev[d].port.mode = TRAIN then
      if w.kind = ALIGN & dev[d].port.opened then
        dev[d].port.aligned := true;

        -- words already sent echo an older session and will not be counted
        if w.session != dev[d].port.echo then
          dev[d].port.sent_aligned := false;
        end;
        dev[d].port.echo := w.session;

        -- count only words sent after the far end saw this training
        if w.echo = dev[d].port.session | ECHO_CHECK = 0 then
          dev[d].port.last := w;
          undefine dev[d].port.last.rx_aligned;
          undefine dev[d].port.last.session;
          undefine dev[d].port.last.echo;
          if w.rx_aligned then
            dev[d].port.got_aligned := true;
          end;
          try_exit(d);
        end;
      elsif w.kind = ALIGN then
        -- the receiver starts to hunt after the first ALIGN word is sent
      else
        -- drop the flit and hunt again, so that a far end that left
        -- training on stale ALIGN words sees rx_aligned clear and retrains
        lose_data(w);
        dev[d].port.aligned := false;
        dev[d].port.got_aligned := false;
        dev[d].port.sent_aligned := false;
        undefine dev[d].port.last;
      end;

    elsif w.kind = ALIGN then
      if !w.rx_aligned then
        enter_training(d);
      end;

    elsif w.bad then
      lose_data(w);
      enter_training(d);

    else
      -- running counts from a good header
      dev[d].port.act_seen := w.act_freed;
      dev[d].port.psum_seen := w.psum_freed;
      if dev[d].port.live then
        dev[d].port.slot_seen := w.slot_rel;
        dev[d].port.group_seen := w.group_rel;
      end;

      if w.kind = ACT then
        if dev[d].port.live then
          assert dev[d].port.act_held < ACT_POOL "ACT RX buffer overflow";
          dev[d].port.act_buffer[dev[d].port.act_held] := w.tag;
          dev[d].port.act_held := dev[d].port.act_held + 1;
        else
          assert HELD_DROPS = 1 "ACT flit reaches a held port";
          free_act(d, 1);
        end;
      elsif w.kind = PSUM then
        if dev[d].port.live then
          assert dev[d].port.psum_held < PSUM_POOL "PSUM RX buffer overflow";
          dev[d].port.psum_buffer := w.tag;
          dev[d].port.psum_held := dev[d].port.psum_held + 1;
        else
          assert HELD_DROPS = 1 "PSUM flit reaches a held port";
          free_psum(d, 1);
        end;
      end;
    end;
  end;

-- Faults

  rule "CRC error on the next flit"
    FAULT = 1 & faults < FAULTS & fill[d] > 0 & wire[d][0].kind != ALIGN & !wire[d][0].bad
  ==>
  begin
    wire[d][0].bad := true;
    faults := faults + 1;
  end;

  rule "lane reset"
    (FAULT = 2 | FAULT = 5 & faults = 0) & faults < FAULTS
  ==>
  begin
    for i: 0 .. CHANNEL - 1 do
      if i < fill[d] then
        lose_data(wire[d][i]);
      end;
      undefine wire[d][i];
    end;
    fill[d] := 0;
    enter_training(d);
    faults := faults + 1;
  end;

  ruleset act_shift: act_count_t; psum_shift: psum_count_t do
  rule "device reset"
    (FAULT = 3 | FAULT = 5 & faults = 1) & faults < FAULTS
  ==>
  begin
    reset_device(d, act_shift, psum_shift);
    recover := true;
    for e: device_t do
      recovered[e] := false;
    end;
    faults := faults + 1;
  end;
  end;

  rule "software flushes one device"
    FAULT = 4 & faults < FAULTS
  ==>
  begin
    flush(d);
    faults := faults + 1;
  end;

-- Software

  rule "software flushes every device after a stall"
    recover & !recovered[d]
  ==>
  begin
    flush(d);
    recovered[d] := true;
    if forall e: device_t do recovered[e] end then
      recover := false;
      for e: device_t do
        recovered[e] := false;
      end;
    end;
  end;

  rule "software flushes a device that shows peer_flushed"
    REFLUSH_PEER_FLUSHED = 1 & dev[d].port.mode = LINK & dev[d].port.peer_flushed & !dev[d].port.flushed
  ==>
  begin
    flush(d);
  end;

end;

startstate "both devices out of reset"
begin
  undefine dev;
  undefine wire;
  for d: device_t do
    fill[d] := 0;
    recovered[d] := false;
  end;
  faults := 0;
  recover := false;

  for d: device_t do
    dev[d].port.act_held := 0;
    dev[d].port.psum_held := 0;
    dev[d].port.act_sent := 0;
    dev[d].port.act_seen := 0;
    dev[d].port.psum_sent := 0;
    dev[d].port.psum_seen := 0;
    dev[d].port.session := 0;
    flush(d);
    dev[d].port.session := 0;
    dev[d].port.echo := 0;
    dev[d].port.dirty := false;
  end;
end;

function finished(d: device_t): boolean;
begin
  return dev[d].host_k = SWEEPS & dev[d].phase = WEIGHT & !dev[d].data_queued
    & dev[d].ring = host_seq(d) & dev[d].group_ring = host_seq(d)
    & forall a: 0 .. WINDOW - 1 do dev[d].contributions[a] = 0 end;
end;

rule "idle after the last sweep"
  forall d: device_t do finished(d) end & fill[0] = 0 & fill[1] = 0
==>
begin
end;

liveness "every sweep drains" DRAIN_CHECK = 0 | forall d: device_t do finished(d) end;
