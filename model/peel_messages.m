-- Peel protocol of the decoder as messages between the rows and the commit stage.
--
-- Every step is a rule that may fire in any order, so each message waits an
-- arbitrary time. A bucket holds the set of keys not yet subtracted from it,
-- and it reads as pure when exactly one key is left. The hash is chosen
-- freely at the start state, so every way three keys can share two buckets
-- per row is covered. The commit serves the waiting rows in any order, which
-- includes round robin, and a wait for a report slot is only one more delay
-- before a commit, so the report FIFO is left out. Counts, the
-- multiple-of-1024 limit, the budget stop and the cycle timing are left to
-- the pipeline model and the reference model.

const
  ROWS: 3;
  KEYS: 3;
  BUCKETS: 2;
  -- BUCKETS to the power ROWS * KEYS
  HASH_CODES: 512;
  QUEUE_DEPTH: 2;
  CANDIDATE_DEPTH: 2;

type
  row_t: scalarset(ROWS);
  key_t: scalarset(KEYS);
  bucket_t: 0..BUCKETS-1;
  pointer_t: 0..BUCKETS;
  queue_count_t: 0..QUEUE_DEPTH;
  candidate_count_t: 0..CANDIDATE_DEPTH;
  commit_count_t: 0..2;

  candidate_t: record
    key: key_t;
    bucket: bucket_t;
    written: boolean;
  end;

  row_state_t: record
    pointer: pointer_t;
    recheck: array [bucket_t] of boolean;
    candidates: array [0..CANDIDATE_DEPTH-1] of candidate_t;
    candidate_count: candidate_count_t;
    queue: array [0..QUEUE_DEPTH-1] of key_t;
    queue_count: queue_count_t;
    subtract_busy: boolean;
    subtract_key: key_t;
  end;

var
  hash: array [row_t] of array [key_t] of bucket_t;
  present: array [row_t] of array [key_t] of boolean;
  rows: array [row_t] of row_state_t;
  broadcast_valid: boolean;
  broadcast_key: key_t;
  committed: array [key_t] of commit_count_t;
  finished: boolean;

-- Bucket contents

function keys_left(r: row_t; b: bucket_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if present[r][k] & hash[r][k] = b then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function only_key(r: row_t; b: bucket_t): key_t;
var found: key_t;
begin
  for k: key_t do
    if present[r][k] & hash[r][k] = b then
      found := k;
    endif;
  endfor;
  return found;
end;

-- Hazard sources of one row

function key_in_row(r: row_t; k: key_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < rows[r].queue_count & rows[r].queue[i] = k then
      return true;
    endif;
  endfor;
  return rows[r].subtract_busy & rows[r].subtract_key = k;
end;

function key_in_broadcast(k: key_t): boolean;
begin
  return broadcast_valid & broadcast_key = k;
end;

function queues_have_room(): boolean;
begin
  for r: row_t do
    if rows[r].queue_count = QUEUE_DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

function lowest_recheck(r: row_t): pointer_t;
begin
  for b: bucket_t do
    if rows[r].recheck[b] then
      return b;
    endif;
  endfor;
  return BUCKETS;
end;

procedure pop_candidate(r: row_t);
begin
  for i: 0..CANDIDATE_DEPTH-1 do
    if i + 1 < rows[r].candidate_count then
      rows[r].candidates[i] := rows[r].candidates[i+1];
    endif;
  endfor;
  undefine rows[r].candidates[rows[r].candidate_count - 1];
  rows[r].candidate_count := rows[r].candidate_count - 1;
end;

function decode_idle(): boolean;
begin
  if broadcast_valid then
    return false;
  endif;
  for r: row_t do
    if rows[r].pointer < BUCKETS | lowest_recheck(r) < BUCKETS
       | rows[r].candidate_count > 0 | rows[r].queue_count > 0
       | rows[r].subtract_busy then
      return false;
    endif;
  endfor;
  return true;
end;

-- Start: any hash, every key changed

ruleset code: 0..HASH_CODES-1 do
    startstate "decode start"
    var rest: 0..HASH_CODES-1;
    begin
      rest := code;
      for r: row_t do
        for k: key_t do
          hash[r][k] := rest % BUCKETS;
          rest := rest / BUCKETS;
          present[r][k] := true;
        endfor;
      endfor;
      for k: key_t do
        committed[k] := 0;
      endfor;
      for r: row_t do
        rows[r].pointer := 0;
        for b: bucket_t do
          rows[r].recheck[b] := false;
        endfor;
        undefine rows[r].candidates;
        rows[r].candidate_count := 0;
        undefine rows[r].queue;
        rows[r].queue_count := 0;
        rows[r].subtract_busy := false;
        undefine rows[r].subtract_key;
      endfor;
      broadcast_valid := false;
      undefine broadcast_key;
      finished := false;
    end;
end;

ruleset r: row_t do

  -- Candidate read, recheck bits first; the port belongs to the peel queue
  -- while it holds an entry
  rule "candidate read"
    !rows[r].subtract_busy & rows[r].queue_count = 0
    & rows[r].candidate_count < CANDIDATE_DEPTH
    & (lowest_recheck(r) < BUCKETS | rows[r].pointer < BUCKETS)
  ==>
  var b: bucket_t;
  begin
    if lowest_recheck(r) < BUCKETS then
      b := lowest_recheck(r);
      rows[r].recheck[b] := false;
    else
      b := rows[r].pointer;
      rows[r].pointer := rows[r].pointer + 1;
    endif;
    if keys_left(r, b) = 1 then
      rows[r].candidates[rows[r].candidate_count].key := only_key(r, b);
      rows[r].candidates[rows[r].candidate_count].bucket := b;
      rows[r].candidates[rows[r].candidate_count].written := false;
      rows[r].candidate_count := rows[r].candidate_count + 1;
    endif;
  end;

  -- Commit or drop the oldest candidate of this row
  rule "candidate dropped"
    rows[r].candidate_count > 0
    & (rows[r].candidates[0].written
       | key_in_row(r, rows[r].candidates[0].key)
       | key_in_broadcast(rows[r].candidates[0].key))
  ==>
  begin
    pop_candidate(r);
  end;

  rule "candidate committed"
    rows[r].candidate_count > 0
    & !rows[r].candidates[0].written
    & !key_in_row(r, rows[r].candidates[0].key)
    & !key_in_broadcast(rows[r].candidates[0].key)
    & !broadcast_valid
    & queues_have_room()
  ==>
  var k: key_t;
  begin
    k := rows[r].candidates[0].key;
    assert committed[k] = 0 "key committed twice";
    committed[k] := committed[k] + 1;
    broadcast_valid := true;
    broadcast_key := k;
    pop_candidate(r);
  end;

  -- Peel queue into the subtraction (read, then write)
  rule "subtraction read"
    !rows[r].subtract_busy & rows[r].queue_count > 0
  ==>
  begin
    rows[r].subtract_busy := true;
    rows[r].subtract_key := rows[r].queue[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < rows[r].queue_count then
        rows[r].queue[i] := rows[r].queue[i+1];
      endif;
    endfor;
    undefine rows[r].queue[rows[r].queue_count - 1];
    rows[r].queue_count := rows[r].queue_count - 1;
  end;

  rule "subtraction write"
    rows[r].subtract_busy
  ==>
  var k: key_t;
  var b: bucket_t;
  begin
    k := rows[r].subtract_key;
    b := hash[r][k];
    if !present[r][k] then
      error "subtraction of a key that the row no longer holds";
    endif;
    present[r][k] := false;
    rows[r].recheck[b] := true;
    for i: 0..CANDIDATE_DEPTH-1 do
      if i < rows[r].candidate_count & rows[r].candidates[i].bucket = b then
        rows[r].candidates[i].written := true;
      endif;
    endfor;
    rows[r].subtract_busy := false;
    undefine rows[r].subtract_key;
  end;

end;

-- Broadcast register into all three queues at once

rule "broadcast push"
  broadcast_valid
==>
begin
  for r: row_t do
    if rows[r].queue_count = QUEUE_DEPTH then
      error "peel queue overflow";
    endif;
    rows[r].queue[rows[r].queue_count] := broadcast_key;
    rows[r].queue_count := rows[r].queue_count + 1;
  endfor;
  broadcast_valid := false;
  undefine broadcast_key;
end;

-- End of the decode and the checks made there

rule "decode end"
  !finished & decode_idle()
==>
begin
  for r: row_t do
    for b: bucket_t do
      if keys_left(r, b) = 1 then
        error "decode ended with a pure bucket left";
      endif;
    endfor;
  endfor;
  for k: key_t do
    if committed[k] = 1 then
      for r: row_t do
        assert !present[r][k] "committed key not subtracted from every row";
      endfor;
    else
      for r: row_t do
        assert present[r][k] "key subtracted without a commit";
      endfor;
    endif;
  endfor;
  finished := true;
end;

rule "decode finished"
  finished
==>
begin
end;

invariant "no key committed twice"
  forall k: key_t do committed[k] <= 1 endforall;

invariant "finished only when idle"
  finished -> decode_idle();
