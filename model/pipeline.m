-- ==========================================================================
-- pipeline.m   Tile pass pipeline at 128 lanes
-- ==========================================================================

-- ==========================================================================
-- Sizes and options
-- ==========================================================================

-- Three rows, because with two the in-flight table always leaves the sweep
-- row as the only choice and the sweep share never acts.

const
  ROWS            : 3;
  LINKS           : 2;
  QUEUE_ENTRIES   : 5;
  SWEEP_SHARE     : 3;
  WAIT_LIMIT      : 6;
  WRITE_EDGE      : 4;
  BLOCK_IN_FLIGHT : true;
  MERGE_NEWEST    : true;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  row_t   : 0..ROWS-1;
  link_t  : 0..LINKS-1;
  count_t : 0..QUEUE_ENTRIES;
  stage_t : 1..4;
  offer_t : 0..ROWS*LINKS;

  entry_t : record
    row     : row_t;
    link    : link_t;
    newest  : boolean;
    matched : boolean;
  end;

  pass_t : record
    valid : boolean;
    row   : row_t;
    data  : array [link_t] of boolean;
  end;

-- Table data is reduced to one flag per entry: whether it still holds the
-- newest update accepted for that destination and link. An accepted update
-- clears the flag on every older copy, in the SRAM, the pipeline and the
-- queue.

-- ==========================================================================
-- State
-- ==========================================================================

var
  parity        : 0..1;
  sweep_pointer : row_t;
  update_run    : 0..SWEEP_SHARE-1;
  head_wait     : 0..WAIT_LIMIT;

  count         : count_t;
  queue         : array [0..QUEUE_ENTRIES-1] of entry_t;

  -- stage s holds the pass whose edge E(s-1) was the last one
  stage         : array [stage_t] of pass_t;

  sram          : array [row_t] of array [link_t] of boolean;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function idle_pass() : pass_t;
var pass : pass_t;
begin
  pass.valid := false;
  undefine pass.row;
  undefine pass.data;
  return pass;
end;

function in_flight(row : row_t) : boolean;
begin
  return exists s : stage_t do stage[s].valid & stage[s].row = row end;
end;

function selectable(row : row_t) : boolean;
begin
  return !BLOCK_IN_FLIGHT | !in_flight(row);
end;

function quiet(row : row_t; link : link_t) : boolean;
begin
  return !in_flight(row)
       & !exists i : 0..QUEUE_ENTRIES-1 do
            i < count & queue[i].row = row & queue[i].link = link
          end;
end;

-- An offer of 0 is an idle lane, otherwise an update for row (offer-1)/LINKS
-- and link (offer-1)%LINKS.
procedure accept(offer : offer_t);
var
  row  : row_t;
  link : link_t;
begin
  if offer = 0 then
    return;
  end;
  row  := (offer - 1) / LINKS;
  link := (offer - 1) % LINKS;
  for i : 0..QUEUE_ENTRIES-1 do
    if i < count & queue[i].row = row & queue[i].link = link then
      queue[i].newest := false;
    end;
  end;
  for s : 2..4 do
    if stage[s].valid & stage[s].row = row then
      stage[s].data[link] := false;
    end;
  end;
  sram[row][link] := false;
  queue[count].row     := row;
  queue[count].link    := link;
  queue[count].newest  := true;
  queue[count].matched := false;
  count := count + 1;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "table initialised"
begin
  parity        := 0;
  sweep_pointer := 0;
  update_run    := 0;
  head_wait     := 0;
  count         := 0;
  undefine queue;
  for s : stage_t do
    stage[s] := idle_pass();
  end;
  for r : row_t do
    for l : link_t do
      sram[r][l] := true;
    end;
  end;
end;

-- ==========================================================================
-- Clock edge
-- ==========================================================================

-- Two update lanes reach the queue in one edge. A lone update rides lane 0.

ruleset lane0 : offer_t; lane1 : offer_t do
rule "edge"
  (lane0 > 0 | lane1 = 0)
  & count + (lane0 > 0 ? 1 : 0) + (lane1 > 0 ? 1 : 0) <= QUEUE_ENTRIES
==>
var
  old        : array [stage_t] of pass_t;
  chosen     : pass_t;
  sweep      : boolean;
  found      : boolean;
  head_freed : boolean;
  waiting    : boolean;
  kept       : count_t;
  row        : row_t;
begin
  old     := stage;
  waiting := count > 0;

  -- E0 select
  chosen := idle_pass();
  if parity = 0 then
    found := false;
    sweep := false;
    if count > 0 & update_run = SWEEP_SHARE - 1 then
      if !selectable(sweep_pointer) then
        error "forced sweep row is in flight";
      end;
      cover "forced sweep pass" true;
      row   := sweep_pointer;
      found := true;
    else
      for i : 0..QUEUE_ENTRIES-1 do
        if !found & i < count & selectable(queue[i].row) then
          row   := queue[i].row;
          found := true;
        end;
      end;
      cover "oldest update waits for its row in flight"
        found & count > 0 & row != queue[0].row;
      if !found & selectable(sweep_pointer) then
        row   := sweep_pointer;
        found := true;
      end;
    end;
    if found then
      chosen.valid := true;
      chosen.row   := row;
      if row = sweep_pointer then
        sweep_pointer := (sweep_pointer + 1) % ROWS;
        update_run    := 0;
      else
        update_run    := update_run + 1;
      end;
    end;
  end;

  -- SRAM port
  if old[1].valid & old[WRITE_EDGE].valid then
    error "SRAM port sees a read and a write in one cycle";
  end;

  -- E1 read
  if old[1].valid then
    for s : 2..4 do
      if old[s].valid & old[s].row = old[1].row then
        error "row read before its previous write";
      end;
    end;
    old[1].data := sram[old[1].row];
  end;

  -- E2 queue match
  if old[2].valid then
    for i : 0..QUEUE_ENTRIES-1 do
      if i < count & queue[i].row = old[2].row then
        if queue[i].matched then
          error "queue entry matched by two passes";
        end;
        queue[i].matched := true;
      end;
    end;
  end;

  -- E3 merge and free
  head_freed := false;
  if old[3].valid then
    for l : link_t do
      found := false;
      for i : 0..QUEUE_ENTRIES-1 do
        if i < count & queue[i].matched & queue[i].row = old[3].row
           & queue[i].link = l & (MERGE_NEWEST | !found) then
          old[3].data[l] := queue[i].newest;
          found := true;
        end;
      end;
    end;
    head_freed := count > 0 & queue[0].matched & queue[0].row = old[3].row;
    cover "update for a row in flight stays queued"
      exists i : 0..QUEUE_ENTRIES-1 do
        i < count & !queue[i].matched & queue[i].row = old[3].row
      end;
    kept := 0;
    for i : 0..QUEUE_ENTRIES-1 do
      if i < count & !(queue[i].matched & queue[i].row = old[3].row) then
        queue[kept] := queue[i];
        kept := kept + 1;
      end;
    end;
    for i : 0..QUEUE_ENTRIES-1 do
      if i >= kept then
        undefine queue[i];
      end;
    end;
    count := kept;
  end;

  -- SRAM write
  if old[WRITE_EDGE].valid then
    sram[old[WRITE_EDGE].row] := old[WRITE_EDGE].data;
  end;

  -- advance
  if WRITE_EDGE = 4 then
    stage[4] := old[3];
  else
    stage[4] := idle_pass();
  end;
  stage[3] := old[2];
  stage[2] := old[1];
  stage[1] := chosen;
  parity   := 1 - parity;

  -- head of queue wait
  if waiting & count > 0 & !head_freed then
    if head_wait = WAIT_LIMIT then
      error "oldest queued update waits too long";
    end;
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;

  -- tile input to queue, higher lane newer
  accept(lane0);
  accept(lane1);
end;
end;

-- ==========================================================================
-- Checks
-- ==========================================================================

invariant "newest accepted update is in the table"
  forall r : row_t do forall l : link_t do
    !quiet(r, l) | sram[r][l]
  end end;

liveness "queue drains"
  count = 0;
