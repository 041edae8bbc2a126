const
  ROWS    : 2;                 -- destination rows
  EDGES   : 4;                 -- updates per batch
  SOURCES : 2;                 -- end markers per batch
  TOTAL_BYPASS_D1  : true;     -- a total write in the D1 cycle replaces the total read
  ROW_BYPASS_LAST  : true;     -- D7 also takes the write of the previous cycle
  FORWARD_D8       : true;     -- D8 takes the unnormalized sum of an update in D10
  CARRY_SCORE      : true;     -- each update carries its score to the write stage
  HOLD_SCORE_READ  : true;     -- a score write waits while D1 reads its row
  HOLD_SCORE_SWEEP : true;     -- a score write waits while the sweep reads its row
  CLEARED : 4;                 -- score slot tag after the reset clear
  WRITE : 11;                  -- stage of the macro write
  LAST  : 12;                  -- the write of the previous cycle

type
  row_t     : 0..ROWS-1;
  count_t   : 0..EDGES;
  ordinal_t : 1..EDGES;
  batch_t   : 0..3;            -- batch number modulo 4
  tag_t     : 0..CLEARED;      -- batch whose score a slot holds
  slot_t    : 0..1;
  stage_t   : 1..LAST;
  phase_t   : enum { RUN, SWEEP, IDLE };

  -- One update in D1 to D10, the write stage or the last write.
  -- total, sum and score stay undefined while the data they stand for is undefined.
  update_t : record
    valid   : boolean;
    row     : row_t;
    batch   : batch_t;
    ordinal : ordinal_t;       -- its place among the updates to its row in the batch
    score   : tag_t;           -- batch whose score the slot held when it was read
    total   : count_t;         -- updates already in the carried total
    sum     : count_t;         -- updates already in the carried row of sums
  end;

  sweep_t : record
    valid : boolean;
    row   : row_t;
    total : count_t;
    sum   : count_t;
  end;

var
  stage       : array [stage_t] of update_t;
  sum_mem     : array [row_t] of count_t;               -- partial-sum macros
  total_mem   : array [row_t] of count_t;               -- total field of the total macro
  score_mem   : array [row_t] of array [slot_t] of tag_t;    -- score slots
  phase       : phase_t;
  batch       : batch_t;
  edges_in    : count_t;
  markers_in  : 0..SOURCES;
  applied     : array [row_t] of count_t;               -- updates taken for each row
  score_left  : 0..ROWS;                                -- score writes left in the buffer
  score_batch : batch_t;
  scores_in   : boolean;                                -- next batch's score beat received
  sweep_row   : 0..ROWS;                                -- next row for the sweep to read
  sweep       : sweep_t;                                -- sweep read data, written back this cycle
  boundary    : boolean;                                -- batch_go in the last cycle


function slot_of(b : batch_t) : slot_t;
begin
  return b % 2;
end;

function pipeline_empty() : boolean;
begin
  for j : 1..WRITE do
    if stage[j].valid then return false; end;
  end;
  return true;
end;

function hit(j : stage_t; r : row_t) : boolean;
begin
  return stage[j].valid & stage[j].row = r;
end;

procedure clear_update(var u : update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_sweep(var s : sweep_t);
begin
  undefine s;
  s.valid := false;
end;


-- RESET
-- The tile has cleared its macros and waits for the scores of batch 0.

startstate
begin
  for j : stage_t do clear_update(stage[j]); end;
  for r : row_t do
    sum_mem[r] := 0;
    total_mem[r] := 0;
    score_mem[r][0] := CLEARED;
    score_mem[r][1] := CLEARED;
    applied[r] := 0;
  end;
  phase := IDLE;
  batch := 3;
  edges_in := 0;
  markers_in := SOURCES;
  score_left := 0;
  undefine score_batch;
  scores_in := false;
  sweep_row := ROWS;
  clear_sweep(sweep);
  boundary := false;
end;


-- ONE CORE CYCLE
-- entry: what leaves the input buffer into D1 (0 nothing, 1 to ROWS an edge to
-- row entry-1, ROWS+1 an end marker). beat: a score beat of the next batch
-- arrives. credit: the sweep may read a row. go: batch_go.

ruleset entry : 0..ROWS+1; beat : boolean; credit : boolean; go : boolean do
rule "cycle"
  (entry >= 1 & entry <= ROWS -> phase = RUN & edges_in < EDGES & markers_in < SOURCES)
  & (entry = ROWS+1 -> phase = RUN & markers_in < SOURCES)
  & (beat -> !scores_in & score_left = 0)
  & (credit -> phase = SWEEP & sweep_row < ROWS)
  & (go -> phase = IDLE & scores_in & score_left = 0)
==>
var next       : array [stage_t] of update_t;
var write      : update_t;
var previous   : update_t;
var first      : update_t;
var total_busy : boolean;
var score_go   : boolean;
var score_row  : row_t;
var sweep_go   : boolean;
var r          : row_t;
var base_sum   : count_t;
var base_total : count_t;
begin
  write := stage[WRITE];
  previous := stage[LAST];
  first := stage[1];
  for j : stage_t do clear_update(next[j]); end;

  -- TOTAL MACRO WRITE PORT
  -- A total write comes from the write stage or from the sweep write-back.
  -- A score write takes the port only in a cycle without either.
  total_busy := write.valid | sweep.valid;
  sweep_go := credit;
  score_go := false;
  if score_left > 0 & !total_busy then
    score_row := ROWS - score_left;
    score_go := true;
    if HOLD_SCORE_READ & first.valid & first.row = score_row then
      score_go := false;
    end;
    if HOLD_SCORE_SWEEP & sweep_go & sweep_row = score_row then
      score_go := false;
    end;
  end;

  -- D1: TOTAL AND SCORE READ
  if first.valid then
    next[2] := first;
    r := first.row;
    if hit(WRITE, r) then
      -- Read during the total write. The total comes from the write.
      if TOTAL_BYPASS_D1 then
        next[2].total := write.total;
      else
        undefine next[2].total;
      end;
      if CARRY_SCORE then
        next[2].score := write.score;
      else
        undefine next[2].score;
      end;
    elsif score_go & score_row = r then
      undefine next[2].total;
      undefine next[2].score;
    else
      next[2].total := total_mem[r];
      next[2].score := score_mem[r][slot_of(first.batch)];
    end;
  end;

  -- D2 TO D8: CARRIED TOTAL REPLACED BY RETIRING WRITES
  for j : 2..8 do
    if stage[j].valid then
      next[j+1] := stage[j];
      if hit(WRITE, stage[j].row) then
        next[j+1].total := write.total;
      end;
    end;
  end;

  -- D3: LOGIT USES THE SCORE
  if stage[3].valid then
    assert !isundefined(stage[3].score) "logit uses an undefined score";
    assert stage[3].score = stage[3].batch "logit uses the score of another batch";
    if !CARRY_SCORE then
      undefine next[4].score;
    end;
  end;

  -- D6: ROW READ, RETURNED IN D7
  if stage[6].valid then
    r := stage[6].row;
    if hit(WRITE, r) then
      undefine next[7].sum;
    else
      next[7].sum := sum_mem[r];
    end;
  end;

  -- D7 AND D8: ROW REPLACED BY WRITES IN FLIGHT AND THE D10 FORWARD
  if stage[7].valid then
    r := stage[7].row;
    if hit(WRITE, r) then
      next[8].sum := write.sum;
    elsif ROW_BYPASS_LAST & hit(LAST, r) then
      next[8].sum := previous.sum;
    end;
  end;
  if stage[8].valid then
    r := stage[8].row;
    if FORWARD_D8 & hit(10, r) then
      next[9].sum := stage[10].sum;
      next[9].total := stage[10].total;
    elsif hit(WRITE, r) then
      next[9].sum := write.sum;
    end;
  end;

  -- D9: ACCUMULATE WITH FORWARD FROM D10
  -- The rounded value in the write stage is never forwarded.
  if stage[9].valid then
    next[10] := stage[9];
    r := stage[9].row;
    if hit(10, r) then
      base_sum := stage[10].sum;
      base_total := stage[10].total;
    else
      assert !isundefined(stage[9].sum) "accumulate uses an undefined row";
      assert !isundefined(stage[9].total) "accumulate uses an undefined total";
      base_sum := stage[9].sum;
      base_total := stage[9].total;
    end;
    assert base_sum + 1 = stage[9].ordinal "partial-sum update lost or applied twice";
    assert base_total + 1 = stage[9].ordinal "total update lost or applied twice";
    next[10].sum := base_sum + 1;
    next[10].total := base_total + 1;
  end;

  -- D10 AND THE WRITE
  if stage[10].valid then
    next[WRITE] := stage[10];
  end;
  if write.valid then
    next[LAST] := write;
    sum_mem[write.row] := write.sum;
    total_mem[write.row] := write.total;
  end;

  -- SCORE WRITE
  if score_go then
    assert slot_of(score_batch) != slot_of(batch) | phase = IDLE "score slot of the running batch overwritten";
    score_mem[score_row][slot_of(score_batch)] := score_batch;
    score_left := score_left - 1;
    if score_left = 0 then
      undefine score_batch;
    end;
  end;
  if beat then
    score_left := ROWS;
    score_batch := (batch + 1) % 4;
    scores_in := true;
  end;

  -- SWEEP
  -- Read data returns a cycle after the read, and the row is written back as
  -- zero in that cycle with the score slots kept.
  if sweep.valid then
    assert !isundefined(sweep.sum) & !isundefined(sweep.total) "sweep reads undefined data";
    assert sweep.sum = applied[sweep.row] & sweep.total = applied[sweep.row] "sweep misses an update";
    sum_mem[sweep.row] := 0;
    total_mem[sweep.row] := 0;
    if sweep.row = ROWS-1 then
      phase := IDLE;
    end;
  end;
  clear_sweep(sweep);
  if sweep_go then
    sweep.valid := true;
    sweep.row := sweep_row;
    if write.valid & write.row = sweep_row then
      undefine sweep.sum;
      undefine sweep.total;
    elsif score_go & score_row = sweep_row then
      sweep.sum := sum_mem[sweep_row];
      undefine sweep.total;
    else
      sweep.sum := sum_mem[sweep_row];
      sweep.total := total_mem[sweep_row];
    end;
    sweep_row := sweep_row + 1;
  end;

  -- INPUT BUFFER HEAD
  if entry >= 1 & entry <= ROWS then
    r := entry - 1;
    next[1].valid := true;
    next[1].row := r;
    next[1].batch := batch;
    next[1].ordinal := applied[r] + 1;
    applied[r] := applied[r] + 1;
    edges_in := edges_in + 1;
  elsif entry = ROWS+1 then
    markers_in := markers_in + 1;
  end;

  -- READY TO SWEEP
  -- Every end marker taken and nothing left in D1 to D10 or the write stage.
  if phase = RUN & markers_in = SOURCES & pipeline_empty() & !first.valid then
    phase := SWEEP;
    sweep_row := 0;
  end;

  -- BATCH BOUNDARY
  boundary := go;
  if go then
    phase := RUN;
    batch := (batch + 1) % 4;
    edges_in := 0;
    markers_in := 0;
    for i : row_t do applied[i] := 0; end;
    scores_in := false;
  end;

  stage := next;
end;
end;


-- PROPERTIES

invariant "rows hold the updates written back"
  phase = RUN & forall j : 1..WRITE do !stage[j].valid end ->
    forall i : row_t do sum_mem[i] = applied[i] & total_mem[i] = applied[i] end;

liveness "batch boundary reachable" boundary;

cover "total read while the same row is written" stage[1].valid & stage[WRITE].valid
  & stage[1].row = stage[WRITE].row;
cover "row read while the same row is written" stage[6].valid & stage[WRITE].valid
  & stage[6].row = stage[WRITE].row;
cover "three updates to one row back to back" stage[9].valid & stage[10].valid & stage[WRITE].valid
  & stage[9].row = stage[10].row & stage[10].row = stage[WRITE].row;
cover "score write during a batch" phase = RUN & score_left > 0 & scores_in & edges_in > 0;
cover "sweep while a score write is pending" phase = SWEEP & score_left > 0;
