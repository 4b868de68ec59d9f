-- SIZES
const
  RING: 4;                -- tile-buffer slots (256 in the RTL)
  FP_SLOTS: 2;            -- largest footprint (128 in the RTL)
  PART_FOOTPRINTS: 2;     -- footprints of one part
  PART_SLOTS: 4;          -- all footprints of one part together, at most RING
  LIVE: 2;                -- footprints allocated and not released (16 in the RTL)
  COUNT_MOD: 4;           -- fill_done_count wraps here (32 in the RTL)
  CMD_DEPTH: 1;           -- command queue entries (8 in the RTL)
  TAGS: 8;                -- checker numbering, a multiple of COUNT_MOD above RING
  STALE: TAGS;            -- slot contents from before a reset, or no owner
  NONE: PART_FOOTPRINTS;  -- no read target chosen

type
  slot_t: 0..RING-1;
  free_t: 0..RING;
  size_t: 1..FP_SLOTS;
  row_t: 0..FP_SLOTS;
  column_t: 0..FP_SLOTS-1;
  live_t: 0..LIVE;
  index_t: 0..LIVE-1;
  number_t: 0..COUNT_MOD-1;
  tag_t: 0..TAGS-1;
  data_t: 0..TAGS;
  part_t: 0..PART_FOOTPRINTS;
  count_t: 1..PART_FOOTPRINTS;
  command_tag_t: 0..1;

  command_t: record
    footprints: count_t;
    tag: command_tag_t;
  end;

  footprint_t: record
    base: slot_t;
    width: size_t;             -- st_w
    height: size_t;            -- tile_h
    last_of_part: boolean;
    command: command_tag_t;
    tag: tag_t;
  end;

  entry_t: record
    base: slot_t;
    width: size_t;
    height: size_t;
    tag: tag_t;
    rows_read: row_t;
  end;

var
  -- COMMAND QUEUE (fill side)
  queue: array [0..CMD_DEPTH-1] of command_t;
  queued: 0..CMD_DEPTH;
  taken_by_generator: 0..CMD_DEPTH;
  taken_by_sequencer: 0..CMD_DEPTH;
  next_command_tag: command_tag_t;

  -- FOOTPRINT GENERATOR
  fill_in_reset: boolean;
  part_active: boolean;
  part_footprints: count_t;
  part_made: part_t;
  part_slots: 0..PART_SLOTS;
  part_command: command_tag_t;
  shape_known: boolean;
  next_width: size_t;
  next_height: size_t;
  allocated: array [index_t] of footprint_t;   -- oldest first
  allocated_count: live_t;
  alloc_pointer: slot_t;
  free_slots: free_t;
  descriptor_waiting: boolean;                 -- fp_valid, newest allocation
  next_tag: tag_t;

  -- FILL ENGINE
  filled: live_t;                              -- allocations completely written
  fill_rows: row_t;
  fill_column: column_t;
  fill_done_count: number_t;

  -- TILE BUFFER
  contents: array [slot_t] of data_t;          -- tag of the footprint that wrote it

  -- WINDOW SEQUENCER
  seq_in_reset: boolean;
  part_open: boolean;
  command: command_t;
  received: part_t;                            -- descriptors of the open part
  released_of_part: part_t;
  older: live_t;                               -- table entries of earlier parts
  target: part_t;
  table: array [index_t] of entry_t;
  table_count: live_t;
  head_number: number_t;                       -- footprint number of table[0]
  expected_tag: tag_t;

  -- RESET
  resets_left: 0..1;
  both_in_reset: boolean;

-- HELPERS
function covers(base: slot_t; size: size_t; s: slot_t): boolean;
begin
  return (s + RING - base) % RING < size;
end;

function owner(s: slot_t): data_t;
begin
  for j: index_t do
    if j < allocated_count then
      if covers(allocated[j].base, allocated[j].width * allocated[j].height, s) then
        return allocated[j].tag;
      end;
    end;
  end;
  return STALE;
end;

function allocated_slots(): free_t;
var
  total: free_t;
begin
  total := 0;
  for j: index_t do
    if j < allocated_count then
      total := total + allocated[j].width * allocated[j].height;
    end;
  end;
  return total;
end;

function index_of(i: part_t): index_t;
begin
  return older + i - released_of_part;
end;

function unfinished(i: part_t): boolean;
begin
  if i < released_of_part then
    return false;
  elsif i >= received then
    return true;
  else
    return table[index_of(i)].rows_read < table[index_of(i)].height;
  end;
end;

-- The sequencer knows only the 5-bit count in the RTL, so a footprint is
-- taken as filled when the count is 1 to COUNT_MOD/2 ahead of its number.
function row_ready(j: index_t; row: row_t): boolean;
var
  distance: number_t;
begin
  distance := (fill_done_count + 2 * COUNT_MOD - head_number - j) % COUNT_MOD;
  if distance = 0 then
    return row < fill_rows;
  end;
  return distance <= COUNT_MOD / 2;
end;

procedure retire_command();
begin
  if taken_by_generator > 0 & taken_by_sequencer > 0 then
    for k: 0..CMD_DEPTH-1 do
      if k + 1 < queued then
        queue[k] := queue[k + 1];
      else
        undefine queue[k];
      end;
    end;
    queued := queued - 1;
    taken_by_generator := taken_by_generator - 1;
    taken_by_sequencer := taken_by_sequencer - 1;
  end;
end;

procedure clear_fill_side();
begin
  undefine queue;
  queued := 0;
  taken_by_generator := 0;
  taken_by_sequencer := 0;
  next_command_tag := 0;
  part_active := false;
  undefine part_footprints;
  undefine part_made;
  undefine part_slots;
  undefine part_command;
  shape_known := false;
  undefine next_width;
  undefine next_height;
  undefine allocated;
  allocated_count := 0;
  alloc_pointer := 0;
  free_slots := RING;
  descriptor_waiting := false;
  next_tag := 0;
  filled := 0;
  fill_rows := 0;
  fill_column := 0;
  fill_done_count := 0;
end;

procedure clear_read_side();
begin
  part_open := false;
  undefine command;
  undefine received;
  undefine released_of_part;
  undefine older;
  target := NONE;
  undefine table;
  table_count := 0;
  head_number := 0;
  expected_tag := 0;
end;

procedure close_part();
begin
  part_open := false;
  undefine command;
  undefine received;
  undefine released_of_part;
  undefine older;
  target := NONE;
end;

procedure make_stale();
begin
  for s: slot_t do
    contents[s] := STALE;
  end;
end;

-- Release as the fill side sees it
procedure take_release(tag: tag_t);
begin
  assert allocated_count > 0 "release with no footprint allocated";
  assert allocated[0].tag = tag "release out of allocation order";
  free_slots := free_slots + allocated[0].width * allocated[0].height;
  for j: index_t do
    if j + 1 < allocated_count then
      allocated[j] := allocated[j + 1];
    else
      undefine allocated[j];
    end;
  end;
  allocated_count := allocated_count - 1;
  filled := filled - 1;
end;

startstate "out of reset"
begin
  clear_fill_side();
  clear_read_side();
  make_stale();
  fill_in_reset := false;
  seq_in_reset := false;
  resets_left := 1;
  both_in_reset := false;
end;

-- COMMANDS
ruleset n: count_t do
  rule "command arrives"
    !fill_in_reset & queued < CMD_DEPTH
  ==>
  begin
    queue[queued].footprints := n;
    queue[queued].tag := next_command_tag;
    queued := queued + 1;
    next_command_tag := (next_command_tag + 1) % 2;
  end;
end;

-- FOOTPRINT GENERATOR
rule "generator takes a command"
  !fill_in_reset & !part_active & taken_by_generator < queued
==>
begin
  part_active := true;
  part_footprints := queue[taken_by_generator].footprints;
  part_command := queue[taken_by_generator].tag;
  part_made := 0;
  part_slots := 0;
  taken_by_generator := taken_by_generator + 1;
  retire_command();
end;

ruleset width: size_t; height: size_t do
  rule "compute the next footprint"
    !fill_in_reset & part_active & !shape_known
    & width * height <= FP_SLOTS
    & part_slots + width * height + part_footprints - part_made - 1 <= PART_SLOTS
  ==>
  begin
    shape_known := true;
    next_width := width;
    next_height := height;
  end;
end;

rule "allocate"
  !fill_in_reset & shape_known & !descriptor_waiting & allocated_count < LIVE
  & free_slots >= next_width * next_height
==>
begin
  alias f: allocated[allocated_count] do
    f.base := alloc_pointer;
    f.width := next_width;
    f.height := next_height;
    f.last_of_part := part_made + 1 = part_footprints;
    f.command := part_command;
    f.tag := next_tag;
  end;
  allocated_count := allocated_count + 1;
  alloc_pointer := (alloc_pointer + next_width * next_height) % RING;
  free_slots := free_slots - next_width * next_height;
  descriptor_waiting := true;
  next_tag := (next_tag + 1) % TAGS;

  part_made := part_made + 1;
  part_slots := part_slots + next_width * next_height;
  shape_known := false;
  undefine next_width;
  undefine next_height;
  if part_made = part_footprints then
    part_active := false;
    undefine part_footprints;
    undefine part_made;
    undefine part_slots;
    undefine part_command;
  end;
end;

-- FILL ENGINE
rule "fill writes a super-tile"
  !fill_in_reset & filled < allocated_count
==>
var
  s: slot_t;
begin
  alias f: allocated[filled] do
    s := (f.base + fill_rows * f.width + fill_column) % RING;

    for j: index_t do
      if j < table_count then
        if table[j].tag != f.tag & table[j].rows_read < table[j].height
           & covers(table[j].base, table[j].width * table[j].height, s) then
          error "slot written while another footprint still reads it";
        end;
      end;
    end;
    contents[s] := f.tag;

    if fill_column + 1 < f.width then
      fill_column := fill_column + 1;
    else
      fill_column := 0;
      if fill_rows + 1 < f.height then
        fill_rows := fill_rows + 1;
      else
        fill_rows := 0;
        filled := filled + 1;
        fill_done_count := (fill_done_count + 1) % COUNT_MOD;
      end;
    end;
  end;
end;

-- WINDOW SEQUENCER
rule "sequencer takes a command"
  !seq_in_reset & !fill_in_reset & !part_open & taken_by_sequencer < queued
==>
begin
  part_open := true;
  command := queue[taken_by_sequencer];
  taken_by_sequencer := taken_by_sequencer + 1;
  retire_command();
  older := table_count;
  received := 0;
  released_of_part := 0;
  target := NONE;
end;

rule "descriptor handshake"
  !fill_in_reset & !seq_in_reset & descriptor_waiting
  & part_open & received < command.footprints
==>
begin
  alias d: allocated[allocated_count - 1] do
    assert d.tag = expected_tag "descriptor out of allocation order";
    assert d.command = command.tag & d.last_of_part = (received + 1 = command.footprints)
      "descriptor does not belong to the open part";
    table[table_count].base := d.base;
    table[table_count].width := d.width;
    table[table_count].height := d.height;
    table[table_count].tag := d.tag;
    table[table_count].rows_read := 0;
  end;
  table_count := table_count + 1;
  received := received + 1;
  expected_tag := (expected_tag + 1) % TAGS;
  descriptor_waiting := false;
end;

-- Any read order inside a part is allowed. The sequencer may wait on any
-- footprint of the open part, including one not yet allocated.
ruleset i: 0..PART_FOOTPRINTS-1 do
  rule "choose the next read"
    !seq_in_reset & part_open & target = NONE
    & i < command.footprints & unfinished(i)
  ==>
  begin
    target := i;
  end;
end;

rule "read a tile row"
  !seq_in_reset & target != NONE & target < received
  & row_ready(index_of(target), table[index_of(target)].rows_read)
==>
var
  s: slot_t;
begin
  alias e: table[index_of(target)] do
    -- A read issued after the fill side entered reset is dropped by the
    -- read side's reset a few cycles later and is not checked.
    if !fill_in_reset then
      for x: column_t do
        if x < e.width then
          s := (e.base + e.rows_read * e.width + x) % RING;
          assert owner(s) = e.tag "read of a slot owned by another footprint";
          assert contents[s] = e.tag "read of a slot its fill has not written";
        end;
      end;
    end;
    e.rows_read := e.rows_read + 1;
  end;
  target := NONE;

  if received = command.footprints
     & forall i: 0..PART_FOOTPRINTS-1 do i >= command.footprints | !unfinished(i) end then
    close_part();
  end;
end;

rule "release"
  !seq_in_reset & table_count > 0 & table[0].rows_read = table[0].height
==>
begin
  if !fill_in_reset then
    take_release(table[0].tag);
  end;

  for j: index_t do
    if j + 1 < table_count then
      table[j] := table[j + 1];
    else
      undefine table[j];
    end;
  end;
  table_count := table_count - 1;
  head_number := (head_number + 1) % COUNT_MOD;
  if part_open then
    if older > 0 then
      older := older - 1;
    else
      released_of_part := released_of_part + 1;
    end;
  end;
end;

-- RESET
-- One reset per trace is enough. It returns the model to the start state,
-- and from there every state is reached again with resets_left = 0, where
-- a reset cannot hide a deadlock.
rule "core reset"
  resets_left > 0 & !fill_in_reset & !seq_in_reset
==>
begin
  clear_fill_side();
  clear_read_side();
  make_stale();
  resets_left := 0;
end;

-- Skewed reset. The reset is held for 64 cycles and the skew is a few
-- cycles, which puts both sides in reset together before either leaves.
rule "fill side enters reset"
  resets_left > 0 & !fill_in_reset & !both_in_reset
==>
begin
  clear_fill_side();
  fill_in_reset := true;
  if seq_in_reset then
    both_in_reset := true;
    make_stale();
  end;
end;

rule "read side enters reset"
  resets_left > 0 & !seq_in_reset & !both_in_reset
==>
begin
  clear_read_side();
  seq_in_reset := true;
  if fill_in_reset then
    both_in_reset := true;
    make_stale();
  end;
end;

rule "fill side leaves reset"
  fill_in_reset & both_in_reset
==>
begin
  fill_in_reset := false;
  if !seq_in_reset then
    both_in_reset := false;
    resets_left := 0;
  end;
end;

rule "read side leaves reset"
  seq_in_reset & both_in_reset
==>
begin
  seq_in_reset := false;
  if !fill_in_reset then
    both_in_reset := false;
    resets_left := 0;
  end;
end;

-- PROPERTIES
invariant "free count matches the allocations"
  fill_in_reset | free_slots + allocated_slots() = RING;

cover "ring full"
  free_slots = 0;

cover "fill a whole footprint ahead of the reads"
  !seq_in_reset & table_count > 0 & filled = LIVE;

cover "generator a part ahead of the sequencer"
  part_active & part_open & part_command != command.tag;

cover "sequencer waits on a footprint not yet allocated"
  target != NONE & target >= received & !descriptor_waiting;

cover "later footprint of a part finished first"
  table_count = 2 & table[0].rows_read < table[0].height
  & table[1].rows_read = table[1].height;

cover "fill_done_count wrapped ahead of the head"
  !fill_in_reset & !seq_in_reset & fill_done_count < head_number;

cover "fill side runs while the read side is in reset"
  seq_in_reset & !fill_in_reset & filled > 0;

cover "read side runs while the fill side is in reset"
  fill_in_reset & !seq_in_reset & table_count > 0;

liveness "the slot ring can drain"
  !fill_in_reset & !seq_in_reset & queued = 0 & !part_active & !part_open
  & allocated_count = 0 & table_count = 0;
