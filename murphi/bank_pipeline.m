-- Bank pipeline of one set, one rule firing per clock edge

const
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  VALUE_COUNT: 2;
  MISS_COUNT: 2;
  QUEUE_DEPTH: 2;
  COMMAND_LIMIT: 2;
  SEQUENCE_DEPTH: 4;
  BUFFER_LINES: 2;
  REFILL_CYCLES: 2;
  READOUT_ROWS: 2;

  -- rules under test, false only to reproduce a counterexample
  SWEEP_WAITS_FOR_MISS: true;
  FLUSH_MISS_WAITS_FOR_WRITEBACK: true;
  VICTIM_FROM_LOOKUP: true;

type
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(WAY_COUNT);
  value_t: 0..VALUE_COUNT - 1;
  miss_t: 0..MISS_COUNT - 1;
  op_t: enum { LOAD, STORE, FLUSH, SWEEP };

  tag_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
  end;

  command_t: record
    op: op_t;
    line: line_t;
    expected: value_t;
  end;

  -- READ: read request waiting in the bank's request order, REFILL: read
  -- accepted, WRITE: refill being written, REPLAY: waiting to issue again
  miss_state_t: enum { MISS_IDLE, MISS_READ, MISS_REFILL, MISS_WRITE, MISS_REPLAY };

  miss_entry_t: record
    state: miss_state_t;
    op: op_t;
    line: line_t;
    way: way_t;
    expected: value_t;
    available: boolean;
    refill_data: value_t;
  end;

  -- the one command of the set between its lookup and its last access
  pipeline_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    expected: value_t;
    replay: boolean;
    step: 0..3;
    hit: boolean;
    way: way_t;
    dirty: boolean;
    data: value_t;
    tags: array[way_t] of tag_t;
    disabled: array[way_t] of boolean;
    miss: miss_t;
  end;

  request_t: record
    write: boolean;
    way: way_t;
    line: line_t;
    data: value_t;
    miss: miss_t;
  end;

  buffer_entry_t: record
    full: boolean;
    line: line_t;
    data: value_t;
  end;

  refill_state_t: enum { REFILL_IDLE, REFILL_REQUEST, REFILL_WRITE };

  flush_wait_t: record
    pending: boolean;
    line: line_t;
    missed: boolean;
    stored: boolean;
  end;

var
  -- tag and data SRAMs of the set
  tags: array[way_t] of tag_t;
  data: array[way_t] of value_t;

  -- pseudo-LRU of the set, pointing at the next victim
  lru: way_t;

  -- register port
  disabled: array[way_t] of boolean;
  swept: array[way_t] of boolean;
  register_written: boolean;

  -- crossbar register and command queue
  incoming: command_t;
  incoming_valid: boolean;
  queue: array[0..QUEUE_DEPTH - 1] of command_t;
  queue_count: 0..QUEUE_DEPTH;

  pipeline: pipeline_t;
  misses: array[miss_t] of miss_entry_t;
  flush_wait: flush_wait_t;

  -- memory requests in the order they arose
  requests: array[0..SEQUENCE_DEPTH - 1] of request_t;
  request_count: 0..SEQUENCE_DEPTH;
  head_accepted: boolean;
  reading: boolean;
  readout_row: 0..READOUT_ROWS;

  refill_state: refill_state_t;
  refill_miss: miss_t;
  refill_cycle: 0..REFILL_CYCLES;

  -- top writeback buffer, drained in order
  buffer: array[0..BUFFER_LINES - 1] of buffer_entry_t;
  buffer_count: 0..BUFFER_LINES;

  memory: array[line_t] of value_t;

  -- value each line holds after the last store granted, and after the
  -- last store written
  granted: array[line_t] of value_t;
  latest: array[line_t] of value_t;

  -- no new command or register write from here on
  draining: boolean;
  finished: boolean;

-- Queries

function holds_line(way: way_t; line: line_t): boolean;
begin
  return tags[way].valid & tags[way].line = line;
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

function way_held(way: way_t): boolean;
begin
  return exists m: miss_t do
    misses[m].state != MISS_IDLE & misses[m].way = way
  end;
end;

function line_has_miss(line: line_t): boolean;
begin
  return exists m: miss_t do
    misses[m].state != MISS_IDLE & misses[m].line = line
  end;
end;

function free_miss(): boolean;
begin
  return exists m: miss_t do misses[m].state = MISS_IDLE end;
end;

function eligible(way: way_t): boolean;
begin
  return !disabled[way] & !way_held(way);
end;

-- step of the last tag or data access of the command in the pipeline
function last_access(): 0..3;
begin
  if pipeline.op = SWEEP | pipeline.op = FLUSH then
    if pipeline.hit then
      return 2;
    end;
    return 0;
  end;
  if pipeline.hit then
    return 3;
  end;
  return 2;
end;

-- the same-set hold: nothing else may use the SRAMs until the command in
-- the pipeline has made its last access
function sram_free(): boolean;
begin
  return !pipeline.valid | last_access() <= pipeline.step;
end;

-- Select chooses among the ways that were enabled at lookup, because the
-- issue check saw those.  A WAY_DISABLE write acknowledged in between
-- must not leave the miss without a way.
function victim_allowed(way: way_t): boolean;
begin
  if VICTIM_FROM_LOOKUP then
    return !pipeline.disabled[way] & !way_held(way);
  end;
  return eligible(way);
end;

function selecting_miss(): boolean;
begin
  return pipeline.valid
    & pipeline.step = 0
    & !pipeline.hit
    & !pipeline.replay
    & (pipeline.op = LOAD | pipeline.op = STORE);
end;

function refill_ready(miss: miss_t): boolean;
begin
  return misses[miss].state = MISS_REFILL & misses[miss].available;
end;

function acceptable(): boolean;
begin
  if request_count = 0 then
    return false;
  end;
  if requests[0].write then
    return !head_accepted & buffer_count < BUFFER_LINES;
  end;
  return true;
end;

function writeback_queued(line: line_t): boolean;
begin
  return (exists i: 0..SEQUENCE_DEPTH - 1 do
            i < request_count & requests[i].write & requests[i].line = line
          end)
    | (exists i: 0..BUFFER_LINES - 1 do
         i < buffer_count & buffer[i].line = line
       end);
end;

function writeback_pending(): boolean;
begin
  return buffer_count > 0;
end;

function sweep_wanted(way: way_t): boolean;
begin
  return disabled[way] & !swept[way];
end;

function sweep_allowed(way: way_t): boolean;
begin
  return sweep_wanted(way)
    & (!SWEEP_WAITS_FOR_MISS | !way_held(way))
    & request_count < SEQUENCE_DEPTH;
end;

function head_allowed(): boolean;
var op: op_t;
begin
  if queue_count = 0 then
    return false;
  end;
  op := queue[0].op;
  if line_has_miss(queue[0].line) then
    return false;
  end;
  if op = FLUSH then
    return !flush_wait.pending
      & !(pipeline.valid & pipeline.op = FLUSH)
      & request_count < SEQUENCE_DEPTH;
  end;
  return free_miss()
    & (exists w: way_t do eligible(w) end)
    & request_count + 2 <= SEQUENCE_DEPTH;
end;

function owners(line: line_t): 0..WAY_COUNT + SEQUENCE_DEPTH + BUFFER_LINES;
var count: 0..WAY_COUNT + SEQUENCE_DEPTH + BUFFER_LINES;
begin
  count := 0;
  for w: way_t do
    if holds_line(w, line) & tags[w].dirty then
      count := count + 1;
    end;
  end;
  for i := 0 to SEQUENCE_DEPTH - 1 do
    if i < request_count & requests[i].write & requests[i].line = line then
      count := count + 1;
    end;
  end;
  -- a line still being read out is counted in the request order
  for i := 0 to BUFFER_LINES - 1 do
    if i < buffer_count & buffer[i].full & buffer[i].line = line then
      count := count + 1;
    end;
  end;
  return count;
end;

function owner_holds_latest(line: line_t): boolean;
begin
  for w: way_t do
    if holds_line(w, line) & data[w] != latest[line] then
      return false;
    end;
  end;
  for i := 0 to SEQUENCE_DEPTH - 1 do
    if i < request_count & requests[i].write & requests[i].line = line
       & requests[i].data != latest[line] then
      return false;
    end;
  end;
  for i := 0 to BUFFER_LINES - 1 do
    if i < buffer_count & buffer[i].full & buffer[i].line = line
       & buffer[i].data != latest[line] then
      return false;
    end;
  end;
  if owners(line) = 0 then
    return memory[line] = latest[line];
  end;
  return true;
end;

function commands_in_bank(): 0..QUEUE_DEPTH + MISS_COUNT + 3;
var count: 0..QUEUE_DEPTH + MISS_COUNT + 3;
begin
  count := queue_count;
  if incoming_valid then
    count := count + 1;
  end;
  if pipeline.valid & pipeline.op != SWEEP then
    count := count + 1;
  end;
  for m: miss_t do
    if misses[m].state != MISS_IDLE then
      count := count + 1;
    end;
  end;
  if flush_wait.pending then
    count := count + 1;
  end;
  return count;
end;

function busy(): boolean;
begin
  return incoming_valid
    | queue_count > 0
    | pipeline.valid
    | (exists m: miss_t do misses[m].state != MISS_IDLE end)
    | flush_wait.pending
    | request_count > 0
    | refill_state != REFILL_IDLE
    | (exists w: way_t do sweep_wanted(w) end);
end;

-- Updates

procedure clear_pipeline();
begin
  undefine pipeline;
  pipeline.valid := false;
end;

procedure clear_miss(miss: miss_t);
begin
  undefine misses[miss];
  misses[miss].state := MISS_IDLE;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure push_write(way: way_t; line: line_t);
begin
  assert request_count < SEQUENCE_DEPTH "request order overflow";
  requests[request_count].write := true;
  requests[request_count].way := way;
  requests[request_count].line := line;
  requests[request_count].data := data[way];
  request_count := request_count + 1;
end;

procedure push_read(miss: miss_t);
begin
  assert request_count < SEQUENCE_DEPTH "request order overflow";
  requests[request_count].write := false;
  requests[request_count].miss := miss;
  request_count := request_count + 1;
end;

procedure point_lru_away(way: way_t);
begin
  for w: way_t do
    if w != way then
      lru := w;
    end;
  end;
end;

procedure pop_request();
begin
  for i := 0 to SEQUENCE_DEPTH - 2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[SEQUENCE_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure pop_buffer();
begin
  for i := 0 to BUFFER_LINES - 2 do
    buffer[i] := buffer[i + 1];
  end;
  undefine buffer[BUFFER_LINES - 1];
  buffer_count := buffer_count - 1;
end;

procedure invalidate(way: way_t);
begin
  tags[way].valid := false;
  tags[way].dirty := false;
  undefine tags[way].line;
end;

-- rows of an invalid way are kept only while a writeback still reads them
procedure forget_rows(way: way_t);
begin
  if !tags[way].valid
     & !(exists i: 0..SEQUENCE_DEPTH - 1 do
           i < request_count & requests[i].write & requests[i].way = way
         end) then
    undefine data[way];
  end;
end;

procedure finish_sweep(way: way_t);
begin
  if disabled[way] then
    swept[way] := true;
  end;
end;

procedure set_flush_wait(line: line_t; missed: boolean);
begin
  flush_wait.pending := true;
  flush_wait.line := line;
  flush_wait.missed := missed;
  flush_wait.stored := false;
end;

startstate "reset"
begin
  for w: way_t do
    invalidate(w);
    undefine data[w];
    disabled[w] := false;
    swept[w] := false;
    lru := w;
  end;
  undefine incoming;
  incoming_valid := false;
  undefine queue;
  queue_count := 0;
  clear_pipeline();
  for m: miss_t do
    clear_miss(m);
  end;
  undefine flush_wait;
  flush_wait.pending := false;
  undefine requests;
  request_count := 0;
  head_accepted := false;
  reading := false;
  readout_row := 0;
  refill_state := REFILL_IDLE;
  undefine refill_miss;
  refill_cycle := 0;
  undefine buffer;
  buffer_count := 0;
  for l: line_t do
    memory[l] := 0;
    granted[l] := 0;
    latest[l] := 0;
  end;
  register_written := false;
  draining := false;
  finished := false;
end;

-- Cores, arbiter and crossbar

ruleset op: op_t; line: line_t do
  rule "command granted"
    !draining
    & op != SWEEP
    & !incoming_valid
    & queue_count < QUEUE_DEPTH
    & commands_in_bank() < COMMAND_LIMIT
  ==>
  begin
    incoming.op := op;
    incoming.line := line;
    if op = LOAD then
      incoming.expected := granted[line];
    elsif op = STORE then
      granted[line] := (granted[line] + 1) % VALUE_COUNT;
      incoming.expected := granted[line];
    end;
    incoming_valid := true;
  end;
end;

-- Memory and the top's buffers

ruleset miss: miss_t do
  rule "refill line complete in the top buffer"
    misses[miss].state = MISS_REFILL
    & !misses[miss].available
    & !(exists i: 0..BUFFER_LINES - 1 do
          i < buffer_count & buffer[i].line = misses[miss].line
        end)
  ==>
  begin
    misses[miss].available := true;
    misses[miss].refill_data := memory[misses[miss].line];
  end;
end;

rule "writeback line sent to memory"
  buffer_count > 0 & buffer[0].full
==>
begin
  memory[buffer[0].line] := buffer[0].data;
  pop_buffer();
end;

-- Register port

-- A write acknowledged between two edges takes effect at the second.
ruleset way: way_t; value: boolean do
  rule "WAY_DISABLE write"
    !draining
    & !register_written
    & disabled[way] != value
    & !(value & forall w: way_t do w = way | disabled[w] end)
  ==>
  begin
    cover "a way is disabled while a miss holds it"
      value & way_held(way);
    disabled[way] := value;
    swept[way] := false;
    register_written := true;
  end;
end;

-- Clock edge

ruleset mreq_ready: boolean; grant: boolean do
  rule "clock"
    (!mreq_ready | acceptable())
    & (!grant | refill_state = REFILL_REQUEST)
  ==>
  var tag_access: array[way_t] of 0..4;
      data_access: array[way_t] of 0..4;
      start_refill: boolean;
      start_readout: boolean;
      may_issue: boolean;
      acknowledge: boolean;
      ready_miss: miss_t;
      replay_miss: miss_t;
      sweep_way: way_t;
      victim: way_t;
      found: boolean;
      issue_replay: boolean;
      issue_sweep: boolean;
      issue_head: boolean;
      miss: miss_t;
      way: way_t;
      value: value_t;
      snapshot: tag_t;
  begin
    for w: way_t do
      tag_access[w] := 0;
      data_access[w] := 0;
    end;

    -- decisions on the registers before the edge
    start_refill := false;
    if refill_state = REFILL_IDLE & !reading & sram_free() then
      for m: miss_t do
        if !start_refill & refill_ready(m) then
          start_refill := true;
          ready_miss := m;
        end;
      end;
    end;
    start_readout := !start_refill
      & request_count > 0 & requests[0].write & head_accepted
      & !reading & refill_state = REFILL_IDLE & sram_free();
    may_issue := sram_free() & refill_state = REFILL_IDLE & !reading
      & !start_refill & !start_readout;
    issue_replay := false;
    issue_sweep := false;
    issue_head := false;
    if may_issue then
      for m: miss_t do
        if !issue_replay & misses[m].state = MISS_REPLAY then
          issue_replay := true;
          replay_miss := m;
        end;
      end;
      if !issue_replay then
        for w: way_t do
          if !issue_sweep & sweep_allowed(w)
             & !(pipeline.valid & pipeline.op = SWEEP & pipeline.way = w) then
            issue_sweep := true;
            sweep_way := w;
          end;
        end;
      end;
      issue_head := !issue_replay & !issue_sweep & head_allowed();
    end;
    acknowledge := flush_wait.pending
      & (!FLUSH_MISS_WAITS_FOR_WRITEBACK & flush_wait.missed
         | !writeback_pending()
           & !exists i: 0..SEQUENCE_DEPTH - 1 do
                i < request_count & requests[i].write
              end);

    -- memory request accepted by the top
    if mreq_ready then
      if requests[0].write then
        head_accepted := true;
        buffer[buffer_count].full := false;
        buffer[buffer_count].line := requests[0].line;
        buffer_count := buffer_count + 1;
      else
        miss := requests[0].miss;
        assert !exists i: 0..SEQUENCE_DEPTH - 1 do
                 i < request_count & requests[i].write
                 & requests[i].line = misses[miss].line
               end
          "read request overtakes a writeback of the same line";
        misses[miss].state := MISS_REFILL;
        pop_request();
      end;
    end;

    -- writeback read-out, one row per edge
    if reading then
      way := requests[0].way;
      data_access[way] := data_access[way] + 1;
      assert data[way] = requests[0].data "writeback reads overwritten rows";
      readout_row := readout_row + 1;
      if readout_row = READOUT_ROWS then
        buffer[buffer_count - 1].full := true;
        buffer[buffer_count - 1].data := requests[0].data;
        pop_request();
        head_accepted := false;
        reading := false;
        readout_row := 0;
        forget_rows(way);
      end;
    end;

    -- refill write, tag written with the last half-beat
    if refill_state = REFILL_WRITE
       | refill_state = REFILL_REQUEST & grant then
      miss := refill_miss;
      way := misses[miss].way;
      data_access[way] := data_access[way] + 1;
      if refill_state = REFILL_REQUEST then
        data[way] := misses[miss].refill_data;
        misses[miss].state := MISS_WRITE;
        refill_state := REFILL_WRITE;
      end;
      refill_cycle := refill_cycle + 1;
      if refill_cycle = REFILL_CYCLES then
        assert !tags[way].valid "refill into a valid way";
        assert copies(misses[miss].line) = 0 "refill of a line already in the bank";
        tag_access[way] := tag_access[way] + 1;
        tags[way].valid := true;
        tags[way].dirty := false;
        tags[way].line := misses[miss].line;
        misses[miss].state := MISS_REPLAY;
        misses[miss].available := false;
        undefine misses[miss].refill_data;
        refill_state := REFILL_IDLE;
        undefine refill_miss;
        refill_cycle := 0;
      end;
    end;

    -- command in the pipeline
    if pipeline.valid then
      pipeline.step := pipeline.step + 1;
      switch pipeline.op
      case LOAD, STORE:
        if pipeline.hit then
          way := pipeline.way;
          if pipeline.step = 1 then
            point_lru_away(way);
          end;
          if pipeline.op = LOAD then
            data_access[way] := data_access[way] + 1;
            assert data[way] = pipeline.expected "load returns stale data";
          elsif pipeline.step = 2 & !pipeline.dirty then
            tag_access[way] := tag_access[way] + 1;
            tags[way].dirty := true;
          elsif pipeline.step = 3 then
            value := (pipeline.data + 1) % VALUE_COUNT;
            assert value = pipeline.expected "store merges into stale data";
            data_access[way] := data_access[way] + 1;
            data[way] := value;
            latest[pipeline.line] := value;
            if flush_wait.pending & flush_wait.line = pipeline.line then
              flush_wait.stored := true;
            end;
          end;
          if pipeline.step = 3 then
            clear_pipeline();
          end;
        elsif pipeline.step = 1 then
          -- select: miss register, and the victim by pseudo-LRU
          assert free_miss() "miss without a free miss register";
          found := victim_allowed(lru);
          if found then
            victim := lru;
          else
            for w: way_t do
              if victim_allowed(w) then
                found := true;
                victim := w;
              end;
            end;
          end;
          assert found "miss without a victim way";
          point_lru_away(victim);
          miss := 0;
          while misses[miss].state != MISS_IDLE do
            miss := miss + 1;
          end;
          misses[miss].state := MISS_READ;
          misses[miss].op := pipeline.op;
          misses[miss].line := pipeline.line;
          misses[miss].way := victim;
          misses[miss].expected := pipeline.expected;
          misses[miss].available := false;
          pipeline.miss := miss;
          pipeline.way := victim;
        else
          -- victim invalidated at once, its writeback ordered before the read
          way := pipeline.way;
          snapshot := pipeline.tags[way];
          tag_access[way] := tag_access[way] + 1;
          invalidate(way);
          if snapshot.valid & snapshot.dirty then
            cover "a miss evicts a dirty line" true;
            push_write(way, snapshot.line);
          end;
          forget_rows(way);
          push_read(pipeline.miss);
          clear_pipeline();
        end;
      case FLUSH, SWEEP:
        if !pipeline.hit then
          if pipeline.op = FLUSH then
            cover "flush misses while its line waits to be written back"
              writeback_queued(pipeline.line);
            set_flush_wait(pipeline.line, true);
          else
            finish_sweep(pipeline.way);
          end;
          clear_pipeline();
        elsif pipeline.step = 2 then
          way := pipeline.way;
          tag_access[way] := tag_access[way] + 1;
          invalidate(way);
          if pipeline.dirty then
            push_write(way, pipeline.line);
          end;
          forget_rows(way);
          if pipeline.op = FLUSH then
            set_flush_wait(pipeline.line, false);
          else
            finish_sweep(way);
          end;
          clear_pipeline();
        end;
      end;
    end;

    -- flush acknowledgement
    if acknowledge then
      if !flush_wait.stored then
        assert memory[flush_wait.line] = latest[flush_wait.line]
          "flush acknowledged before memory holds the line";
      end;
      undefine flush_wait;
      flush_wait.pending := false;
    end;

    -- rf_req, read-out start, or issue into lookup
    if start_refill then
      refill_state := REFILL_REQUEST;
      refill_miss := ready_miss;
    end;
    if start_readout then
      reading := true;
    end;
    if issue_replay | issue_sweep | issue_head then
      assert !pipeline.valid "two commands of one set between lookup and last access";
      pipeline.valid := true;
      pipeline.step := 0;
      pipeline.replay := issue_replay;
      if issue_replay then
        pipeline.op := misses[replay_miss].op;
        pipeline.line := misses[replay_miss].line;
        pipeline.expected := misses[replay_miss].expected;
        clear_miss(replay_miss);
      elsif issue_sweep then
        pipeline.op := SWEEP;
        pipeline.way := sweep_way;
      else
        pipeline.op := queue[0].op;
        pipeline.line := queue[0].line;
        if pipeline.op != FLUSH then
          pipeline.expected := queue[0].expected;
        end;
        pop_queue();
      end;

      -- lookup reads every tag row and every way's beat
      for w: way_t do
        tag_access[w] := tag_access[w] + 1;
        data_access[w] := data_access[w] + 1;
      end;
      if pipeline.op = SWEEP then
        pipeline.hit := tags[sweep_way].valid;
        if pipeline.hit then
          pipeline.line := tags[sweep_way].line;
          pipeline.dirty := tags[sweep_way].dirty;
        end;
      else
        pipeline.hit := false;
        for w: way_t do
          if holds_line(w, pipeline.line) & !swept[w] then
            pipeline.hit := true;
            pipeline.way := w;
            pipeline.dirty := tags[w].dirty;
            pipeline.data := data[w];
          end;
        end;
        if pipeline.replay then
          assert pipeline.hit "replayed request misses";
        end;
        if pipeline.hit & pipeline.op = LOAD then
          assert pipeline.data = pipeline.expected "load returns stale data";
        end;
        if !pipeline.hit & pipeline.op != FLUSH then
          pipeline.tags := tags;
          pipeline.disabled := disabled;
        end;
      end;
    end;

    -- crossbar register into the command queue
    if incoming_valid then
      queue[queue_count] := incoming;
      queue_count := queue_count + 1;
      undefine incoming;
      incoming_valid := false;
    end;

    for w: way_t do
      assert tag_access[w] <= 1 & data_access[w] <= 1 "SRAM port conflict";
    end;
    register_written := false;
  end;
end;

-- Deadlock

-- Once traffic stops, a state whose every successor is itself cannot
-- answer its commands, and the checker reports it as a deadlock.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "everything answered"
  draining & !busy()
==>
begin
  finished := !finished;
end;

-- Properties

invariant "one valid copy of a line"
  forall l: line_t do copies(l) <= 1 end;

invariant "a swept way is empty"
  forall w: way_t do !swept[w] | !tags[w].valid end;

invariant "one owner of a line"
  forall l: line_t do owners(l) <= 1 end;

invariant "the owner holds the latest data"
  forall l: line_t do owner_holds_latest(l) end;

cover "a load hits while a miss is outstanding"
  pipeline.valid & pipeline.op = LOAD & pipeline.hit & !pipeline.replay
  & exists m: miss_t do misses[m].state = MISS_REFILL end;

cover "two misses outstanding"
  forall m: miss_t do misses[m].state != MISS_IDLE end;

cover "a refill waits for the writeback read-out"
  reading & exists m: miss_t do refill_ready(m) end;

cover "the sweep of a way waits for the miss that holds it"
  exists w: way_t do sweep_wanted(w) & way_held(w) end;
