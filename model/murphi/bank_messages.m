-- ----------------------------------------------------------------------------
-- bank_messages.m  Cache bank protocol at message level
-- ----------------------------------------------------------------------------

const
  TILE_COUNT: 3;
  ENTRY_COUNT: 1;
  JOB_COUNT: 2;
  FILL_WRITE_CYCLES: 5;
  LOOP_CYCLES: 2;

  -- protocol switches
  HELD_PRIORITY: true;
  PASS_END_DRAIN: true;
  FLUSH_WAITS_IDLE: true;

  -- One round-robin pointer for each clock of the loop, in place of one
  -- pointer for the bank.
  LOOP_POINTERS: false;

  -- Times one request may be refused while the bank serves DATA to
  -- other tiles. Zero turns the check off.
  BYPASS_LIMIT: 0;

type
  Tile: 0..TILE_COUNT-1;
  Entry: scalarset(ENTRY_COUNT);
  Line: scalarset(2);
  Version: 0..JOB_COUNT-1;
  WriteCount: 0..FILL_WRITE_CYCLES;
  LoopCycle: 0..LOOP_CYCLES-1;
  BypassCount: 0..BYPASS_LIMIT;

  EntryState: enum {ENTRY_FREE, ENTRY_WAITING, ENTRY_DRAINING};
  EntryRecord: record
    state: EntryState;
    line: Line;
    bypasses: BypassCount;
  end;

  MessageKind: enum {NO_MESSAGE, REQUEST, DATA, RETRY, NACK};
  Message: record
    kind: MessageKind;
    entry: Entry;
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
  -- tiles and links
  entries: array[Tile] of array[Entry] of EntryRecord;
  to_bank: array[Tile] of Message;
  to_tile: array[Tile] of Message;
  probe: record
    present: boolean;
    line: Line;
  end;

  -- bank
  tag: record
    valid: boolean;
    line: Line;
    version: Version;
  end;
  miss: MissRecord;
  loop_cycle: LoopCycle;
  pointer: array[LoopCycle] of Tile;
  fill: FillRecord;

  -- host and memory
  phase: Phase;
  job: Version;
  memory_version: Version;
  matrix_written: boolean;
  flushed: boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure ClearMessage(var message: Message);
begin
  message.kind := NO_MESSAGE;
  undefine message.entry;
  undefine message.line;
  undefine message.version;
end;

procedure SetMessage(var message: Message; kind: MessageKind; entry: Entry; line: Line);
begin
  message.kind := kind;
  message.entry := entry;
  message.line := line;
  undefine message.version;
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

function TileIdle(t: Tile): boolean;
begin
  return to_bank[t].kind = NO_MESSAGE
       & to_tile[t].kind = NO_MESSAGE
       & forall e: Entry do entries[t][e].state = ENTRY_FREE end;
end;

function SliceIdle(): boolean;
begin
  if FLUSH_WAITS_IDLE then
    return fill.state = NO_FILL & !probe.present;
  else
    return true;
  end;
end;

function HeldRequest(t: Tile): boolean;
begin
  return miss.state = HELD
       & miss.requester = t
       & to_bank[t].kind = REQUEST
       & to_bank[t].line = miss.line;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Every message is delivered at the next clock, so a RETRY or NACK comes
-- back to the bank as a repeated request exactly two clocks after the bank
-- answered it, for every tile alike.
rule "clock"
  true
==>
var
  next_to_bank: array[Tile] of Message;
  next_to_tile: array[Tile] of Message;
  granted: Tile;
  has_grant: boolean;
  candidate: Tile;
  line: Line;
  entry: Entry;
  slot: LoopCycle;
begin
  for t: Tile do
    ClearMessage(next_to_bank[t]);
    ClearMessage(next_to_tile[t]);
  end;
  has_grant := false;
  undefine granted;

  -- bank: fill write cycles
  if fill.state = FILL_WRITING then
    if fill.written = 0 then
      if miss.state != FILLING then
        error "fill data with no fill outstanding";
      end;
      if miss.line != fill.line then
        error "fill data for another line";
      end;
    end;
    fill.written := fill.written + 1;
    if fill.written = FILL_WRITE_CYCLES then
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

  -- bank: arbitration
  else
    if HELD_PRIORITY & miss.state = HELD then
      if HeldRequest(miss.requester) then
        granted := miss.requester;
        has_grant := true;
      end;
    end;
    if LOOP_POINTERS then
      slot := loop_cycle;
    else
      slot := 0;
    end;
    if !has_grant then
      for step: 0..TILE_COUNT-1 do
        candidate := (pointer[slot] + step) % TILE_COUNT;
        if !has_grant & to_bank[candidate].kind = REQUEST then
          granted := candidate;
          has_grant := true;
        end;
      end;
      if has_grant then
        pointer[slot] := (granted + 1) % TILE_COUNT;
      end;
    end;

    -- bank: granted tile request
    if has_grant then
      line := to_bank[granted].line;
      entry := to_bank[granted].entry;
      if tag.valid & tag.line = line then
        SetMessage(next_to_tile[granted], DATA, entry, line);
        next_to_tile[granted].version := tag.version;
        if miss.state = HELD then
          if miss.requester = granted & miss.line = line then
            FreeMiss();
          end;
        end;
      else
        SetMessage(next_to_tile[granted], RETRY, entry, line);
        if miss.state = FREE then
          StartFill(true, granted, line);
        end;
      end;

    -- bank: granted probe
    elsif probe.present then
      if !(tag.valid & tag.line = probe.line) & miss.state = FREE then
        StartFill(false, 0, probe.line);
      end;
    end;
  end;

  -- bank: every other request is refused
  for t: Tile do
    if to_bank[t].kind = REQUEST & next_to_tile[t].kind = NO_MESSAGE then
      SetMessage(next_to_tile[t], NACK, to_bank[t].entry, to_bank[t].line);
    end;
  end;
  probe.present := false;
  undefine probe.line;

  -- tiles: answers
  for t: Tile do
    if to_tile[t].kind != NO_MESSAGE then
      entry := to_tile[t].entry;
      alias record_: entries[t][entry] do
        if record_.state = ENTRY_FREE then
          error "answer for a free entry";
        end;
        if record_.line != to_tile[t].line then
          error "answer for another request of the entry";
        end;

        if to_tile[t].kind = DATA then
          if to_tile[t].version != memory_version then
            error "DATA from a stale line";
          end;
          FreeEntry(record_);
        else
          if BYPASS_LIMIT > 0 then
            if to_tile[t].kind = RETRY then
              record_.bypasses := 0;
            elsif exists u: Tile do u != t & to_tile[u].kind = DATA end then
              if record_.bypasses = BYPASS_LIMIT then
                error "request bypassed more often than the limit";
              end;
              record_.bypasses := record_.bypasses + 1;
            end;
          end;
          SetMessage(next_to_bank[t], REQUEST, entry, record_.line);
        end;
      end;
    end;
  end;

  for t: Tile do
    to_bank[t] := next_to_bank[t];
    to_tile[t] := next_to_tile[t];
  end;
  if LOOP_POINTERS then
    loop_cycle := (loop_cycle + 1) % LOOP_CYCLES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------------

ruleset t: Tile; e: Entry; l: Line do
  rule "tile requests a line"
    phase = RUNNING
    & entries[t][e].state = ENTRY_FREE
    & to_bank[t].kind = NO_MESSAGE
    & forall f: Entry do entries[t][f].state != ENTRY_DRAINING end
  ==>
  begin
    entries[t][e].state := ENTRY_WAITING;
    entries[t][e].line := l;
    if BYPASS_LIMIT > 0 then
      entries[t][e].bypasses := 0;
    end;
    SetMessage(to_bank[t], REQUEST, e, l);
  end;
end;

-- A pass that ends at a column window, or a row that is abandoned, leaves
-- its requests outstanding.
ruleset t: Tile do
  rule "tile ends its pass early"
    exists e: Entry do entries[t][e].state = ENTRY_WAITING end
  ==>
  begin
    for e: Entry do
      if entries[t][e].state = ENTRY_WAITING then
        if PASS_END_DRAIN then
          entries[t][e].state := ENTRY_DRAINING;
        else
          FreeEntry(entries[t][e]);
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher, fabric and host
-- ----------------------------------------------------------------------------

ruleset l: Line do
  rule "dispatcher probes a line"
    phase = RUNNING & !probe.present
  ==>
  begin
    probe.present := true;
    probe.line := l;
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
  phase = BETWEEN_JOBS & !flushed & SliceIdle()
==>
begin
  tag.valid := false;
  undefine tag.line;
  undefine tag.version;
  flushed := true;
end;

rule "host starts the next job"
  phase = BETWEEN_JOBS & matrix_written & flushed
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
    for e: Entry do
      FreeEntry(entries[t][e]);
    end;
    ClearMessage(to_bank[t]);
    ClearMessage(to_tile[t]);
  end;
  probe.present := false;
  undefine probe.line;

  tag.valid := false;
  undefine tag.line;
  undefine tag.version;
  FreeMiss();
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
  fill.state := NO_FILL;
  undefine fill.line;
  undefine fill.version;
  undefine fill.written;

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
  | exists e: Entry do
      entries[miss.requester][e].state != ENTRY_FREE
      & entries[miss.requester][e].line = miss.line
    end;

invariant "held line stays in its set"
  miss.state != HELD
  | (miss.has_requester & tag.valid & tag.line = miss.line);

ruleset t: Tile; e: Entry do
  liveness "request answered DATA"
    entries[t][e].state = ENTRY_FREE;
end;
