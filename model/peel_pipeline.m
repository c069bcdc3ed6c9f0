-- Decode pipeline, one rule firing per clock cycle.
--
-- Each row has its scan pointer, recheck mask, in-flight count, the SRAM
-- read register, purity stages 1 and 2, a peel queue, the subtraction
-- register (write cycle), the mask update register and its registered idle
-- flag. The commit stage has the broadcast register and a report FIFO. The
-- inputs are the report receiver's ready and the budget stop, both free in
-- every cycle, so a stop in every possible cycle is covered. A bucket holds
-- the set of keys not yet subtracted from it and reads as pure when exactly
-- one key is left. Counts and the multiple-of-1024 limit are left to the
-- reference model. The hash and which keys need a report are chosen freely at
-- the start state.

const
  ROWS: 3;
  KEYS: 3;
  BUCKETS: 3;
  -- BUCKETS to the power ROWS * KEYS
  HASH_CODES: 19683;
  QUEUE_DEPTH: 2;
  REPORT_DEPTH: 2;
  -- The longest decode at this size takes 23 cycles when every report is
  -- taken at once, so a change to the pipeline that slows it fails here.
  CYCLE_LIMIT: 24;

type
  row_t: 0..ROWS-1;
  key_t: scalarset(KEYS);
  bucket_t: 0..BUCKETS-1;
  pointer_t: 0..BUCKETS;
  queue_count_t: 0..QUEUE_DEPTH;
  inflight_t: 0..8;
  phase_t: enum { DECODING, STOPPING, CLEARED, ENDED };

  candidate_t: record
    valid: boolean;
    pure: boolean;
    key: key_t;
    bucket: bucket_t;
    written: boolean;
  end;

  peel_t: record
    valid: boolean;
    key: key_t;
  end;

  mask_update_t: record
    valid: boolean;
    bucket: bucket_t;
  end;

  row_state_t: record
    present: array [key_t] of boolean;
    pointer: pointer_t;
    recheck: array [bucket_t] of boolean;
    inflight: inflight_t;
    read: candidate_t;
    stage1: candidate_t;
    stage2: candidate_t;
    queue: array [0..QUEUE_DEPTH-1] of key_t;
    queue_count: queue_count_t;
    subtract: peel_t;
    mask_update: mask_update_t;
    idle: boolean;
  end;

  state_t: record
    rows: array [row_t] of row_state_t;
    broadcast: peel_t;
    broadcast_idle: boolean;
    turn: row_t;
    reports: 0..REPORT_DEPTH;
    committed: array [key_t] of 0..2;
    phase: phase_t;
    cycles: 0..CYCLE_LIMIT;
    stalled: boolean;
  end;

var
  hash: array [row_t] of array [key_t] of bucket_t;
  reported: array [key_t] of boolean;
  s: state_t;

-- Table helpers

function keys_left(row: row_state_t; r: row_t; b: bucket_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if row.present[k] & hash[r][k] = b then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function only_key(row: row_state_t; r: row_t; b: bucket_t): key_t;
var found: key_t;
begin
  for k: key_t do
    if row.present[k] & hash[r][k] = b then
      found := k;
    endif;
  endfor;
  return found;
end;

function lowest_recheck(row: row_state_t): pointer_t;
begin
  for b: bucket_t do
    if row.recheck[b] then
      return b;
    endif;
  endfor;
  return BUCKETS;
end;

function queued(row: row_state_t; k: key_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < row.queue_count & row.queue[i] = k then
      return true;
    endif;
  endfor;
  return false;
end;

function occupancy(row: row_state_t): inflight_t;
var n: inflight_t;
begin
  n := 0;
  if row.read.valid then n := n + 1; endif;
  if row.stage1.valid then n := n + 1; endif;
  if row.stage2.valid then n := n + 1; endif;
  if row.subtract.valid then n := n + 1; endif;
  if row.mask_update.valid then n := n + 1; endif;
  return n;
end;

function row_idle(row: row_state_t): boolean;
begin
  return row.pointer = BUCKETS & lowest_recheck(row) = BUCKETS & row.inflight = 0
         & row.queue_count = 0 & !row.subtract.valid;
end;

function work_left(t: state_t): boolean;
begin
  if t.broadcast.valid then
    return true;
  endif;
  for r: row_t do
    if occupancy(t.rows[r]) > 0 | t.rows[r].queue_count > 0
       | lowest_recheck(t.rows[r]) < BUCKETS | t.rows[r].pointer < BUCKETS then
      return true;
    endif;
  endfor;
  return false;
end;

procedure empty_candidate(var c: candidate_t);
begin
  undefine c;
  c.valid := false;
end;

procedure empty_peel(var p: peel_t);
begin
  undefine p;
  p.valid := false;
end;

procedure empty_mask_update(var m: mask_update_t);
begin
  undefine m;
  m.valid := false;
end;

procedure mark_written(var c: candidate_t; b: bucket_t);
begin
  if c.valid & c.bucket = b then
    c.written := true;
  endif;
end;

-- Start of a decode: any hash, every key changed

ruleset code: 0..HASH_CODES-1 do
ruleset report_code: 0..7 do
  startstate "decode start"
  var rest: 0..HASH_CODES-1;
  var flags: 0..7;
  begin
    rest := code;
    for r: row_t do
      for k: key_t do
        hash[r][k] := rest % BUCKETS;
        rest := rest / BUCKETS;
      endfor;
    endfor;
    flags := report_code;
    for k: key_t do
      reported[k] := flags % 2 = 1;
      flags := flags / 2;
    endfor;
    for r: row_t do
      for k: key_t do
        s.rows[r].present[k] := true;
      endfor;
      s.rows[r].pointer := 0;
      for b: bucket_t do
        s.rows[r].recheck[b] := false;
      endfor;
      s.rows[r].inflight := 0;
      empty_candidate(s.rows[r].read);
      empty_candidate(s.rows[r].stage1);
      empty_candidate(s.rows[r].stage2);
      undefine s.rows[r].queue;
      s.rows[r].queue_count := 0;
      empty_peel(s.rows[r].subtract);
      empty_mask_update(s.rows[r].mask_update);
      s.rows[r].idle := false;
    endfor;
    empty_peel(s.broadcast);
    s.broadcast_idle := false;
    s.turn := 0;
    s.reports := 0;
    for k: key_t do
      s.committed[k] := 0;
    endfor;
    s.phase := DECODING;
    s.cycles := 0;
    s.stalled := false;
  end;
end;
end;

-- One clock cycle

ruleset ready: boolean do
ruleset stop: boolean do
  rule "cycle"
    (s.phase = DECODING) | (s.phase = STOPPING & !stop)
  ==>
  var n: state_t;
  var halt: boolean;
  var winner: 0..ROWS;
  var room: boolean;
  var stays: array [row_t] of boolean;
  var k: key_t;
  var b: bucket_t;
  var pop: boolean;
  begin
    n := s;
    halt := stop & s.phase = DECODING;

    -- End rule on flags registered in the previous cycle
    if s.phase = DECODING & !halt
       & forall r: row_t do s.rows[r].idle endforall & s.broadcast_idle then
      if work_left(s) then
        error "decode ended with work left";
      endif;
      for r: row_t do
        for c: bucket_t do
          if keys_left(s.rows[r], r, c) = 1 then
            error "decode ended with a pure bucket left";
          endif;
        endfor;
        for j: key_t do
          if s.committed[j] = 1 then
            assert !s.rows[r].present[j] "committed key left in a row";
          else
            assert s.rows[r].present[j] "key subtracted without a commit";
          endif;
        endfor;
      endfor;
      n.phase := ENDED;
    else

    -- Stage 2 drops a candidate whose key is being broadcast or whose bucket was written
    for r: row_t do
      stays[r] := s.rows[r].stage2.valid & !halt
                  & !s.rows[r].stage2.written
                  & !(s.broadcast.valid & s.broadcast.key = s.rows[r].stage2.key);
    endfor;

    -- Commit, round robin over the candidates that can go now
    room := true;
    for r: row_t do
      if s.broadcast.valid & s.rows[r].queue_count + 2 > QUEUE_DEPTH then
        room := false;
      endif;
      if s.rows[r].queue_count + 1 > QUEUE_DEPTH then
        room := false;
      endif;
    endfor;

    winner := ROWS;
    for i: 0..ROWS-1 do
      if winner = ROWS & room & stays[(s.turn + i) % ROWS]
         & (!reported[s.rows[(s.turn + i) % ROWS].stage2.key] | s.reports < REPORT_DEPTH) then
        winner := (s.turn + i) % ROWS;
      endif;
    endfor;

    empty_peel(n.broadcast);
    if winner < ROWS then
      k := s.rows[winner].stage2.key;
      n.broadcast.valid := true;
      n.broadcast.key := k;
      n.committed[k] := s.committed[k] + 1;
      if reported[k] then
        n.reports := s.reports + 1;
      endif;
      n.turn := (winner + 1) % ROWS;
      stays[winner] := false;
    endif;

    for r: row_t do
      if stays[r] & reported[s.rows[r].stage2.key] & s.reports = REPORT_DEPTH then
        n.stalled := true;
      endif;
    endfor;

    for r: row_t do
      -- Stage 1 enters stage 2 when stage 2 is free, after the entry checks
      if s.rows[r].stage2.valid & !stays[r] then
        n.rows[r].inflight := n.rows[r].inflight - 1;
      endif;
      if stays[r] then
        n.rows[r].stage2 := s.rows[r].stage2;
      else
        empty_candidate(n.rows[r].stage2);
      endif;

      if s.rows[r].stage1.valid then
        if halt | !s.rows[r].stage1.pure then
          n.rows[r].inflight := n.rows[r].inflight - 1;
        elsif s.rows[r].stage1.written | queued(s.rows[r], s.rows[r].stage1.key)
              | (s.rows[r].subtract.valid & s.rows[r].subtract.key = s.rows[r].stage1.key)
              | (s.broadcast.valid & s.broadcast.key = s.rows[r].stage1.key) then
          n.rows[r].inflight := n.rows[r].inflight - 1;
        elsif stays[r] then
          n.rows[r].recheck[s.rows[r].stage1.bucket] := true;
          n.rows[r].inflight := n.rows[r].inflight - 1;
        else
          n.rows[r].stage2 := s.rows[r].stage1;
        endif;
      endif;

      if halt then
        empty_candidate(n.rows[r].stage1);
        if s.rows[r].read.valid then
          n.rows[r].inflight := n.rows[r].inflight - 1;
        endif;
      else
        n.rows[r].stage1 := s.rows[r].read;
      endif;
      empty_candidate(n.rows[r].read);

      -- Mask update after a peel write
      if s.rows[r].mask_update.valid then
        n.rows[r].recheck[s.rows[r].mask_update.bucket] := true;
        n.rows[r].inflight := n.rows[r].inflight - 1;
        empty_mask_update(n.rows[r].mask_update);
      endif;

      -- Bank port: peel write, peel read, else candidate read
      pop := false;
      if s.rows[r].subtract.valid then
        k := s.rows[r].subtract.key;
        b := hash[r][k];
        if !s.rows[r].present[k] then
          error "peel of a key that the row no longer holds";
        endif;
        n.rows[r].present[k] := false;
        n.rows[r].mask_update.valid := true;
        n.rows[r].mask_update.bucket := b;
        mark_written(n.rows[r].stage2, b);
        mark_written(n.rows[r].stage1, b);
        empty_peel(n.rows[r].subtract);
      elsif s.rows[r].queue_count > 0 & !halt then
        pop := true;
        n.rows[r].subtract.valid := true;
        n.rows[r].subtract.key := s.rows[r].queue[0];
        n.rows[r].inflight := n.rows[r].inflight + 1;
      elsif !halt & s.phase = DECODING & !s.rows[r].stage2.valid
            & (lowest_recheck(s.rows[r]) < BUCKETS | s.rows[r].pointer < BUCKETS) then
        if lowest_recheck(s.rows[r]) < BUCKETS then
          b := lowest_recheck(s.rows[r]);
          n.rows[r].recheck[b] := false;
        else
          b := s.rows[r].pointer;
          n.rows[r].pointer := s.rows[r].pointer + 1;
        endif;
        n.rows[r].read.valid := true;
        n.rows[r].read.bucket := b;
        n.rows[r].read.written := false;
        n.rows[r].read.pure := keys_left(s.rows[r], r, b) = 1;
        if n.rows[r].read.pure then
          n.rows[r].read.key := only_key(s.rows[r], r, b);
        endif;
        n.rows[r].inflight := n.rows[r].inflight + 1;
      endif;

      -- Peel queue: pop the head, push the broadcast
      if halt then
        undefine n.rows[r].queue;
        n.rows[r].queue_count := 0;
      else
        if pop then
          for i: 0..QUEUE_DEPTH-1 do
            if i + 1 < s.rows[r].queue_count then
              n.rows[r].queue[i] := s.rows[r].queue[i+1];
            endif;
          endfor;
          undefine n.rows[r].queue[s.rows[r].queue_count - 1];
          n.rows[r].queue_count := s.rows[r].queue_count - 1;
        endif;
        if s.broadcast.valid then
          if n.rows[r].queue_count = QUEUE_DEPTH then
            error "peel queue overflow";
          endif;
          n.rows[r].queue[n.rows[r].queue_count] := s.broadcast.key;
          n.rows[r].queue_count := n.rows[r].queue_count + 1;
        endif;
      endif;

      n.rows[r].idle := row_idle(s.rows[r]);
    endfor;

    n.broadcast_idle := !s.broadcast.valid;

    -- Report FIFO drains when the receiver is ready
    if ready & s.reports > 0 then
      n.reports := n.reports - 1;
    endif;

    -- Budget stop: let a started subtraction write, then clear the masks and counts
    if halt then
      empty_peel(n.broadcast);
      n.phase := STOPPING;
    endif;
    if n.phase = STOPPING then
      for r: row_t do
        n.rows[r].pointer := BUCKETS;
      endfor;
      if forall r: row_t do !n.rows[r].subtract.valid & !n.rows[r].mask_update.valid endforall then
        for r: row_t do
          for c: bucket_t do
            n.rows[r].recheck[c] := false;
          endfor;
          n.rows[r].inflight := 0;
        endfor;
        n.phase := CLEARED;
      endif;
    endif;

    if n.phase = DECODING & s.cycles < CYCLE_LIMIT then
      n.cycles := s.cycles + 1;
    endif;

    endif;

    s := n;
  end;
end;
end;

rule "decode over"
  s.phase = ENDED | s.phase = CLEARED
==>
begin
end;

-- Checks

invariant "no key committed twice"
  forall k: key_t do s.committed[k] <= 1 endforall;

invariant "in-flight count matches the stages"
  s.phase = DECODING -> forall r: row_t do s.rows[r].inflight = occupancy(s.rows[r]) endforall;

invariant "nothing left to commit after a budget stop"
  s.phase = CLEARED -> (!work_left(s) & forall r: row_t do s.rows[r].inflight = 0 endforall);

invariant "decode ends in time when reports drain"
  (s.phase = DECODING & !s.stalled) -> s.cycles < CYCLE_LIMIT;
