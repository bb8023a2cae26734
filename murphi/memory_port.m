-- Memory port of one bank: miss registers, eviction, top buffers and the fabric

const
  LINE_COUNT: 3;
  VALUE_COUNT: 2;
  WAY_COUNT: 2;
  MISS_COUNT: 2;
  BUFFER_LINES: 2;
  BEAT_COUNT: 2;
  REQUEST_LIMIT: 3;
  REQUEST_QUEUE_DEPTH: 4;
  FABRIC_DEPTH: 2;

  -- rules under test, false only to reproduce a counterexample
  FABRIC_RESET: true;
  FLUSH_WAITS_OWN_WRITEBACK: true;

type
  line_t: scalarset(LINE_COUNT);
  value_t: 0..VALUE_COUNT - 1;
  way_t: scalarset(WAY_COUNT);
  miss_t: scalarset(MISS_COUNT);
  slot_t: scalarset(BUFFER_LINES);
  beats_t: 0..BEAT_COUNT;
  op_t: enum { LOAD, STORE, FLUSH };

  command_t: record
    op: op_t;
    line: line_t;
  end;

  way_entry_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: value_t;
  end;

  -- READ: read request not yet queued, REFILL: read queued or answered
  miss_state_t: enum { MISS_IDLE, MISS_READ, MISS_REFILL };

  miss_entry_t: record
    state: miss_state_t;
    op: op_t;
    line: line_t;
    way: way_t;
  end;

  eviction_t: record
    waiting: boolean;
    line: line_t;
    data: value_t;
  end;

  flush_wait_t: record
    pending: boolean;
    line: line_t;
    stored: boolean;
  end;

  -- FULL: request not yet sent, SENT: request accepted by the fabric and
  -- beats going out
  buffer_state_t: enum { BUFFER_FREE, BUFFER_FULL, BUFFER_SENT };

  buffer_entry_t: record
    state: buffer_state_t;
    line: line_t;
    data: value_t;
    beats: beats_t;
  end;

  refill_entry_t: record
    beats: beats_t;
    data: value_t;
  end;

  request_t: record
    write: boolean;
    slot: slot_t;
    id: miss_t;
  end;

  fabric_request_t: record
    write: boolean;
    line: line_t;
    id: miss_t;
    beats: beats_t;
  end;

  fabric_read_t: record
    active: boolean;
    line: line_t;
    data: value_t;
    beats: beats_t;
  end;

var
  -- bank
  command_valid: boolean;
  command: command_t;
  ways: array[way_t] of way_entry_t;
  misses: array[miss_t] of miss_entry_t;
  eviction: eviction_t;
  flush_wait: flush_wait_t;

  -- top
  buffer: array[slot_t] of buffer_entry_t;
  refill: array[miss_t] of refill_entry_t;
  requests: array[0..REQUEST_QUEUE_DEPTH - 1] of request_t;
  request_count: 0..REQUEST_QUEUE_DEPTH;
  bursts: array[0..BUFFER_LINES - 1] of slot_t;
  burst_count: 0..BUFFER_LINES;

  -- fabric and memory
  fabric: array[0..FABRIC_DEPTH - 1] of fabric_request_t;
  fabric_count: 0..FABRIC_DEPTH;
  responses: array[miss_t] of fabric_read_t;
  memory: array[line_t] of value_t;

  -- latest stored value of each line, in bank execution order
  latest: array[line_t] of value_t;

  -- no new request or reset from here on
  draining: boolean;
  finished: boolean;

-- Queries

function busy_misses(): 0..MISS_COUNT;
var count: 0..MISS_COUNT;
begin
  count := 0;
  for m: miss_t do
    if misses[m].state != MISS_IDLE then
      count := count + 1;
    end;
  end;
  return count;
end;

function outstanding(): 0..MISS_COUNT + 2;
var count: 0..MISS_COUNT + 2;
begin
  count := busy_misses();
  if command_valid then
    count := count + 1;
  end;
  if flush_wait.pending then
    count := count + 1;
  end;
  return count;
end;

function line_has_miss(line: line_t): boolean;
begin
  return exists m: miss_t do
    misses[m].state != MISS_IDLE & misses[m].line = line
  end;
end;

function way_held(way: way_t): boolean;
begin
  return exists m: miss_t do
    misses[m].state != MISS_IDLE & misses[m].way = way
  end;
end;

function holds_line(way: way_t; line: line_t): boolean;
begin
  return ways[way].valid & ways[way].line = line;
end;

function hit(line: line_t): boolean;
begin
  return exists w: way_t do holds_line(w, line) end;
end;

function writeback_pending(): boolean;
begin
  return exists s: slot_t do buffer[s].state != BUFFER_FREE end;
end;

function copies(line: line_t): 0..WAY_COUNT;
var count: 0..WAY_COUNT;
begin
  count := 0;
  for w: way_t do
    if holds_line(w, line) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- dirty copy in the bank, or a writeback not yet taken by the fabric
function owners(line: line_t): 0..WAY_COUNT + BUFFER_LINES + 1;
var count: 0..WAY_COUNT + BUFFER_LINES + 1;
begin
  count := 0;
  for w: way_t do
    if holds_line(w, line) & ways[w].dirty then
      count := count + 1;
    end;
  end;
  if eviction.waiting & eviction.line = line then
    count := count + 1;
  end;
  for s: slot_t do
    if (buffer[s].state = BUFFER_FULL | buffer[s].state = BUFFER_SENT)
       & buffer[s].line = line then
      count := count + 1;
    end;
  end;
  return count;
end;

function owner_holds_latest(line: line_t): boolean;
begin
  for w: way_t do
    if holds_line(w, line) & ways[w].data != latest[line] then
      return false;
    end;
  end;
  if eviction.waiting & eviction.line = line
     & eviction.data != latest[line] then
    return false;
  end;
  for s: slot_t do
    if (buffer[s].state = BUFFER_FULL | buffer[s].state = BUFFER_SENT)
       & buffer[s].line = line & buffer[s].data != latest[line] then
      return false;
    end;
  end;
  if owners(line) = 0 then
    return memory[line] = latest[line];
  end;
  return true;
end;

-- Updates

procedure pop_command();
begin
  command_valid := false;
  undefine command;
end;

procedure push_write(slot: slot_t);
begin
  assert request_count < REQUEST_QUEUE_DEPTH "request queue overflow";
  requests[request_count].write := true;
  requests[request_count].slot := slot;
  request_count := request_count + 1;
end;

procedure push_read(id: miss_t);
begin
  assert request_count < REQUEST_QUEUE_DEPTH "request queue overflow";
  requests[request_count].write := false;
  requests[request_count].id := id;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_QUEUE_DEPTH - 2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[REQUEST_QUEUE_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure remove_fabric(index: 0..FABRIC_DEPTH - 1);
begin
  for i := 0 to FABRIC_DEPTH - 2 do
    if i >= index then
      fabric[i] := fabric[i + 1];
    end;
  end;
  undefine fabric[FABRIC_DEPTH - 1];
  fabric_count := fabric_count - 1;
end;

procedure pop_burst();
begin
  for i := 0 to BUFFER_LINES - 2 do
    if i + 1 < burst_count then
      bursts[i] := bursts[i + 1];
    end;
  end;
  undefine bursts[BUFFER_LINES - 1];
  burst_count := burst_count - 1;
end;

procedure invalidate(way: way_t);
begin
  ways[way].valid := false;
  ways[way].dirty := false;
  undefine ways[way].line;
  undefine ways[way].data;
end;

procedure clear_miss(miss: miss_t);
begin
  misses[miss].state := MISS_IDLE;
  undefine misses[miss].op;
  undefine misses[miss].line;
  undefine misses[miss].way;
  refill[miss].beats := 0;
  undefine refill[miss].data;
end;

procedure clear_eviction();
begin
  eviction.waiting := false;
  undefine eviction.line;
  undefine eviction.data;
end;

procedure clear_flush_wait();
begin
  flush_wait.pending := false;
  undefine flush_wait.line;
  undefine flush_wait.stored;
end;

procedure free_slot(slot: slot_t);
begin
  buffer[slot].state := BUFFER_FREE;
  undefine buffer[slot].line;
  undefine buffer[slot].data;
  buffer[slot].beats := 0;
end;

procedure clear_response(id: miss_t);
begin
  responses[id].active := false;
  undefine responses[id].line;
  undefine responses[id].data;
  responses[id].beats := 0;
end;

-- the bank executes a load or store on a valid copy
procedure execute_on(way: way_t; op: op_t);
var line: line_t;
begin
  line := ways[way].line;
  if op = LOAD then
    assert ways[way].data = latest[line] "load returns stale data";
  else
    assert op = STORE "replay of an unexpected operation";
    ways[way].data := (ways[way].data + 1) % VALUE_COUNT;
    ways[way].dirty := true;
    latest[line] := (latest[line] + 1) % VALUE_COUNT;
    if flush_wait.pending & flush_wait.line = line then
      flush_wait.stored := true;
    end;
  end;
end;

procedure clear_block();
begin
  pop_command();
  for w: way_t do
    invalidate(w);
  end;
  for m: miss_t do
    clear_miss(m);
  end;
  clear_eviction();
  clear_flush_wait();
  for s: slot_t do
    free_slot(s);
  end;
  undefine requests;
  request_count := 0;
  undefine bursts;
  burst_count := 0;
end;

procedure clear_fabric();
begin
  undefine fabric;
  fabric_count := 0;
  for id: miss_t do
    clear_response(id);
  end;
end;

startstate "reset"
begin
  clear_block();
  clear_fabric();
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
  end;
  draining := false;
  finished := false;
end;

-- Cores

ruleset op: op_t; line: line_t do
  rule "core request"
    !draining
    & !command_valid
    & outstanding() < REQUEST_LIMIT
  ==>
  begin
    command_valid := true;
    command.op := op;
    command.line := line;
  end;
end;

-- Bank

ruleset way: way_t do
  rule "load or store hit"
    command_valid
    & command.op != FLUSH
    & !line_has_miss(command.line)
    & holds_line(way, command.line)
  ==>
  begin
    execute_on(way, command.op);
    pop_command();
  end;
end;

-- The victim is any way that no miss holds, so pseudo-LRU is one of the
-- choices explored.  A dirty victim needs the eviction register.
ruleset miss: miss_t; way: way_t do
  rule "load or store miss"
    command_valid
    & command.op != FLUSH
    & !line_has_miss(command.line)
    & !hit(command.line)
    & misses[miss].state = MISS_IDLE
    & !way_held(way)
    & !(ways[way].valid & ways[way].dirty & eviction.waiting)
  ==>
  begin
    if ways[way].valid & ways[way].dirty then
      eviction.waiting := true;
      eviction.line := ways[way].line;
      eviction.data := ways[way].data;
    end;
    invalidate(way);
    misses[miss].state := MISS_READ;
    misses[miss].op := command.op;
    misses[miss].line := command.line;
    misses[miss].way := way;
    pop_command();
  end;
end;

ruleset way: way_t do
  rule "flush hit"
    command_valid
    & command.op = FLUSH
    & !line_has_miss(command.line)
    & !flush_wait.pending
    & holds_line(way, command.line)
    & !(ways[way].dirty & eviction.waiting)
  ==>
  begin
    if ways[way].dirty then
      eviction.waiting := true;
      eviction.line := ways[way].line;
      eviction.data := ways[way].data;
    end;
    invalidate(way);
    flush_wait.pending := true;
    flush_wait.line := command.line;
    flush_wait.stored := false;
    pop_command();
  end;
end;

rule "flush miss"
  command_valid
  & command.op = FLUSH
  & !line_has_miss(command.line)
  & !flush_wait.pending
  & !hit(command.line)
==>
begin
  cover "flush misses while its line is in the writeback buffer"
    exists s: slot_t do
      buffer[s].state != BUFFER_FREE & buffer[s].line = command.line
    end;
  flush_wait.pending := true;
  flush_wait.line := command.line;
  flush_wait.stored := false;
  pop_command();
end;

-- A read request waits behind an eviction that has not yet been given a
-- writeback line, so the bank sends its requests in the order they arose.
ruleset miss: miss_t do
  rule "read request"
    misses[miss].state = MISS_READ
    & !eviction.waiting
    & request_count < REQUEST_QUEUE_DEPTH
  ==>
  begin
    push_read(miss);
    misses[miss].state := MISS_REFILL;
  end;
end;

-- The read-out of the victim's rows is folded into the top's acceptance,
-- so the buffer line is full when its request is queued.
ruleset slot: slot_t do
  rule "writeback request"
    eviction.waiting
    & buffer[slot].state = BUFFER_FREE
    & request_count < REQUEST_QUEUE_DEPTH
  ==>
  begin
    buffer[slot].state := BUFFER_FULL;
    buffer[slot].line := eviction.line;
    buffer[slot].data := eviction.data;
    push_write(slot);
    clear_eviction();
  end;
end;

ruleset miss: miss_t do
  rule "refill write and replay"
    misses[miss].state = MISS_REFILL
    & refill[miss].beats = BEAT_COUNT
  ==>
  var way: way_t;
  begin
    way := misses[miss].way;
    assert !ways[way].valid "refill into a valid way";
    assert !hit(misses[miss].line) "refill of a line already in the bank";
    ways[way].valid := true;
    ways[way].dirty := false;
    ways[way].line := misses[miss].line;
    ways[way].data := refill[miss].data;
    execute_on(way, misses[miss].op);
    clear_miss(miss);
  end;
end;

rule "flush acknowledgement"
  flush_wait.pending
  & !writeback_pending()
  & (!FLUSH_WAITS_OWN_WRITEBACK | !eviction.waiting)
==>
begin
  if !flush_wait.stored then
    assert memory[flush_wait.line] = latest[flush_wait.line]
      "flush acknowledged before memory holds the line";
  end;
  clear_flush_wait();
end;

-- Memory port, block side

rule "mem_req transfer"
  request_count > 0
  & fabric_count < FABRIC_DEPTH
  & (!requests[0].write | buffer[requests[0].slot].state = BUFFER_FULL)
==>
var line: line_t;
    id: miss_t;
    slot: slot_t;
begin
  if requests[0].write then
    slot := requests[0].slot;
    buffer[slot].state := BUFFER_SENT;
    bursts[burst_count] := slot;
    burst_count := burst_count + 1;
    fabric[fabric_count].write := true;
    fabric[fabric_count].line := buffer[slot].line;
    fabric[fabric_count].beats := 0;
  else
    id := requests[0].id;
    line := misses[id].line;
    for s: slot_t do
      assert !(buffer[s].state = BUFFER_FULL & buffer[s].line = line)
        "read request overtakes a writeback of the same line";
    end;
    assert !(eviction.waiting & eviction.line = line)
      "read request overtakes an eviction of the same line";
    cover "read issued while a writeback of its line is still going out"
      exists s: slot_t do buffer[s].state = BUFFER_SENT & buffer[s].line = line end;
    assert !responses[id].active
      & !(exists i: 0..FABRIC_DEPTH - 1 do
            i < fabric_count & !fabric[i].write & fabric[i].id = id
          end)
      "read id reused while outstanding";
    fabric[fabric_count].write := false;
    fabric[fabric_count].line := line;
    fabric[fabric_count].id := id;
  end;
  fabric_count := fabric_count + 1;
  pop_request();
end;

-- The fabric takes a beat into the oldest write whose burst is open and
-- commits the line to memory on the last beat.
rule "mem_wb transfer"
  burst_count > 0
==>
var slot: slot_t;
    open: 0..FABRIC_DEPTH;
begin
  slot := bursts[0];
  open := FABRIC_DEPTH;
  for i := FABRIC_DEPTH - 1 to 0 by -1 do
    if i < fabric_count & fabric[i].write & fabric[i].beats < BEAT_COUNT then
      open := i;
    end;
  end;
  if open = FABRIC_DEPTH then
    error "writeback beat without an open burst";
  end;
  if fabric[open].line != buffer[slot].line then
    error "writeback beat taken for another line";
  end;
  fabric[open].beats := fabric[open].beats + 1;
  buffer[slot].beats := buffer[slot].beats + 1;
  if buffer[slot].beats = BEAT_COUNT then
    memory[buffer[slot].line] := buffer[slot].data;
    free_slot(slot);
    pop_burst();
  end;
end;

ruleset id: miss_t do
  rule "mem_rf transfer"
    responses[id].active
  ==>
  begin
    if misses[id].state = MISS_REFILL & refill[id].beats < BEAT_COUNT then
      if responses[id].line != misses[id].line then
        error "refill beat taken for another line";
      end;
      cover "refill beats of two ids interleave"
        exists other: miss_t do
          other != id & responses[other].active & responses[other].beats > 0
        end;
      refill[id].beats := refill[id].beats + 1;
      refill[id].data := responses[id].data;
    elsif FABRIC_RESET then
      error "refill beat for an id with no outstanding read";
    end;
    responses[id].beats := responses[id].beats + 1;
    if responses[id].beats = BEAT_COUNT then
      clear_response(id);
    end;
  end;
end;

-- Fabric

-- The fabric may answer reads out of order, but never ahead of an older
-- write of the same line that it has not fully received.
ruleset index: 0..FABRIC_DEPTH - 1 do
  rule "fabric completes a write"
    index < fabric_count
    & fabric[index].write
    & fabric[index].beats = BEAT_COUNT
  ==>
  begin
    remove_fabric(index);
  end;

  rule "fabric serves a read"
    index < fabric_count
    & !fabric[index].write
    & !responses[fabric[index].id].active
    & !(exists i: 0..FABRIC_DEPTH - 1 do
          i < index & fabric[i].write & fabric[i].line = fabric[index].line
          & fabric[i].beats < BEAT_COUNT
        end)
  ==>
  var id: miss_t;
  begin
    id := fabric[index].id;
    responses[id].active := true;
    responses[id].line := fabric[index].line;
    responses[id].data := memory[fabric[index].line];
    responses[id].beats := 0;
    remove_fabric(index);
  end;
end;

-- Reset

rule "rst_n"
  !draining
==>
begin
  cover "reset with a writeback burst open"
    exists s: slot_t do buffer[s].state = BUFFER_SENT & buffer[s].beats > 0 end;
  cover "reset with a refill partly received"
    exists m: miss_t do refill[m].beats > 0 end;
  clear_block();
  if FABRIC_RESET then
    clear_fabric();
  end;
  for l: line_t do
    latest[l] := memory[l];
  end;
end;

-- Properties

cover "eviction waits for a writeback line"
  eviction.waiting & forall s: slot_t do buffer[s].state != BUFFER_FREE end;

cover "two misses outstanding"
  busy_misses() = MISS_COUNT;

invariant "one valid copy of a line"
  forall l: line_t do copies(l) <= 1 end;

invariant "one owner of a line"
  forall l: line_t do owners(l) <= 1 end;

invariant "the owner holds the latest data"
  forall l: line_t do owner_holds_latest(l) end;

-- Deadlock

-- Once traffic stops, a state whose every successor is itself cannot
-- answer its requests, and the checker reports it as a deadlock.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "all requests answered"
  draining & outstanding() = 0
==>
begin
  finished := !finished;
end;
