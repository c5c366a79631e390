-- ==========================================================================
-- messages.m   Update credits and clock-crossing handshakes
-- ==========================================================================

-- ==========================================================================
-- Sizes and options
-- ==========================================================================

const
  QUEUE_ENTRIES   : 2;
  BATCH           : 1;
  RESERVE_BATCH   : true;
  SEEN_LOW_RULE   : true;
  CORE_RESET_MIN  : 5;      -- ring edges
  RING_RESET_MIN  : 5;      -- ring edges
  CORE_EDGES_MIN  : 2;
  CORE_EDGES_MAX  : 3;

-- A ring period holds 6 or 7 core edges on silicon. Two or three are enough
-- here, because every core synchronizer settles in two core edges.

-- ==========================================================================
-- Types
-- ==========================================================================

type
  slots_t  : 0..QUEUE_ENTRIES;

  update_t : record
    valid  : boolean;
    newest : boolean;
  end;

  queue_t : record
    count  : slots_t;
    newest : array [0..QUEUE_ENTRIES-1] of boolean;
  end;

  flop_t : record
    level : boolean;
    epoch : 0..1;
  end;

  sender_t : enum { IDLE, REQUEST, RELEASE };

-- An update carries no data, only whether it is still the newest one
-- accepted, so that two values do not double the state space. The epoch of a
-- synchronizer flop is the transfer whose request it carries, so a capture
-- can be checked against the data held at the source.

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- clocks and resets
  core_edges        : 0..CORE_EDGES_MAX;
  core_reset        : boolean;
  core_reset_length : 0..CORE_RESET_MIN;
  ring_reset        : boolean;
  ring_reset_length : 0..RING_RESET_MIN;
  resets_allowed    : boolean;

  -- update path, top and tile
  ready             : boolean;
  pin               : update_t;
  tile_input        : update_t;
  queue             : queue_t;
  free              : slots_t;
  credit_count      : slots_t;
  credit_out        : 0..BATCH;
  entry_newest      : boolean;

  -- configuration, ring side
  ring_config       : 0..1;
  config_dirty      : boolean;
  config_state      : sender_t;
  config_data       : 0..1;
  config_epoch      : 0..1;
  config_ack_sync   : array [1..2] of boolean;
  pull_sync         : array [1..2] of boolean;

  -- configuration, core side
  core_config       : 0..1;
  config_ack        : boolean;
  config_pull       : boolean;
  config_req_sync   : array [1..2] of flop_t;

  -- status, core side
  status_state      : sender_t;
  status_epoch      : 0..1;
  status_delivered  : boolean;
  status_ack_sync   : array [1..2] of boolean;

  -- status, ring side
  status_ack        : boolean;
  status_req_sync   : array [1..2] of flop_t;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function source_flop(level : boolean; epoch : 0..1) : flop_t;
var flop : flop_t;
begin
  flop.level := level;
  if level then
    flop.epoch := epoch;
  else
    undefine flop.epoch;
  end;
  return flop;
end;

function idle_update() : update_t;
var update : update_t;
begin
  update.valid := false;
  undefine update.newest;
  return update;
end;

procedure clear_queue();
begin
  queue.count := 0;
  undefine queue.newest;
end;

-- The status held for the ring has no reset and is left alone here.
procedure hold_core_reset();
begin
  ready         := false;
  pin           := idle_update();
  tile_input    := idle_update();
  clear_queue();
  free          := 0;
  credit_count  := 0;
  credit_out    := 0;
  entry_newest  := true;
  core_config   := 0;
  config_ack    := false;
  config_pull   := true;
  status_state  := SEEN_LOW_RULE ? RELEASE : IDLE;
end;

-- The ring's snapshot register has no reset, so data that the core may
-- still be sampling stays put while the ring is held.
procedure hold_ring_reset();
begin
  ring_config   := 0;
  config_dirty  := true;
  config_state  := RELEASE;
  status_ack    := false;
end;

procedure start_status();
begin
  status_epoch     := 1 - status_epoch;
  status_delivered := false;
  status_state     := REQUEST;
end;

function config_settled() : boolean;
begin
  return !core_reset & !ring_reset
       & config_state = IDLE & !config_dirty
       & !config_pull & !pull_sync[1] & !pull_sync[2]
       & !config_ack & !config_ack_sync[1] & !config_ack_sync[2]
       & !config_req_sync[1].level & !config_req_sync[2].level;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "both domains leave reset"
begin
  core_edges        := 0;
  core_reset        := false;
  core_reset_length := 0;
  ring_reset        := false;
  ring_reset_length := 0;
  resets_allowed    := true;

  hold_core_reset();
  credit_count      := QUEUE_ENTRIES;

  hold_ring_reset();
  undefine config_data;
  config_epoch      := 0;
  for i : 1..2 do
    config_ack_sync[i] := false;
    pull_sync[i]       := false;
    config_req_sync[i] := source_flop(false, 0);
    status_ack_sync[i] := false;
    status_req_sync[i] := source_flop(false, 0);
  end;

  status_epoch      := 0;
  status_delivered  := false;
end;

-- ==========================================================================
-- Ring clock edge
-- ==========================================================================

ruleset write : 0..2 do
rule "ring edge"
  core_edges >= CORE_EDGES_MIN & (write = 0 | !ring_reset)
==>
var
  ack     : boolean;
  pull    : boolean;
  request : flop_t;
begin
  core_edges := 0;

  -- synchronizers
  ack     := config_ack_sync[2];
  pull    := pull_sync[2];
  request := status_req_sync[2];
  config_ack_sync[2] := config_ack_sync[1];
  config_ack_sync[1] := config_ack;
  pull_sync[2]       := pull_sync[1];
  pull_sync[1]       := config_pull;
  status_req_sync[2] := status_req_sync[1];
  status_req_sync[1] := source_flop(status_state = REQUEST, status_epoch);

  -- reset lengths
  if core_reset & core_reset_length < CORE_RESET_MIN then
    core_reset_length := core_reset_length + 1;
  end;
  if ring_reset then
    if ring_reset_length < RING_RESET_MIN then
      ring_reset_length := ring_reset_length + 1;
    end;
    hold_ring_reset();
    return;
  end;

  -- configuration sender
  switch config_state
  case IDLE:
    if ack then
      error "configuration acknowledge with no request";
    elsif config_dirty | pull then
      config_data  := ring_config;
      config_epoch := 1 - config_epoch;
      config_dirty := false;
      config_state := REQUEST;
    end;
  case REQUEST:
    if ack then
      config_state := RELEASE;
    end;
  case RELEASE:
    if !ack then
      config_state := IDLE;
    end;
  end;

  -- register write
  if write > 0 then
    ring_config  := write - 1;
    config_dirty := true;
  end;

  -- status receiver
  if request.level & !status_ack then
    if request.epoch != status_epoch then
      error "status data changed under its request";
    end;
    status_delivered := true;
    status_ack       := true;
  elsif !request.level & status_ack then
    status_ack := false;
  end;
end;
end;

-- ==========================================================================
-- Core clock edge
-- ==========================================================================

-- drain 1 frees the oldest entry and drain 2 frees both, as one pass does

ruleset offer : 0..1; drain : 0..2 do
rule "core edge"
  core_edges < CORE_EDGES_MAX
  & (offer = 0 | (ready & !core_reset))
  & (drain = 0 | (!core_reset & drain <= queue.count))
==>
var
  request  : flop_t;
  ack      : boolean;
  freed    : slots_t;
  returned : 0..BATCH;
  next     : 0..QUEUE_ENTRIES + 2;
begin
  core_edges := core_edges + 1;

  -- synchronizers
  request := config_req_sync[2];
  ack     := status_ack_sync[2];
  config_req_sync[2] := config_req_sync[1];
  config_req_sync[1] := source_flop(config_state = REQUEST, config_epoch);
  status_ack_sync[2] := status_ack_sync[1];
  status_ack_sync[1] := status_ack;

  if core_reset then
    hold_core_reset();
    return;
  end;

  -- tile pass frees entries in age order
  freed := drain = 2 ? queue.count : drain;
  for i : 0..QUEUE_ENTRIES-1 do
    if i < freed then
      entry_newest := queue.newest[i];
    end;
  end;
  for i : 0..QUEUE_ENTRIES-1 do
    if i + freed < queue.count then
      queue.newest[i] := queue.newest[i + freed];
    end;
  end;
  queue.count := queue.count - freed;
  for i : 0..QUEUE_ENTRIES-1 do
    if i >= queue.count then
      undefine queue.newest[i];
    end;
  end;

  -- tile input register to queue
  if tile_input.valid then
    if queue.count = QUEUE_ENTRIES then
      error "update arrives at a full queue";
    end;
    queue.newest[queue.count] := tile_input.newest;
    queue.count := queue.count + 1;
    cover "queue fills" queue.count = QUEUE_ENTRIES;
  end;
  tile_input := pin;

  -- credit return, at most one batch a cycle
  returned := credit_count < BATCH ? credit_count : BATCH;
  next := credit_count + freed - returned;
  credit_count := next;

  -- top count of free entries
  next := free + credit_out;
  if pin.valid then
    if next = 0 then
      error "free count below zero";
    end;
    next := next - 1;
  end;
  if next > QUEUE_ENTRIES then
    error "free count above the queue size";
  end;
  credit_out := returned;

  -- registered ready
  if RESERVE_BATCH & ready then
    ready := next >= 2 * BATCH;
  else
    ready := next >= BATCH;
  end;
  free := next;

  -- pin register
  if offer > 0 then
    if tile_input.valid then
      tile_input.newest := false;
    end;
    for i : 0..QUEUE_ENTRIES-1 do
      if i < queue.count then
        queue.newest[i] := false;
      end;
    end;
    entry_newest := false;
    pin.valid    := true;
    pin.newest   := true;
  else
    pin := idle_update();
  end;

  -- configuration receiver
  if request.level & !config_ack then
    if request.epoch != config_epoch then
      error "configuration data changed under its request";
    end;
    cover "configuration taken after a core reset" config_pull;
    core_config := config_data;
    config_ack  := true;
    config_pull := false;
  elsif !request.level & config_ack then
    config_ack := false;
  end;

  -- status sender
  switch status_state
  case IDLE:
    start_status();
  case REQUEST:
    if ack then
      if !status_delivered then
        error "status transfer acknowledged but never captured";
      end;
      status_state := RELEASE;
    end;
  case RELEASE:
    if !ack then
      start_status();
    end;
  end;
end;
end;

-- ==========================================================================
-- Resets
-- ==========================================================================

rule "core reset asserts"
  resets_allowed & !core_reset
==>
begin
  cover "core reset during a status request" status_state = REQUEST;
  cover "core reset during a configuration request" config_state = REQUEST;
  core_reset        := true;
  core_reset_length := 0;
  hold_core_reset();
end;

rule "core reset ends"
  core_reset & core_reset_length >= CORE_RESET_MIN
==>
begin
  core_reset   := false;
  credit_count := QUEUE_ENTRIES;
end;

rule "ring reset asserts"
  resets_allowed & !ring_reset
==>
begin
  cover "ring reset during a status request" status_state = REQUEST;
  cover "ring reset during a configuration request" config_state = REQUEST;
  ring_reset        := true;
  ring_reset_length := 0;
  hold_ring_reset();
end;

rule "ring reset ends"
  ring_reset & ring_reset_length >= RING_RESET_MIN
==>
begin
  ring_reset := false;
end;

-- Liveness is asked only once resets have stopped, since a reset would
-- otherwise clear any stall.
rule "no further resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ==========================================================================
-- Checks
-- ==========================================================================

-- The top counts an update against its free entries when it leaves the pin
-- register, so the pin register is not in the sum.
invariant "free entries are conserved"
  core_reset
  | free + (tile_input.valid ? 1 : 0)
    + queue.count + credit_count + credit_out = QUEUE_ENTRIES;

invariant "newest accepted update is in the table"
  core_reset | pin.valid | tile_input.valid | queue.count > 0
  | entry_newest;

invariant "core configuration equals the ring's once settled"
  !config_settled() | core_config = ring_config;

liveness "update bus is ready again"
  resets_allowed | ready;

liveness "configuration settles"
  resets_allowed | config_settled();

liveness "status transfers continue"
  resets_allowed | status_delivered;
