-- Reduction pipeline model
-- The model leaves out the numerics and the second adder: a word's value is the number of contributions summed into it.

const
  CONTRIB: 3;            -- contributions that complete a word
  WORDS: 2;              -- two words, so that address compares matter
  STAGES: 5;
  FORWARD_WRITE: 1;      -- write-stage register covers distance 3
  FORWARD_LAST: 1;       -- last-written register covers distance 4
  STALL_NEAR: 1;         -- distances 1 and 2 stall issue

type
  word_t: 0 .. WORDS - 1;
  count_t: 0 .. CONTRIB;
  stage_t: 1 .. STAGES;
  stage_entry: record
    valid: boolean;
    addr: word_t;
    value: count_t;      -- stage 2 on: operand, then sum
    counter: count_t;
  end;

var
  bank: array [word_t] of count_t;
  counter: array [word_t] of count_t;
  pipe: array [stage_t] of stage_entry;
  last_valid: boolean;
  last_addr: word_t;
  last_value: count_t;
  last_counter: count_t;
  issued: array [word_t] of count_t;
  drained: array [word_t] of 0 .. 3;

procedure clear_entry(var e: stage_entry);
begin
  e.valid := false;
  undefine e.addr;
  undefine e.value;
  undefine e.counter;
end;

function in_flight(a: word_t): boolean;
begin
  for s: stage_t do
    if pipe[s].valid & pipe[s].addr = a then
      return true;
    end;
  end;
  return false;
end;

function stalls(a: word_t): boolean;
begin
  return STALL_NEAR = 1 & ((pipe[1].valid & pipe[1].addr = a) | (pipe[2].valid & pipe[2].addr = a));
end;

-- Advance every stage by one clock edge, with an optional new access.
procedure clock(issue: boolean; a: word_t);
var
  read_value: count_t;
  read_counter: count_t;
  operand: count_t;
  count: count_t;
  next2: stage_entry;
begin
  -- select and add in stage 2
  clear_entry(next2);
  if pipe[2].valid then
    operand := pipe[2].value;
    count := pipe[2].counter;
    if FORWARD_WRITE = 1 & pipe[5].valid & pipe[5].addr = pipe[2].addr then
      operand := pipe[5].value;
      count := pipe[5].counter;
    elsif FORWARD_LAST = 1 & last_valid & last_addr = pipe[2].addr then
      operand := last_value;
      count := last_counter;
    end;
    if count = 0 then
      operand := 0;
    end;
    assert count < CONTRIB "contribution to a completed word";
    assert operand = count "stored sum and counter disagree";
    next2 := pipe[2];
    next2.value := operand + 1;
    next2.counter := count + 1;
  end;

  -- read in stage 1 sees the bank before this edge's write
  if pipe[1].valid then
    read_value := bank[pipe[1].addr];
    read_counter := counter[pipe[1].addr];
  end;

  -- write in stage 5 and load the last-written register
  if pipe[5].valid then
    assert pipe[5].value = pipe[5].counter "contribution lost or counted twice";
    bank[pipe[5].addr] := pipe[5].value;
    counter[pipe[5].addr] := pipe[5].counter;
    last_valid := true;
    last_addr := pipe[5].addr;
    last_value := pipe[5].value;
    last_counter := pipe[5].counter;
  else
    last_valid := false;
    undefine last_addr;
    undefine last_value;
    undefine last_counter;
  end;

  -- shift the pipeline
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := next2;
  if pipe[1].valid then
    pipe[2] := pipe[1];
    pipe[2].value := read_value;
    pipe[2].counter := read_counter;
  else
    clear_entry(pipe[2]);
  end;
  clear_entry(pipe[1]);
  if issue then
    pipe[1].valid := true;
    pipe[1].addr := a;
    issued[a] := issued[a] + 1;
  end;
end;

ruleset a: word_t do
  rule "issue contribution"
    issued[a] < CONTRIB & !stalls(a)
  ==>
  begin
    clock(true, a);
  end;

  -- drain a completed word and release it, in a cycle with no issue
  rule "drain"
    issued[a] = CONTRIB & counter[a] = CONTRIB & !in_flight(a)
  ==>
  begin
    assert bank[a] = CONTRIB "drained sum misses a contribution";
    clock(false, a);
    counter[a] := 0;
    issued[a] := 0;
    drained[a] := (drained[a] + 1) % 4;
  end;
end;

rule "idle cycle"
  true
==>
begin
  clock(false, 0);
end;

-- start from any stale bank contents, as after a flush
ruleset a0: count_t; a1: count_t do
  startstate "stale banks"
  begin
    bank[0] := a0;
    bank[1] := a1;
    for w: word_t do
      counter[w] := 0;
      issued[w] := 0;
      drained[w] := 0;
    end;
    for s: stage_t do
      clear_entry(pipe[s]);
    end;
    last_valid := false;
    undefine last_addr;
    undefine last_value;
    undefine last_counter;
  end;
end;

invariant "counter never passes CONTRIB"
  forall w: word_t do counter[w] <= CONTRIB end;

invariant "every issued contribution counted once"
  forall w: word_t do
    in_flight(w) | counter[w] = issued[w]
  end;

-- every word keeps completing
liveness "word 0 drains" drained[0] = 2;
liveness "word 1 drains" drained[1] = 2;
