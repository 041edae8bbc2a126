const
  SOURCES : 2;                 -- source tiles, 3 at most
  DESTS   : 2;                 -- destination tiles
  EDGES   : 2;                 -- queued edges per source and batch
  DEPTH   : 1;                 -- input buffer entries, so also credits per output
  POPS    : 1 << DESTS;
  REPLAY_GAP        : true;    -- a refused pair to one tile waits a cycle before its replay
  REFUSE_FOLLOWER   : true;    -- the crossbar refuses a request that follows a lost one
  FOLLOWER_NOT_LOST : true;    -- a request refused by that rule does not count as lost
  LOST_FOR_CREDIT   : true;    -- a request refused for want of a credit counts as lost
  IDLE_CYCLES       : true;    -- a source may form nothing although it could
  EDGE_CHOICE       : false;   -- an edge may be formed ahead of the queue head (release 1.1)
  PASS_OTHER_TILE   : true;    -- an edge formed ahead of the head goes to another tile
  SPAN    : PASS_OTHER_TILE ? DESTS - 1 : DESTS;
  PICKS   : EDGE_CHOICE ? DESTS + DESTS * SPAN : DESTS;

type
  source_id  : 0..SOURCES-1;
  dest_id    : 0..DESTS-1;
  sequence_t : 0..EDGES-1;
  edges_t    : 0..EDGES;
  fill_t     : 0..DEPTH;
  parity_t   : 0..1;
  pick_t     : 0..PICKS;       -- 0 nothing, d+1 the head edge to d, then head and edge ahead
  kind_t     : enum { EDGE, MARKER };
  phase_t    : enum { ISSUE, MARKERS, HOLD };

  -- REQUEST HELD BY THE SOURCE SIDE
  request_t : record
    valid    : boolean;
    kind     : kind_t;
    dest     : dest_id;
    sequence : sequence_t;
    granted  : boolean;        -- grant bit, seen by the tile in the next cycle
  end;

  -- QUEUE HEAD PASSED BY A LATER EDGE
  held_t : record
    valid    : boolean;
    dest     : dest_id;
    sequence : sequence_t;
  end;

  -- CROSSBAR PAYLOAD
  payload_t : record
    valid    : boolean;
    kind     : kind_t;
    source   : source_id;
    sequence : sequence_t;
    parity   : parity_t;
  end;

  -- SOURCE SIDE OF ONE TILE
  source_t : record
    phase  : phase_t;
    parity : parity_t;
    left   : edges_t;                    -- edges still queued ahead of the end entry
    marker : dest_id;                    -- next end marker to form
    sent   : array [dest_id] of edges_t; -- edges formed so far, per destination
    held   : held_t;                     -- queue head left behind, still queued
    issue  : request_t;                  -- presented in this cycle
    last   : request_t;                  -- presented in the last cycle, result seen now
    replay : request_t;                  -- refused request waiting for its replay
  end;

  -- ONE CROSSBAR OUTPUT AND THE DESTINATION SIDE BEHIND IT
  output_t : record
    credit   : fill_t;
    pointer  : source_id;                -- round-robin priority
    lost     : array [source_id] of boolean;  -- lost arbitration here in the last cycle
    spine    : payload_t;                -- grant and payload registered in the spine
    drive    : payload_t;                -- crossbar output register
    port     : payload_t;                -- tile port register
    buffer   : array [0..DEPTH-1] of payload_t;
    fill     : fill_t;
    returned : boolean;                  -- xbar_in_credit pulse
    parity   : parity_t;
    received : array [source_id] of edges_t;
    marked   : array [source_id] of boolean;
    swept    : boolean;                  -- every end marker taken, tile idle
  end;

var
  tile     : array [source_id] of source_t;
  output   : array [dest_id] of output_t;
  boundary : boolean;                    -- batch_go in the last cycle


-- SOURCE SIDE CONDITIONS

function refused_last(s : source_id) : boolean;
begin
  return tile[s].last.valid & !tile[s].last.granted;
end;

function same_dest(s : source_id) : boolean;
begin
  return tile[s].last.valid & tile[s].issue.valid & tile[s].issue.dest = tile[s].last.dest;
end;

-- A new request is formed only while nothing refused is waiting.
function may_form(s : source_id) : boolean;
begin
  return !tile[s].replay.valid & !refused_last(s) & tile[s].phase != HOLD;
end;

function pick_of(s : 0..2; p0 : pick_t; p1 : pick_t; p2 : pick_t) : pick_t;
begin
  if s = 0 then return p0; end;
  if s = 1 then return p1; end;
  return p2;
end;

function ahead_of(pick : pick_t) : dest_id;
begin
  return (pick - DESTS - 1) / SPAN;
end;

function passing(pick : pick_t) : dest_id;
var rest : 0..DESTS-1;
begin
  rest := (pick - DESTS - 1) % SPAN;
  if PASS_OTHER_TILE & rest >= ahead_of(pick) then return rest + 1; end;
  return rest;
end;

-- A pick past DESTS names the tile of the queue head and that of a later edge
-- formed ahead of it, another tile unless PASS_OTHER_TILE is off. The head
-- keeps its place and its sequence number.
function pick_allowed(s : source_id; pick : pick_t) : boolean;
begin
  if pick = 0 then return IDLE_CYCLES | !may_form(s); end;
  if !may_form(s) then return false; end;
  if tile[s].phase != ISSUE | tile[s].left = 0 then return pick = 1; end;
  if pick <= DESTS then
    return !tile[s].held.valid | tile[s].held.dest = pick - 1;
  end;
  return tile[s].left >= 2
         & (!tile[s].held.valid | tile[s].held.dest = ahead_of(pick));
end;

function source_empty(s : source_id) : boolean;
begin
  return !tile[s].issue.valid & !tile[s].last.valid & !tile[s].replay.valid;
end;

function batch_done() : boolean;
begin
  for d : dest_id do
    if !output[d].swept then return false; end;
  end;
  for s : source_id do
    if tile[s].phase != HOLD | !source_empty(s) then return false; end;
  end;
  return true;
end;

function in_flight(d : dest_id) : 0..DEPTH+4;
var count : 0..DEPTH+4;
begin
  count := output[d].fill;
  if output[d].spine.valid then count := count + 1; end;
  if output[d].drive.valid then count := count + 1; end;
  if output[d].port.valid then count := count + 1; end;
  if output[d].returned then count := count + 1; end;
  return count;
end;


-- RESET

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_payload(var p : payload_t);
begin
  undefine p;
  p.valid := false;
end;

procedure start_batch(var t : source_t; parity : parity_t);
begin
  t.phase := ISSUE;
  t.parity := parity;
  t.left := EDGES;
  t.marker := 0;
  for d : dest_id do t.sent[d] := 0; end;
  undefine t.held;
  t.held.valid := false;
end;

startstate
begin
  boundary := false;
  for s : source_id do
    start_batch(tile[s], 0);
    clear_request(tile[s].issue);
    clear_request(tile[s].last);
    clear_request(tile[s].replay);
  end;
  for d : dest_id do
    output[d].credit := DEPTH;
    output[d].pointer := 0;
    for s : source_id do output[d].lost[s] := false; end;
    clear_payload(output[d].spine);
    clear_payload(output[d].drive);
    clear_payload(output[d].port);
    for i : 0..DEPTH-1 do clear_payload(output[d].buffer[i]); end;
    output[d].fill := 0;
    output[d].returned := false;
    output[d].parity := 0;
    for s : source_id do
      output[d].received[s] := 0;
      output[d].marked[s] := false;
    end;
    output[d].swept := false;
  end;
end;


-- ONE CORE CYCLE
-- pops has a bit per destination that takes its buffer head this cycle. The
-- picks say for each source whether a new request is formed and, for an edge,
-- its destination. Sources past SOURCES keep pick 0, and pick2 has no other
-- value below three sources, because every value multiplies the rules tried
-- in each state.

ruleset pops : 0..POPS-1; pick0 : pick_t; pick1 : pick_t;
        pick2 : 0..(SOURCES > 2 ? PICKS : 0) do
rule "cycle"
  forall d : dest_id do ((pops >> d) & 1) = 1 -> output[d].fill > 0 end
  & forall s : 0..2 do
      s >= SOURCES -> pick_of(s, pick0, pick1, pick2) = 0
    end
  & forall s : source_id do pick_allowed(s, pick_of(s, pick0, pick1, pick2)) end
==>
var next_tile   : array [source_id] of source_t;
var next_output : array [dest_id] of output_t;
var winner      : array [dest_id] of source_id;
var has_winner  : array [dest_id] of boolean;
var won         : array [source_id] of boolean;
var blocked     : array [source_id] of boolean;
var candidate   : source_id;
var head        : payload_t;
var pick        : pick_t;
var dest        : dest_id;
var ahead       : dest_id;
var repeat_last : boolean;
var go          : boolean;
var all_marked  : boolean;
begin
  next_tile := tile;
  next_output := output;
  go := batch_done();

  -- ARBITRATION
  -- An input that lost arbitration at an output, for want of a credit or to
  -- another input, is refused there in the next cycle whatever the credits,
  -- so that a younger request cannot pass it. That refusal is not a loss.
  for s : source_id do won[s] := false; end;
  for o : dest_id do
    has_winner[o] := false;
    undefine winner[o];
    for s : source_id do
      blocked[s] := REFUSE_FOLLOWER & output[o].lost[s];
    end;
    if output[o].credit > 0 then
      for i : 0..SOURCES-1 do
        candidate := (output[o].pointer + i) % SOURCES;
        if !has_winner[o] & tile[candidate].issue.valid & tile[candidate].issue.dest = o
           & !blocked[candidate] then
          has_winner[o] := true;
          winner[o] := candidate;
          won[candidate] := true;
        end;
      end;
    end;
    for s : source_id do
      next_output[o].lost[s] := tile[s].issue.valid & tile[s].issue.dest = o & !won[s]
                                & !(FOLLOWER_NOT_LOST & blocked[s])
                                & (LOST_FOR_CREDIT | output[o].credit > 0);
    end;
  end;

  -- SOURCE SIDE
  for s : source_id do
    next_tile[s].last := tile[s].issue;
    if tile[s].issue.valid then
      next_tile[s].last.granted := won[s];
    end;

    -- A refused request comes back two cycles after it was presented. When
    -- the request after it went to the same tile, that one is refused too, and
    -- both come back after a cycle with no request.
    if REPLAY_GAP then
      repeat_last := !tile[s].replay.valid & refused_last(s) & !same_dest(s);
    else
      repeat_last := !tile[s].replay.valid & refused_last(s);
    end;

    clear_request(next_tile[s].replay);
    if tile[s].replay.valid then
      next_tile[s].issue := tile[s].replay;
      if tile[s].last.valid then
        assert !tile[s].last.granted "younger request of a refused pair granted";
        next_tile[s].replay := tile[s].last;
        next_tile[s].replay.granted := false;
      end;
    elsif repeat_last then
      next_tile[s].issue := tile[s].last;
      next_tile[s].issue.granted := false;
    elsif refused_last(s) then
      -- refused pair to one tile
      clear_request(next_tile[s].issue);
      next_tile[s].replay := tile[s].last;
      next_tile[s].replay.granted := false;
    else
      clear_request(next_tile[s].issue);
      pick := pick_of(s, pick0, pick1, pick2);
      if pick != 0 & tile[s].phase = ISSUE & tile[s].left > 0 then
        next_tile[s].issue.valid := true;
        next_tile[s].issue.kind := EDGE;
        next_tile[s].issue.granted := false;
        if pick <= DESTS then
          -- queue head
          dest := pick - 1;
          if tile[s].held.valid then
            next_tile[s].issue.sequence := tile[s].held.sequence;
            next_tile[s].held.valid := false;
            undefine next_tile[s].held.dest;
            undefine next_tile[s].held.sequence;
          else
            next_tile[s].issue.sequence := tile[s].sent[dest];
          end;
        else
          -- edge formed ahead of the head, numbered in queue order
          ahead := ahead_of(pick);
          dest := passing(pick);
          if !tile[s].held.valid then
            next_tile[s].held.valid := true;
            next_tile[s].held.dest := ahead;
            next_tile[s].held.sequence := tile[s].sent[ahead];
          end;
          if ahead = dest then             -- only without PASS_OTHER_TILE
            next_tile[s].issue.sequence := tile[s].sent[dest] + 1;
          else
            next_tile[s].issue.sequence := tile[s].sent[dest];
          end;
        end;
        next_tile[s].issue.dest := dest;
        next_tile[s].sent[dest] := tile[s].sent[dest] + 1;
        next_tile[s].left := tile[s].left - 1;
      elsif pick != 0 then
        -- end markers as ordinary requests, one a cycle, to tiles in order
        next_tile[s].issue.valid := true;
        next_tile[s].issue.kind := MARKER;
        next_tile[s].issue.dest := tile[s].marker;
        next_tile[s].issue.granted := false;
        if tile[s].marker = DESTS-1 then
          next_tile[s].phase := HOLD;
          next_tile[s].marker := 0;
        else
          next_tile[s].phase := MARKERS;
          next_tile[s].marker := tile[s].marker + 1;
        end;
      end;
    end;
  end;

  -- CROSSBAR AND DESTINATION SIDE
  for o : dest_id do
    if has_winner[o] then
      next_output[o].pointer := (winner[o] + 1) % SOURCES;
      next_output[o].spine.valid := true;
      next_output[o].spine.kind := tile[winner[o]].issue.kind;
      next_output[o].spine.source := winner[o];
      next_output[o].spine.parity := tile[winner[o]].parity;
      if tile[winner[o]].issue.kind = EDGE then
        next_output[o].spine.sequence := tile[winner[o]].issue.sequence;
      else
        undefine next_output[o].spine.sequence;
      end;
    else
      clear_payload(next_output[o].spine);
    end;
    next_output[o].drive := output[o].spine;
    next_output[o].port := output[o].drive;

    -- credit taken at the grant, returned a cycle after the entry leaves
    next_output[o].credit := output[o].credit;
    if has_winner[o] then
      next_output[o].credit := next_output[o].credit - 1;
    end;
    if output[o].returned then
      assert next_output[o].credit < DEPTH "credit returned above the start value";
      next_output[o].credit := next_output[o].credit + 1;
    end;

    -- buffer head taken by the pipeline
    next_output[o].returned := false;
    if ((pops >> o) & 1) = 1 then
      head := output[o].buffer[0];
      assert head.parity = output[o].parity "entry of another batch reached the destination";
      assert !output[o].marked[head.source] "entry after the end marker of its source";
      if head.kind = EDGE then
        assert head.sequence = output[o].received[head.source] "edge lost, doubled or out of order";
        next_output[o].received[head.source] := output[o].received[head.source] + 1;
      else
        assert output[o].received[head.source] = tile[head.source].sent[o] "end marker overtook an edge of its pair";
        next_output[o].marked[head.source] := true;
      end;
      for i : 0..DEPTH-1 do
        if i < DEPTH-1 then
          next_output[o].buffer[i] := output[o].buffer[i+1];
        end;
      end;
      clear_payload(next_output[o].buffer[DEPTH-1]);
      next_output[o].fill := output[o].fill - 1;
      next_output[o].returned := true;
    end;

    -- buffer write from the port register
    if output[o].port.valid then
      assert next_output[o].fill < DEPTH "input buffer overflow";
      next_output[o].buffer[next_output[o].fill] := output[o].port;
      next_output[o].fill := next_output[o].fill + 1;
    end;

    all_marked := true;
    for s : source_id do
      if !next_output[o].marked[s] then all_marked := false; end;
    end;
    if all_marked then
      next_output[o].swept := true;
    end;
  end;

  -- BATCH BOUNDARY
  if go then
    for s : source_id do
      assert tile[s].left = 0 "edge left in the queue at the batch boundary";
      start_batch(next_tile[s], 1 - tile[s].parity);
    end;
    for o : dest_id do
      next_output[o].parity := 1 - output[o].parity;
      for s : source_id do
        next_output[o].received[s] := 0;
        next_output[o].marked[s] := false;
      end;
      next_output[o].swept := false;
    end;
  end;

  tile := next_tile;
  output := next_output;
  boundary := go;
end;
end;


-- PROPERTIES

invariant "credits conserved"
  forall d : dest_id do in_flight(d) + output[d].credit = DEPTH end;

liveness "batch boundary reachable" boundary;

cover "two sources request one output" exists d : dest_id do
  exists a : source_id do exists b : source_id do
    a < b & tile[a].issue.valid & tile[b].issue.valid
    & tile[a].issue.dest = d & tile[b].issue.dest = d
  end end end;
cover "request while the output has no credit" exists s : source_id do
  tile[s].issue.valid & output[tile[s].issue.dest].credit = 0 end;
cover "request refused with a credit free" exists s : source_id do
  tile[s].issue.valid & output[tile[s].issue.dest].credit > 0
  & output[tile[s].issue.dest].lost[s] end;
cover "requests to one tile in two cycles running" exists s : source_id do
  same_dest(s) end;
cover "refused edge presented again" exists s : source_id do
  refused_last(s) & tile[s].last.kind = EDGE end;
cover "refused end marker presented again" exists s : source_id do
  refused_last(s) & tile[s].last.kind = MARKER end;
cover "refused request followed by one to the same tile" exists s : source_id do
  refused_last(s) & same_dest(s) end;
cover "input buffer full" exists d : dest_id do output[d].fill = DEPTH end;
cover "edge formed ahead of the queue head" !EDGE_CHOICE | exists s : source_id do
  tile[s].held.valid end;
