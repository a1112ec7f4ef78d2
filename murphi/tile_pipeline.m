-- Tile admission, boundary merge, staging and drain, cycle by cycle, at two lanes

const
  LANES: 2;                 -- updates per batch (8 in the tile)
  BEAT: 1;                  -- words per egress beat (4)
  STAGE_BATCHES: 2;
  CAPACITY: 4;              -- staging words, LANES x STAGE_BATCHES (16)
  AHEAD_LIMIT: 3;           -- most words ahead of an admitted batch, four beats less one word (15)
  UNKNOWN: 2;               -- count of a batch whose bound is not yet known, LANES (8)
  FRONT: 3;                 -- stages before the boundary stage: ingress, sort and merge, compaction (6)
  LATENCY_LIMIT: 11;        -- first word at the port in cycle FRONT+3 with nothing ahead, plus five (14)
  BACKLOG_MAX: 15;
  EXPECT_MAX: 4;
  DRAIN_CYCLES: 13;         -- idle cycles with egress ready within which the tile empties
  BLOCKED_CYCLES: 3;        -- with egress ready, in_ready is low for fewer cycles in a row
  BACKPRESSURE: true;       -- false holds egress ready high and adds the fold rule and
                            -- throughput checks, which do not fit in the same run

type
  count_t: 0..LANES;
  backlog_t: 0..BACKLOG_MAX;
  wide_t: 0..63;

  -- A batch before the boundary stage is only its counts. Its words are a free input that
  -- nothing reads before the boundary stage, so they are chosen when the batch gets there.
  batch_t: record
    valid: boolean;
    bound: count_t;         -- distinct addresses among enabled lanes, registered after S0
    count: count_t;         -- exact word count, in the compaction stage
    consecutive: boolean;   -- ghost: accepted in the cycle after the previous batch
    gap: boolean;           -- ghost: an advancing cycle with no batch came before it
    watched: boolean;       -- ghost: the batch whose latency is watched
  end;

  -- be and older are two-bit byte masks, older marking the bytes taken from the held word
  word_t: record
    addr: 0..1;
    be: 1..3;
    older: 0..3;
    folded: boolean;
    watch: boolean;         -- ghost: first word of the watched batch
  end;

  entry_t: record
    index: 0..1;            -- ghost: parity of the word's place in the stream
    watch: boolean;
  end;

  expect_t: record
    addr: 0..1;
    be: 1..3;
    last: boolean;          -- last word of its batch
  end;

var
  -- ingress, skid and the stages before the boundary stage
  in_ready: boolean;
  skid: batch_t;
  stage: array [0..FRONT-1] of batch_t;

  -- boundary stage register, held word, staging and egress
  s6_count: 0..LANES;
  s6: array [0..LANES-1] of word_t;
  held_valid: boolean;
  held: word_t;
  read_ptr: 0..CAPACITY-1;
  occupancy: 0..CAPACITY;
  staging: array [0..CAPACITY-1] of entry_t;
  out_valid: boolean;
  out_entry: entry_t;

  -- virtual drain backlog
  backlog: backlog_t;

  -- ghosts: reference stream, stream order, fold rules, latency watch, throughput
  expect_count: 0..EXPECT_MAX;
  expect: array [0..EXPECT_MAX-1] of expect_t;
  write_index: 0..1;
  out_index: 0..1;
  accepted_last: boolean;
  gap_open: boolean;
  held_last: boolean;
  watching: boolean;
  watch_age: 0..LATENCY_LIMIT;
  steady: boolean;
  excess: 0..1;
  quiet: 0..DRAIN_CYCLES;
  blocked: 0..BLOCKED_CYCLES;

function advance(): boolean;
begin
  return occupancy + s6_count <= CAPACITY;
end;

function sat_sub(a: wide_t; b: wide_t): wide_t;
begin
  if a > b then
    return a - b;
  else
    return 0;
  end;
end;

function min(a: wide_t; b: wide_t): wide_t;
begin
  if a < b then
    return a;
  else
    return b;
  end;
end;

function fold(older: word_t; newer: word_t): word_t;
var
  result: word_t;
begin
  result.addr := newer.addr;
  result.be := older.be | newer.be;
  result.older := older.be & (3 - newer.be);
  result.folded := true;
  result.watch := older.watch | newer.watch;
  return result;
end;

procedure empty_batch(var b: batch_t);
begin
  undefine b;
  b.valid := false;
end;

procedure push_expect(w: word_t; last: boolean);
begin
  assert expect_count < EXPECT_MAX "reference stream overflows";
  expect[expect_count].addr := w.addr;
  expect[expect_count].be := w.be;
  expect[expect_count].last := last;
  expect_count := expect_count + 1;
end;

procedure pop_expect(n: 1..2);
begin
  for i: 0..EXPECT_MAX-1 do
    if i + n < expect_count then
      expect[i] := expect[i + n];
    else
      undefine expect[i];
    end;
  end;
  expect_count := expect_count - n;
end;

-- A word leaving the boundary stage must be the next reference word, or the fold of the last
-- word of one worded batch with the first word of the next.
procedure check_word(w: word_t);
begin
  assert expect_count > 0 "word written to staging with none expected";
  if w.folded then
    assert expect_count > 1 & expect[0].last & expect[1].addr = expect[0].addr
           "fold of words that are not a batch boundary on one address";
    assert w.addr = expect[0].addr & w.be = (expect[0].be | expect[1].be)
           & w.older = (expect[0].be & (3 - expect[1].be)) "folded word has the wrong bytes";
    pop_expect(2);
  else
    assert w.addr = expect[0].addr & w.be = expect[0].be & w.older = 0
           "word lost, repeated or out of order at staging";
    pop_expect(1);
  end;
end;

procedure clear_watch();
begin
  if skid.valid then
    skid.watched := false;
  end;
  for i: 0..FRONT-1 do
    if stage[i].valid then
      stage[i].watched := false;
    end;
  end;
  for i: 0..LANES-1 do
    if i < s6_count then
      s6[i].watch := false;
    end;
  end;
  if held_valid then
    held.watch := false;
  end;
  for i: 0..CAPACITY-1 do
    if !isundefined(staging[i].watch) then
      staging[i].watch := false;
    end;
  end;
  if out_valid then
    out_entry.watch := false;
  end;
  watching := false;
  undefine watch_age;
end;

function tile_empty(): boolean;
begin
  if skid.valid | held_valid | s6_count > 0 | occupancy > 0 | out_valid then
    return false;
  end;
  for i: 0..FRONT-1 do
    if stage[i].valid then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  in_ready := true;
  empty_batch(skid);
  for i: 0..FRONT-1 do
    empty_batch(stage[i]);
  end;
  s6_count := 0;
  undefine s6;
  held_valid := false;
  undefine held;
  read_ptr := 0;
  occupancy := 0;
  undefine staging;
  out_valid := false;
  undefine out_entry;
  backlog := 0;

  expect_count := 0;
  undefine expect;
  write_index := 0;
  out_index := 0;
  accepted_last := false;
  gap_open := true;
  held_last := false;
  watching := false;
  undefine watch_age;
  steady := !BACKPRESSURE;
  excess := 0;
  quiet := 0;
  blocked := 0;
end;

-- ingress: 0 is no batch, 1 + b a batch of bound b, 1 + LANES + 1 + b the same batch watched
ruleset ingress: 0..2*LANES+2; out_ready: boolean; keep: count_t; pick: 0..3 do
rule "clk edge"
  (ingress = 0 | (in_ready & (ingress <= LANES + 1 | !watching))) &
  (advance() & stage[FRONT-2].valid -> keep <= stage[FRONT-2].bound) &
  (!(advance() & stage[FRONT-2].valid) -> keep = 0) &
  (!(advance() & stage[FRONT-1].valid & stage[FRONT-1].count > 0) -> pick = 0) &
  (advance() & stage[FRONT-1].valid & stage[FRONT-1].count = 1 -> pick <= 1) &
  (BACKPRESSURE | out_ready)
==>
var
  adv: boolean;
  in_valid: boolean;
  bound: count_t;
  watch: boolean;
  incoming: batch_t;
  batch: batch_t;
  words: array [0..LANES-1] of word_t;
  next_s6: array [0..LANES-1] of word_t;
  next_count: 0..LANES;
  drained: wide_t;
  behind: wide_t;
  next_backlog: wide_t;
  ahead: wide_t;
  next_ready: boolean;
  slot: 0..CAPACITY-1;
begin
  adv := advance();
  in_valid := ingress > 0;
  watch := ingress > LANES + 1;
  if ingress = 0 then
    bound := 0;
  elsif watch then
    bound := ingress - LANES - 2;
  else
    bound := ingress - 1;
  end;

  -- egress transfer
  if out_valid & out_ready then
    assert out_entry.index = out_index "word lost, repeated or out of order at egress";
    out_index := 1 - out_index;
  end;

  -- virtual drain backlog, one beat in every cycle in which egress is ready
  if out_ready then
    drained := sat_sub(backlog, BEAT);
  else
    drained := backlog;
  end;
  next_backlog := drained;
  if adv & stage[0].valid then
    next_backlog := next_backlog + stage[0].bound;
  end;

  -- The exact count removes the unused part of a bound, but only the part still in the
  -- backlog. Subtracting it in full would also remove words of the batches counted behind it.
  if adv & stage[FRONT-2].valid then
    behind := 0;
    for i: 1..FRONT-2 do
      if i < FRONT - 2 & stage[i].valid then
        behind := behind + stage[i].bound;
      end;
    end;
    next_backlog := next_backlog
                    - min(stage[FRONT-2].bound - keep,
                          min(sat_sub(drained, behind), stage[FRONT-2].bound));
  end;

  -- admission for the next cycle, from registers only
  ahead := sat_sub(backlog, BEAT);
  if stage[0].valid then
    ahead := ahead + stage[0].bound;
  end;
  ahead := sat_sub(ahead, BEAT);
  if skid.valid | in_ready then
    ahead := ahead + UNKNOWN;
  end;
  ahead := sat_sub(ahead, BEAT);
  next_ready := ahead <= AHEAD_LIMIT & (adv | (!skid.valid & !in_ready));

  -- drain read into the egress register
  if !out_valid | out_ready then
    if occupancy > 0 then
      out_valid := true;
      out_entry := staging[read_ptr];
      undefine staging[read_ptr];
      read_ptr := (read_ptr + 1) % CAPACITY;
      occupancy := occupancy - 1;
      if out_entry.watch then
        assert watch_age < LATENCY_LIMIT "latency limit exceeded";
        out_entry.watch := false;
        watching := false;
        undefine watch_age;
      end;
    else
      out_valid := false;
      undefine out_entry;
    end;
  end;

  -- staging write from the boundary stage register
  if adv then
    for i: 0..LANES-1 do
      if i < s6_count then
        check_word(s6[i]);
        assert occupancy < CAPACITY "staging overflows";
        slot := (read_ptr + occupancy) % CAPACITY;
        staging[slot].index := write_index;
        staging[slot].watch := s6[i].watch;
        write_index := 1 - write_index;
        occupancy := occupancy + 1;
      end;
    end;
  end;

  -- boundary merge
  if adv then
    batch := stage[FRONT-1];
    next_count := 0;
    undefine next_s6;
    if batch.valid & batch.count > 0 then
      -- merged words of the batch, ascending in address
      undefine words;
      for i: 0..LANES-1 do
        if i < batch.count then
          -- a one-word batch enables byte 0 only, since the first and last words of the
          -- two-word batches already give every pair of masks at a fold
          if batch.count = 1 then
            words[i].addr := pick;
            words[i].be := 1;
          else
            words[i].addr := i;
            if (i = 0 & pick / 2 = 0) | (i = 1 & pick % 2 = 0) then
              words[i].be := 1;
            else
              words[i].be := 3;
            end;
          end;
          words[i].older := 0;
          words[i].folded := false;
          words[i].watch := false;
          push_expect(words[i], i = batch.count - 1);
        end;
      end;
      if batch.watched then
        words[0].watch := true;
      end;

      if batch.gap then
        assert !held_valid "held word kept across an advancing cycle with no batch";
      end;
      if batch.consecutive & held_last then
        assert held_valid "held word of the previous batch released too early";
      end;

      if held_valid & held.addr = words[0].addr then
        -- a folded word is never held again
        next_s6[0] := fold(held, words[0]);
        next_count := 1;
        if batch.count > 1 then
          held := words[batch.count - 1];
          held_last := true;
        else
          held_valid := false;
          undefine held;
          held_last := false;
        end;
      else
        if held_valid then
          next_s6[0] := held;
          next_count := 1;
        end;
        for i: 0..LANES-2 do
          if i < batch.count - 1 then
            next_s6[next_count] := words[i];
            next_count := next_count + 1;
          end;
        end;
        held_valid := true;
        held := words[batch.count - 1];
        held_last := true;
      end;
    else
      -- no worded batch, so the held word leaves
      if held_valid then
        next_s6[0] := held;
        next_count := 1;
        held_valid := false;
        undefine held;
      end;
      held_last := false;
      if batch.valid & batch.watched then
        watching := false;
        undefine watch_age;
      end;
    end;
    s6 := next_s6;
    s6_count := next_count;
  end;

  -- ingress batch
  undefine incoming;
  if in_valid then
    incoming.valid := true;
    incoming.bound := bound;
    incoming.consecutive := accepted_last & !BACKPRESSURE;
    incoming.gap := gap_open & !BACKPRESSURE;
    incoming.watched := watch;
    if watch then
      watching := true;
      watch_age := 0;
    end;
    if excess + bound > BEAT + 1 then
      steady := false;
    elsif excess + bound > BEAT then
      excess := excess + bound - BEAT;
    else
      excess := 0;
    end;
  end;

  -- stages and the skid register, all on one enable
  if adv then
    stage[FRONT-1] := stage[FRONT-2];
    if stage[FRONT-1].valid then
      stage[FRONT-1].count := keep;
    end;
    for i := FRONT - 2 to 1 by -1 do
      stage[i] := stage[i - 1];
    end;
    if skid.valid then
      assert !in_valid "batch accepted while the skid register is full";
      stage[0] := skid;
      empty_batch(skid);
    elsif in_valid then
      stage[0] := incoming;
    else
      empty_batch(stage[0]);
      gap_open := true;
    end;
  elsif in_valid then
    assert !skid.valid "skid register overflows";
    skid := incoming;
  end;
  if in_valid then
    gap_open := false;
  end;
  accepted_last := in_valid;

  -- latency watch, only while egress stays ready
  if watching then
    if !out_ready then
      clear_watch();
    else
      assert watch_age + 1 < LATENCY_LIMIT "latency limit exceeded";
      watch_age := watch_age + 1;
    end;
  end;

  if !out_ready then
    steady := false;
  end;

  -- bounded progress, in place of liveness, which takes too long at this size
  if ingress = 0 & out_ready & !tile_empty() then
    assert quiet + 1 < DRAIN_CYCLES "tile does not drain";
    quiet := quiet + 1;
  else
    quiet := 0;
  end;
  if out_ready & !next_ready then
    assert blocked + 1 < BLOCKED_CYCLES "in_ready stays low with egress ready";
    blocked := blocked + 1;
  else
    blocked := 0;
  end;

  assert next_backlog <= BACKLOG_MAX "backlog counter overflows";
  backlog := next_backlog;
  in_ready := next_ready;
end;
end;

invariant "one batch a cycle at one beat a batch with egress ready"
  steady -> in_ready;

invariant "every expected word written when the tile is empty"
  tile_empty() -> expect_count = 0;

cover "fold keeps a byte of the held word" s6_count = 1 & s6[0].older != 0;
cover "stall" !advance();
cover "staging full" !BACKPRESSURE | occupancy = CAPACITY;
cover "skid used" skid.valid;
cover "latency watched at the limit" !BACKPRESSURE | (watching & watch_age = LATENCY_LIMIT - 1);
