-- SIZES
const
  RING: 4;                -- tile-buffer slots (256 in the RTL)
  ROW_BANKS: 2;           -- sample rows of a tile row (4 in the RTL)
  FP_SLOTS: 2;            -- largest footprint
  LIVE: 2;                -- footprints allocated and not released (16 in the RTL)
  COUNT_MOD: 4;           -- fill_done_count wraps here (32 in the RTL)
  WAIT_LIMIT: 2;          -- cycles a fill waits before rd_hold (8 in the RTL)
  DEPTH: 3;               -- rd_req cycle to the output buffer write (16 in the RTL)
  OUT_BEATS: 2;           -- output buffer (32 in the RTL)
  CREDITS: OUT_BEATS;     -- credit counter at reset
  UNWRITTEN: 2;

type
  slot_t: 0..RING-1;
  free_t: 0..RING;
  size_t: 1..FP_SLOTS;
  bank_t: 0..ROW_BANKS-1;
  sample_row_t: 0..ROW_BANKS*FP_SLOTS-1;
  write_t: 0..ROW_BANKS*FP_SLOTS-1;
  live_t: 0..LIVE;
  index_t: 0..LIVE-1;
  number_t: 0..COUNT_MOD-1;
  word_t: 0..UNWRITTEN;   -- generation of the slot that wrote it

  footprint_t: record
    base: slot_t;
    width: size_t;        -- st_w
    height: size_t;       -- tile_h
  end;

  pending_t: record       -- fill write waiting at the arbiter
    valid: boolean;
    wait: 0..WAIT_LIMIT;
    index: index_t;       -- footprint, counted from footprints[0]
    write: write_t;
  end;

var
  -- FOOTPRINT GENERATOR
  footprints: array [index_t] of footprint_t;  -- allocated, oldest first
  live: live_t;
  alloc_pointer: slot_t;
  free_slots: free_t;
  generation: array [slot_t] of 0..1;          -- flips at each allocation

  -- FILL
  decoded_index: live_t;                       -- next write out of the decoder
  decoded_write: write_t;
  pending: array [bank_t] of pending_t;        -- one per row bank
  row_ends: array [bank_t] of 0..2;            -- tile-row ends granted, row open
  filled: live_t;                              -- footprints completely written
  fill_rows: 0..FP_SLOTS;
  fill_done_count: number_t;

  -- TILE BUFFER
  words: array [slot_t] of array [bank_t] of word_t;

  -- WINDOW SEQUENCER
  head_number: number_t;                       -- footprint number of footprints[0]
  read_row: sample_row_t;
  credits: 0..CREDITS;

  -- FILTER PIPELINE AND OUTPUT BUFFER
  in_flight: array [1..DEPTH] of boolean;
  buffered: 0..OUT_BEATS;

  -- CHECKER
  beat_left: boolean;                          -- pred_valid & pred_ready

-- HELPERS
-- Tiles arrive in raster order and each is written row by row
function write_slot(f: footprint_t; w: write_t): slot_t;
begin
  return (f.base + (w / (ROW_BANKS * f.width)) * f.width + (w / ROW_BANKS) % f.width) % RING;
end;

function row_end(f: footprint_t; w: write_t): boolean;
begin
  return (w / ROW_BANKS) % f.width = f.width - 1;
end;

function hold_due(): boolean;
begin
  return exists b: bank_t do pending[b].valid & pending[b].wait = WAIT_LIMIT end;
end;

function row_ready(row: sample_row_t): boolean;
var
  distance: number_t;
begin
  distance := (fill_done_count + COUNT_MOD - head_number) % COUNT_MOD;
  if distance = 0 then
    return row / ROW_BANKS < fill_rows;
  end;
  return distance <= COUNT_MOD / 2;
end;

startstate "out of reset"
begin
  undefine footprints;
  live := 0;
  alloc_pointer := 0;
  free_slots := RING;
  for s: slot_t do
    generation[s] := 0;
    for b: bank_t do
      words[s][b] := UNWRITTEN;
    end;
  end;
  decoded_index := 0;
  decoded_write := 0;
  for b: bank_t do
    pending[b].valid := false;
    undefine pending[b].wait;
    undefine pending[b].index;
    undefine pending[b].write;
    row_ends[b] := 0;
  end;
  filled := 0;
  fill_rows := 0;
  fill_done_count := 0;
  head_number := 0;
  read_row := 0;
  credits := CREDITS;
  for k: 1..DEPTH do
    in_flight[k] := false;
  end;
  buffered := 0;
  beat_left := false;
end;

-- One rule is one clock cycle. The ruleset picks the inputs of the cycle:
-- a new footprint (width 0 for none), a decoded write, pred_ready, whether
-- the read completes a beat and whether the sequencer moves to the next
-- window row after it.
ruleset new_width: 0..FP_SLOTS; new_height: size_t; decoded: boolean;
        pred_ready: boolean; completes_beat: boolean; next_row: boolean do
rule "cycle"
  (new_width = 0 & new_height = 1) | (new_width > 0 & new_width * new_height <= FP_SLOTS)
==>
var
  rd_hold: boolean;
  rd_req: boolean;
  read_bank: bank_t;
  grant: array [bank_t] of boolean;
  take: boolean;
  release: boolean;
  beat_out: boolean;
  leaving: boolean;
  allocate: boolean;
  s: slot_t;
begin
  -- The generator and the decoder see the registers of the last edge
  allocate := new_width > 0 & live < LIVE & free_slots >= new_width * new_height;
  take := decoded & decoded_index < live;
  if take then
    take := !pending[decoded_write % ROW_BANKS].valid;
  end;

  -- ARBITER AND READ REQUEST
  rd_hold := hold_due();
  rd_req := !rd_hold & live > 0 & row_ready(read_row) & (!completes_beat | credits > 0);
  read_bank := read_row % ROW_BANKS;
  for b: bank_t do
    grant[b] := pending[b].valid & !(rd_req & read_bank = b);
  end;

  -- READ
  release := false;
  if rd_req then
    alias f: footprints[0] do
      for x: size_t do
        if x <= f.width then
          s := (f.base + (read_row / ROW_BANKS) * f.width + x - 1) % RING;
          assert words[s][read_bank] = generation[s] "read of unfilled data";
        end;
      end;
      if next_row then
        if read_row + 1 = ROW_BANKS * f.height then
          release := true;
          read_row := 0;
        else
          read_row := read_row + 1;
        end;
      end;
    end;
  end;

  -- FILL WRITES
  for b: bank_t do
    alias p: pending[b] do
      if grant[b] then
        assert !(rd_req & read_bank = b) "read and fill on one SRAM";
        s := write_slot(footprints[p.index], p.write);
        words[s][b] := generation[s];
        if row_end(footprints[p.index], p.write) then
          row_ends[b] := row_ends[b] + 1;
        end;
        p.valid := false;
        undefine p.wait;
        undefine p.index;
        undefine p.write;
      elsif p.valid then
        assert p.wait < WAIT_LIMIT "fill starved";
        p.wait := p.wait + 1;
      end;
    end;
  end;

  -- FILL PROGRESS (fill_rows, fill_done_count)
  -- A tile row is complete when its last write in every row bank has been
  -- granted. The banks are granted out of order, so each keeps a row end.
  if forall b: bank_t do row_ends[b] > 0 end then
    alias f: footprints[filled] do
      for x: size_t do
        if x <= f.width then
          for b: bank_t do
            s := (f.base + fill_rows * f.width + x - 1) % RING;
            assert words[s][b] = generation[s] "fill lost a write";
          end;
        end;
      end;
      for b: bank_t do
        row_ends[b] := row_ends[b] - 1;
      end;
      fill_rows := fill_rows + 1;
      if fill_rows = f.height then
        fill_rows := 0;
        filled := filled + 1;
        fill_done_count := (fill_done_count + 1) % COUNT_MOD;
      end;
    end;
  end;

  -- NEXT DECODED WRITE
  if take then
    alias p: pending[decoded_write % ROW_BANKS] do
      p.valid := true;
      p.wait := 0;
      p.index := decoded_index;
      p.write := decoded_write;
    end;
    if decoded_write + 1 = ROW_BANKS * footprints[decoded_index].width
                           * footprints[decoded_index].height then
      decoded_write := 0;
      decoded_index := decoded_index + 1;
    else
      decoded_write := decoded_write + 1;
    end;
  end;

  -- RELEASE (fp_release)
  if release then
    free_slots := free_slots + footprints[0].width * footprints[0].height;
    for j: index_t do
      if j + 1 < live then
        footprints[j] := footprints[j + 1];
      else
        undefine footprints[j];
      end;
    end;
    live := live - 1;
    filled := filled - 1;
    decoded_index := decoded_index - 1;
    for b: bank_t do
      if pending[b].valid then
        pending[b].index := pending[b].index - 1;
      end;
    end;
    head_number := (head_number + 1) % COUNT_MOD;
  end;

  -- ALLOCATION
  if allocate then
    footprints[live].base := alloc_pointer;
    footprints[live].width := new_width;
    footprints[live].height := new_height;
    for k: size_t do
      if k <= new_width * new_height then
        s := (alloc_pointer + k - 1) % RING;
        generation[s] := 1 - generation[s];
      end;
    end;
    live := live + 1;
    alloc_pointer := (alloc_pointer + new_width * new_height) % RING;
    free_slots := free_slots - new_width * new_height;
  end;

  -- FILTER PIPELINE, OUTPUT BUFFER AND CREDITS
  beat_out := in_flight[DEPTH];
  for k := DEPTH to 2 by -1 do
    in_flight[k] := in_flight[k - 1];
  end;
  in_flight[1] := rd_req & completes_beat;
  leaving := buffered > 0 & pred_ready;
  if beat_out then
    assert buffered < OUT_BEATS | leaving "output buffer overflow";
  end;
  if beat_out & !leaving then
    buffered := buffered + 1;
  elsif !beat_out & leaving then
    buffered := buffered - 1;
  end;
  if rd_req & completes_beat & !leaving then
    credits := credits - 1;
  elsif !(rd_req & completes_beat) & leaving then
    credits := credits + 1;
  end;

  beat_left := leaving;
end;
end;

-- PROPERTIES
cover "rd_hold takes the cycle of a ready read"
  hold_due() & live > 0 & row_ready(read_row) & credits > 0;

cover "both row banks wait at the arbiter"
  pending[0].valid & pending[1].valid;

cover "row banks granted out of order"
  row_ends[0] = 2;

cover "sequencer waits on fill progress"
  live > 0 & !row_ready(read_row);

cover "sequencer waits on credit"
  live > 0 & credits = 0;

cover "output buffer full"
  buffered = OUT_BEATS;

cover "ring full"
  free_slots = 0;

cover "fill a footprint ahead of the reads"
  filled = LIVE;

liveness "prediction beats keep flowing"
  beat_left;
