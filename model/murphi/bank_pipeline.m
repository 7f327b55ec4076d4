-- ----------------------------------------------------------------------------
-- bank_pipeline.m  Cache bank hit pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  TILE_COUNT: 3;
  JOB_COUNT: 2;
  WORD_COUNT: 4;
  LOOP_CYCLES: 6;

  -- protocol switches
  HELD_PRIORITY: true;
  PASS_END_DRAIN: true;
  FLUSH_WAITS_IDLE: true;

  -- The tag SRAM is a macro of its own, so the tag can be written in the
  -- cycle of the last data word instead of the cycle after it.
  TAG_WITH_LAST_WORD: false;

  -- One round-robin pointer for each cycle of the loop, in place of one
  -- pointer for the bank.
  LOOP_POINTERS: false;

  -- Times one request may be refused while the bank serves DATA to
  -- other tiles. Zero turns the check off.
  BYPASS_LIMIT: 0;

  -- false: the liveness property holds trivially. Its proof over two jobs
  -- takes far longer than the state search, so it runs on one job.
  LIVENESS_CHECK: true;

type
  Tile: 0..TILE_COUNT-1;
  Line: scalarset(2);
  Version: 0..JOB_COUNT-1;
  Word: 0..WORD_COUNT-1;
  WriteCount: 0..WORD_COUNT;
  LoopCycle: 0..LOOP_CYCLES-1;
  BypassCount: 0..BYPASS_LIMIT;

  EntryState: enum {ENTRY_FREE, ENTRY_WAITING, ENTRY_DRAINING};
  EntryRecord: record
    state: EntryState;
    line: Line;
    bypasses: BypassCount;
  end;

  Request: record
    valid: boolean;
    line: Line;
  end;

  Answer: enum {NO_ANSWER, DATA, RETRY, NACK};
  Response: record
    kind: Answer;
    line: Line;
    version: Version;
  end;

  SramOperation: enum {SRAM_IDLE, SRAM_READ, SRAM_PROBE, SRAM_WRITE, SRAM_CLEAR};
  SramInput: record
    operation: SramOperation;
    tile: Tile;
    line: Line;
    hit: boolean;
    version: Version;
  end;

  BankResponse: record
    kind: Answer;
    tile: Tile;
    line: Line;
    version: Version;
  end;

  MissState: enum {FREE, FILLING, HELD};
  MissRecord: record
    state: MissState;
    has_requester: boolean;
    requester: Tile;
    line: Line;
  end;

  FillState: enum {NO_FILL, FILL_REQUESTED, FILL_WRITING};
  FillRecord: record
    state: FillState;
    line: Line;
    version: Version;
    written: WriteCount;
  end;

  Phase: enum {RUNNING, BETWEEN_JOBS};

var
  -- tiles and spine
  entries: array[Tile] of EntryRecord;
  tile_request: array[Tile] of Request;
  spine_request: array[Tile] of Request;
  probe_request: Request;

  -- The column register beside the bank and the spine's own copy at edge 2
  -- hold the same request, so one variable stands for both.
  column_request: array[Tile] of Request;
  column_probe: Request;
  spine_edge_3: array[Tile] of Request;
  spine_edge_4: array[Tile] of Request;
  tile_response: array[Tile] of Response;

  -- bank pipeline
  sram_input: SramInput;
  bank_response: BankResponse;
  loop_cycle: LoopCycle;
  pointer: array[LoopCycle] of Tile;

  -- bank tables
  tag: record
    valid: boolean;
    line: Line;
    version: Version;
  end;
  words: array[Word] of record
    line: Line;
    version: Version;
  end;
  miss: MissRecord;
  fill: FillRecord;
  clear_pending: boolean;

  -- host and memory
  phase: Phase;
  job: Version;
  memory_version: Version;
  matrix_written: boolean;
  flushed: boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure ClearRequest(var request: Request);
begin
  request.valid := false;
  undefine request.line;
end;

procedure SetRequest(var request: Request; line: Line);
begin
  request.valid := true;
  request.line := line;
end;

procedure ClearResponse(var response: Response);
begin
  response.kind := NO_ANSWER;
  undefine response.line;
  undefine response.version;
end;

procedure ClearSram(var input: SramInput);
begin
  input.operation := SRAM_IDLE;
  undefine input.tile;
  undefine input.line;
  undefine input.hit;
  undefine input.version;
end;

procedure ClearBankResponse(var response: BankResponse);
begin
  response.kind := NO_ANSWER;
  undefine response.tile;
  undefine response.line;
  undefine response.version;
end;

procedure FreeEntry(var record_: EntryRecord);
begin
  record_.state := ENTRY_FREE;
  undefine record_.line;
  undefine record_.bypasses;
end;

procedure FreeMiss();
begin
  miss.state := FREE;
  undefine miss.has_requester;
  undefine miss.requester;
  undefine miss.line;
end;

procedure StartFill(has_requester: boolean; requester: Tile; line: Line);
begin
  assert fill.state = NO_FILL "second fill while one is outstanding";
  miss.state := FILLING;
  miss.has_requester := has_requester;
  if has_requester then
    miss.requester := requester;
  else
    undefine miss.requester;
  end;
  miss.line := line;

  -- The fabric is taken to read memory when the request leaves, which is
  -- the earliest and so the worst case for a later matrix change.
  fill.state := FILL_REQUESTED;
  fill.line := line;
  fill.version := memory_version;
  undefine fill.written;
end;

-- Loads a read into the SRAM inputs. The macro samples the arrays at this
-- edge, so the tag compare result and the data are taken here and used at
-- the next edge.
procedure LoadRead(var input: SramInput; operation: SramOperation; tile: Tile; line: Line);
begin
  input.operation := operation;
  if operation = SRAM_READ then
    input.tile := tile;
  else
    undefine input.tile;
  end;
  input.line := line;
  input.hit := tag.valid & tag.line = line;
  if input.hit then
    for w: Word do
      if words[w].line != line | words[w].version != tag.version then
        error "hit on a line whose data is not all written";
      end;
    end;
    input.version := tag.version;
  else
    undefine input.version;
  end;
end;

procedure WriteTag();
begin
  tag.valid := true;
  tag.line := fill.line;
  tag.version := fill.version;
  if miss.has_requester then
    miss.state := HELD;
  else
    FreeMiss();
  end;
  fill.state := NO_FILL;
  undefine fill.line;
  undefine fill.version;
  undefine fill.written;
end;

function TileIdle(t: Tile): boolean;
begin
  return entries[t].state = ENTRY_FREE
       & !tile_request[t].valid
       & !spine_request[t].valid
       & !column_request[t].valid
       & !spine_edge_3[t].valid
       & !spine_edge_4[t].valid
       & tile_response[t].kind = NO_ANSWER;
end;

function SliceIdle(): boolean;
begin
  if FLUSH_WAITS_IDLE then
    return fill.state = NO_FILL
         & !probe_request.valid
         & !column_probe.valid
         & sram_input.operation != SRAM_PROBE;
  else
    return true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
var
  next_tile_request: array[Tile] of Request;
  next_tile_response: array[Tile] of Response;
  next_sram: SramInput;
  next_bank_response: BankResponse;
  held_request: boolean;
  held_tile: Tile;
  granted: Tile;
  has_grant: boolean;
  candidate: Tile;
  slot: LoopCycle;
begin

  -- edge 6: FIFO write or repeat
  for t: Tile do
    ClearRequest(next_tile_request[t]);
    if tile_response[t].kind != NO_ANSWER then
      alias record_: entries[t] do
        if record_.state = ENTRY_FREE then
          error "answer for a free entry";
        end;
        if record_.line != tile_response[t].line then
          error "answer for another request of the entry";
        end;

        if tile_response[t].kind = DATA then
          if tile_response[t].version != memory_version then
            error "DATA from a stale line";
          end;
          FreeEntry(record_);
        else
          if BYPASS_LIMIT > 0 then
            if tile_response[t].kind = RETRY then
              record_.bypasses := 0;
            elsif exists u: Tile do u != t & tile_response[u].kind = DATA end then
              if record_.bypasses = BYPASS_LIMIT then
                error "request bypassed more often than the limit";
              end;
              record_.bypasses := record_.bypasses + 1;
            end;
          end;
          SetRequest(next_tile_request[t], record_.line);
        end;
      end;
    end;
  end;

  -- edge 5: response select beside each tile
  for t: Tile do
    ClearResponse(next_tile_response[t]);
    if bank_response.kind != NO_ANSWER then
      if bank_response.tile = t & !spine_edge_4[t].valid then
        error "bank response with no request beside the tile";
      end;
    end;
    if spine_edge_4[t].valid then
      next_tile_response[t].line := spine_edge_4[t].line;
      next_tile_response[t].kind := NACK;
      if bank_response.kind != NO_ANSWER then
        if bank_response.tile = t then
          if bank_response.line != spine_edge_4[t].line then
            error "bank response for another line";
          end;
          next_tile_response[t].kind := bank_response.kind;
          if bank_response.kind = DATA then
            next_tile_response[t].version := bank_response.version;
          end;
        end;
      end;
    end;
  end;

  -- The arbiter reads the miss register as it stood before this edge.
  held_request := false;
  undefine held_tile;
  if HELD_PRIORITY & miss.state = HELD then
    held_tile := miss.requester;
    if column_request[held_tile].valid then
      held_request := column_request[held_tile].line = miss.line;
    end;
  end;

  -- edge 4: tag compare and miss register
  ClearBankResponse(next_bank_response);
  if sram_input.operation = SRAM_READ then
    alias t: sram_input.tile; line: sram_input.line do
      next_bank_response.tile := t;
      next_bank_response.line := line;
      if sram_input.hit then
        next_bank_response.kind := DATA;
        next_bank_response.version := sram_input.version;
        if miss.state = HELD then
          if miss.requester = t & miss.line = line then
            FreeMiss();
          end;
        end;
      else
        next_bank_response.kind := RETRY;
        if miss.state = FREE then
          StartFill(true, t, line);
        end;
      end;
    end;
  elsif sram_input.operation = SRAM_PROBE then
    if !sram_input.hit & miss.state = FREE then
      StartFill(false, 0, sram_input.line);
    end;
  end;

  -- edge 3: fill writes, tag clear or arbitration into the SRAM inputs
  ClearSram(next_sram);
  has_grant := false;
  undefine granted;
  if fill.state = FILL_WRITING then
    if fill.written = 0 then
      if miss.state != FILLING then
        error "fill data with no fill outstanding";
      end;
      if miss.line != fill.line then
        error "fill data for another line";
      end;
    end;
    next_sram.operation := SRAM_WRITE;
    if fill.written < WORD_COUNT then
      words[fill.written].line := fill.line;
      words[fill.written].version := fill.version;
      fill.written := fill.written + 1;
      if TAG_WITH_LAST_WORD & fill.written = WORD_COUNT then
        WriteTag();
      end;
    else
      WriteTag();
    end;

  elsif clear_pending then
    next_sram.operation := SRAM_CLEAR;
    tag.valid := false;
    undefine tag.line;
    undefine tag.version;
    clear_pending := false;

  else
    if held_request then
      granted := held_tile;
      has_grant := true;
    end;
    if LOOP_POINTERS then
      slot := loop_cycle;
    else
      slot := 0;
    end;
    if !has_grant then
      for step: 0..TILE_COUNT-1 do
        candidate := (pointer[slot] + step) % TILE_COUNT;
        if !has_grant & column_request[candidate].valid then
          granted := candidate;
          has_grant := true;
        end;
      end;
      if has_grant then
        pointer[slot] := (granted + 1) % TILE_COUNT;
      end;
    end;

    if has_grant then
      LoadRead(next_sram, SRAM_READ, granted, column_request[granted].line);
    elsif column_probe.valid then
      LoadRead(next_sram, SRAM_PROBE, 0, column_probe.line);
    end;
  end;

  -- register every stage
  for t: Tile do
    spine_edge_4[t] := spine_edge_3[t];
    spine_edge_3[t] := column_request[t];
    column_request[t] := spine_request[t];
    spine_request[t] := tile_request[t];
    tile_request[t] := next_tile_request[t];
    tile_response[t] := next_tile_response[t];
  end;
  sram_input := next_sram;
  bank_response := next_bank_response;
  column_probe := probe_request;
  ClearRequest(probe_request);
  if LOOP_POINTERS then
    loop_cycle := (loop_cycle + 1) % LOOP_CYCLES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------------

ruleset t: Tile; l: Line do
  rule "tile requests a line"
    phase = RUNNING
    & entries[t].state = ENTRY_FREE
    & !tile_request[t].valid
  ==>
  begin
    entries[t].state := ENTRY_WAITING;
    entries[t].line := l;
    if BYPASS_LIMIT > 0 then
      entries[t].bypasses := 0;
    end;
    SetRequest(tile_request[t], l);
  end;
end;

-- A pass that ends at a column window, or a row that is abandoned, leaves
-- its request outstanding.
ruleset t: Tile do
  rule "tile ends its pass early"
    entries[t].state = ENTRY_WAITING
  ==>
  begin
    if PASS_END_DRAIN then
      entries[t].state := ENTRY_DRAINING;
    else
      FreeEntry(entries[t]);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher, fabric and host
-- ----------------------------------------------------------------------------

ruleset l: Line do
  rule "dispatcher probes a line"
    phase = RUNNING & !probe_request.valid
  ==>
  begin
    SetRequest(probe_request, l);
  end;
end;

rule "fabric returns fill data"
  fill.state = FILL_REQUESTED
==>
begin
  fill.state := FILL_WRITING;
  fill.written := 0;
end;

rule "host ends the job"
  phase = RUNNING
  & job < JOB_COUNT-1
  & forall t: Tile do TileIdle(t) end
==>
begin
  phase := BETWEEN_JOBS;
  matrix_written := false;
  flushed := false;
end;

rule "host writes a new B matrix"
  phase = BETWEEN_JOBS & !matrix_written
==>
begin
  memory_version := job + 1;
  matrix_written := true;
end;

rule "host flushes the tags"
  phase = BETWEEN_JOBS & !flushed & !clear_pending & SliceIdle()
==>
begin
  clear_pending := true;
  flushed := true;
end;

rule "host starts the next job"
  phase = BETWEEN_JOBS & matrix_written & flushed & !clear_pending
==>
begin
  phase := RUNNING;
  job := job + 1;
  undefine matrix_written;
  undefine flushed;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for t: Tile do
    FreeEntry(entries[t]);
    ClearRequest(tile_request[t]);
    ClearRequest(spine_request[t]);
    ClearRequest(column_request[t]);
    ClearRequest(spine_edge_3[t]);
    ClearRequest(spine_edge_4[t]);
    ClearResponse(tile_response[t]);
  end;
  ClearRequest(probe_request);
  ClearRequest(column_probe);

  ClearSram(sram_input);
  ClearBankResponse(bank_response);
  for slot: LoopCycle do
    if LOOP_POINTERS | slot = 0 then
      pointer[slot] := 0;
    else
      undefine pointer[slot];
    end;
  end;
  if LOOP_POINTERS then
    loop_cycle := 0;
  else
    undefine loop_cycle;
  end;

  tag.valid := false;
  undefine tag.line;
  undefine tag.version;
  for w: Word do
    undefine words[w].line;
    undefine words[w].version;
  end;
  FreeMiss();
  fill.state := NO_FILL;
  undefine fill.line;
  undefine fill.version;
  undefine fill.written;
  clear_pending := false;

  phase := RUNNING;
  job := 0;
  memory_version := 0;
  undefine matrix_written;
  undefine flushed;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "held register owned by its requester"
  miss.state = FREE
  | !miss.has_requester
  | (entries[miss.requester].state != ENTRY_FREE
     & entries[miss.requester].line = miss.line);

invariant "held line stays in its set"
  miss.state != HELD
  | (miss.has_requester & tag.valid & tag.line = miss.line);

ruleset t: Tile do
  liveness "request answered DATA"
    !LIVENESS_CHECK | entries[t].state = ENTRY_FREE;
end;
