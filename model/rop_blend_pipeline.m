-- ----------------------------------------------------------------------------
-- rop_blend_pipeline.m : tile-buffer read-modify-write pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- A beat stands for the pixels that the blend datapath takes in one cycle,
-- so a quad has 4 / BLEND_PIXELS beats and each tile-buffer macro holds half
-- of them. A pixel has two channel groups: the one that every blend state
-- enables, which counts its blends, and the one that the channel mask can
-- turn off, which only tells earlier data, the clear color and a blend
-- apart. Slot 0 has one word and goes through begin, blends, end, done,
-- flush and reuse. Slot 1 has another word, stays open and carries blends
-- whose data is not tracked (always 0), so a wrong forwarding match shows
-- up as 0 in slot 0.

const
  BLEND_PIXELS : 2;
  BEATS        : 2;      -- 4 / BLEND_PIXELS
  QUAD_CYCLES  : 2;      -- shortest retire distance, 2 * 2 / BLEND_PIXELS
  DONE_DELAY   : 7;      -- end marker retire to done_valid, 5 + 4 / BLEND_PIXELS
  VERSIONS     : 3;      -- blend counts of one pixel, reused in turn
  RETIRE_GRID  : false;  -- quads retire only every QUAD_CYCLES from reset

  -- Each switch puts back one fault. run.sh sets them one at a time and
  -- expects a failure.
  BUG_NO_BYPASS        : false;
  BUG_NO_PREVIOUS      : false;
  BUG_OLDEST_FIRST     : false;
  BUG_READ_WHILE_WRITE : false;
  BUG_MASKED_FIRST     : false;
  BUG_STATE_AT_RETIRE  : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  Slot    : 0..1;
  Beat    : 0..BEATS-1;
  Group   : 0..1;

  -- 0 is data of an earlier tile or of slot 1, 1 is the clear color of
  -- slot 0, and 2 and up count the blends into the pixel
  Value   : 0..VERSIONS+1;

  Pixel : record
    written : boolean;
    data    : array [Group] of Value;
  end;

  Quad : record
    slot    : Slot;
    covered : array [Beat] of boolean;
    mask    : boolean;      -- second channel group enabled
    state   : boolean;      -- mask active at retire, kept to R + 1 only
  end;

  -- one beat in M, W or B, or in the previous-write register
  View : record
    slot    : Slot;
    beat    : Beat;
    covered : boolean;
    mask    : boolean;
    pixel   : Pixel;
  end;

  -- hold register: the quad, its written bits, clear value and macro data
  Hold : record
    quad    : Quad;
    beat    : Beat;
    written : array [Beat] of boolean;
    clear_value : Value;
    data    : array [Beat] of array [Group] of Value;
  end;

  SlotState : enum { FREE, OPEN, ENDED, DONE, FLUSHING };

-- ============================================================================
-- State
-- ============================================================================

var
  cycle        : 0..QUAD_CYCLES-1;   -- from reset, phase is cycle % 2
  since_quad   : 0..QUAD_CYCLES;

  -- tile buffer, data by beat, written-bit map, slot clear values
  macro        : array [Slot] of array [Beat] of array [Group] of Value;
  written      : array [Slot] of array [Beat] of boolean;
  clear_color  : array [Slot] of Value;
  active_mask  : boolean;

  -- pipeline registers
  retired      : Quad;       -- R + 1
  record_reg   : Quad;       -- T, tile-buffer read
  hold         : Hold;       -- D of every beat
  destination  : View;       -- M
  product      : View;       -- W
  write_back   : View;       -- B, drives the macro write port
  previous     : View;

  flush_slot   : Slot;       -- flush read in F + 1
  slot_state   : SlotState;  -- slot 0
  done_timer   : 0..DONE_DELAY;

  -- Architectural state, updated as each beat leaves D. Beats pass D in
  -- retire order, so it holds the destination that the next one must see.
  golden       : array [Slot] of array [Beat] of Pixel;

-- ============================================================================
-- Helpers
-- ============================================================================

function valid(v: View): boolean;
begin
  return !isundefined(v.slot);
end;

function macro_of(b: Beat): 0..1;
begin
  return b * 2 / BEATS;
end;

function blend(x: Value): Value;
begin
  if x < 2 then
    return 2;
  end;
  return 2 + (x - 1) % VERSIONS;
end;

-- W: covered pixels are blended in the enabled groups, the rest keeps its
-- destination
function result(v: View): Pixel;
var
  p: Pixel;
begin
  p := v.pixel;
  if v.covered then
    p.written := true;
    if v.slot = 0 then
      p.data[0] := blend(p.data[0]);
      if v.mask then
        p.data[1] := 2;
      end;
    end;
  end;
  return p;
end;

function same_pixel(a: Pixel; b: Pixel): boolean;
begin
  return a.written = b.written & a.data[0] = b.data[0] & a.data[1] = b.data[1];
end;

function matches(v: View; s: Slot; b: Beat): boolean;
begin
  if !valid(v) then
    return false;
  end;
  return v.slot = s & v.beat = b;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  cycle := 0;
  since_quad := QUAD_CYCLES;
  for s: Slot do
    for b: Beat do
      for g: Group do
        macro[s][b][g] := 0;
      end;
      written[s][b] := false;
      golden[s][b].written := false;
      undefine golden[s][b].data;
    end;
  end;
  undefine clear_color[0];
  clear_color[1] := 0;
  active_mask := true;
  undefine retired;
  undefine record_reg;
  undefine hold;
  undefine destination;
  undefine product;
  undefine write_back;
  undefine previous;
  undefine flush_slot;
  slot_state := FREE;
  done_timer := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Per cycle the environment may retire one marker and then one quad, and it
-- may drive flush_valid once slot 0 is done.
--   marker: none, begin of slot 0, end of slot 0, or a copy that flips the
--           channel mask of the active blend state
--   quad:   none, slot 0 covering the beats of macro 0 (1), of macro 1 (2)
--           or all (3), or slot 1 covering all (4)
--   flush:  none, or flush_valid for slot 0

ruleset marker: 0..3; quad: 0..4; flush: 0..1 do
rule "cycle"
  (marker = 1 -> slot_state = FREE)
  & (marker = 2 -> slot_state = OPEN)
  & (quad != 0 -> (RETIRE_GRID -> cycle = 0)
                   & cycle % 2 = 0 & since_quad = QUAD_CYCLES)
  & (quad != 0 & quad < 4 -> slot_state = OPEN | marker = 1)
  & (quad != 0 & quad < 4 -> marker != 2)
  & (flush = 1 -> cycle % 2 = 0 & slot_state = DONE & isundefined(flush_slot))
==>
var
  read_data   : array [Beat] of array [Group] of Value;
  writing     : boolean;
  b           : Beat;
  q           : Quad;
  d           : Pixel;
  chosen      : boolean;
  old_mask    : boolean;
  new_hold    : Hold;
  new_dest    : View;
  new_wb      : View;
  new_record  : Quad;
  new_retired : Quad;
begin
  old_mask := active_mask;
  writing := valid(write_back);

  -- --------------------------------------------------------------------------
  -- Flush read, F + 1
  -- --------------------------------------------------------------------------

  if !isundefined(flush_slot) then
    assert cycle % 2 = 1 "flush read outside the flush slot";
    assert isundefined(record_reg.slot) "blend and flush read in one cycle";
    assert !(writing & write_back.slot = flush_slot)
      "macro read and written at one word in one cycle";
    for bb: Beat do
      d.written := written[flush_slot][bb];
      d.data := macro[flush_slot][bb];
      assert d.written = golden[flush_slot][bb].written "flush misses a written bit";
      if d.written then
        assert same_pixel(d, golden[flush_slot][bb]) "flush reads an old value";
      end;

      -- what the macro keeps is now data of an earlier tile
      written[flush_slot][bb] := false;
      macro[flush_slot][bb][0] := 0;
      macro[flush_slot][bb][1] := 0;
      golden[flush_slot][bb].written := false;
      undefine golden[flush_slot][bb].data;
    end;
    slot_state := FREE;
    undefine clear_color[0];
    undefine flush_slot;
  end;

  -- --------------------------------------------------------------------------
  -- T: tile-buffer read
  -- --------------------------------------------------------------------------

  undefine new_hold;
  if !isundefined(record_reg.slot) then
    assert cycle % 2 = 0 "blend read outside the blend slot";
    for bb: Beat do
      if writing & macro_of(write_back.beat) = macro_of(bb)
         & write_back.slot = record_reg.slot then
        assert !BUG_READ_WHILE_WRITE "macro read and written at one word in one cycle";

        -- read_enable is dropped, so the data is not defined
        undefine read_data[bb];
      elsif written[record_reg.slot][bb] then
        read_data[bb] := macro[record_reg.slot][bb];
      else
        undefine read_data[bb];
      end;
      new_hold.written[bb] := written[record_reg.slot][bb];
    end;
    new_hold.quad := record_reg;
    new_hold.beat := 0;
    new_hold.clear_value := clear_color[record_reg.slot];
    new_hold.data := read_data;
  elsif !isundefined(hold.quad.slot) & hold.beat < BEATS - 1 then
    new_hold := hold;
    new_hold.beat := hold.beat + 1;
  end;

  -- --------------------------------------------------------------------------
  -- D: destination select, newest match first
  -- --------------------------------------------------------------------------

  undefine new_dest;
  if !isundefined(hold.quad.slot) then
    b := hold.beat;
    q := hold.quad;
    chosen := false;
    if BUG_OLDEST_FIRST & matches(previous, q.slot, b) then
      d := previous.pixel;
      chosen := true;
    end;
    if !chosen & !BUG_NO_BYPASS & matches(product, q.slot, b) then
      d := result(product);
      chosen := true;
    end;
    if !chosen & !BUG_NO_PREVIOUS & matches(previous, q.slot, b) then
      d := previous.pixel;
      chosen := true;
    end;
    if !chosen then
      if hold.written[b] then
        assert !isundefined(hold.data[b][0]) "undefined macro data used";
        d.written := true;
        d.data := hold.data[b];
      else
        d.written := false;
        for g: Group do
          d.data[g] := hold.clear_value;
        end;
      end;
    end;

    assert d.written = golden[q.slot][b].written "destination misses a written bit";
    if d.written then
      assert same_pixel(d, golden[q.slot][b]) "destination is not the newest value of its word";
    else
      assert d.data[0] = clear_color[q.slot] & d.data[1] = clear_color[q.slot]
        "destination is not the clear color of its slot";
    end;

    new_dest.slot := q.slot;
    new_dest.beat := b;
    new_dest.covered := q.covered[b];
    new_dest.mask := q.mask;
    new_dest.pixel := d;
    golden[q.slot][b] := result(new_dest);
  end;

  -- --------------------------------------------------------------------------
  -- W and B
  -- --------------------------------------------------------------------------

  undefine new_wb;
  if valid(product) then
    new_wb := product;
    new_wb.pixel := result(product);
  end;

  if writing then
    if write_back.covered then
      if BUG_MASKED_FIRST & !write_back.mask then
        macro[write_back.slot][write_back.beat][0] := write_back.pixel.data[0];
      else
        macro[write_back.slot][write_back.beat] := write_back.pixel.data;
      end;
      written[write_back.slot][write_back.beat] := true;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- R + 1: blend state read
  -- --------------------------------------------------------------------------

  new_record := retired;
  if !isundefined(retired.slot) then
    if !BUG_STATE_AT_RETIRE then
      new_record.mask := active_mask;
    end;
    assert new_record.mask = retired.state "blend state differs from the one at retire";
    undefine new_record.state;
  end;

  -- --------------------------------------------------------------------------
  -- R: marker, then quad, in stream order
  -- --------------------------------------------------------------------------

  if marker = 1 then
    for bb: Beat do
      assert !written[0][bb] "written bit left from an earlier tile";
    end;
    clear_color[0] := 1;
    slot_state := OPEN;
  elsif marker = 2 then
    slot_state := ENDED;
    done_timer := DONE_DELAY;
  elsif marker = 3 then
    active_mask := !active_mask;
  end;

  undefine new_retired;
  if quad != 0 then
    new_retired.slot := quad / 4;
    for bb: Beat do
      new_retired.covered[bb] := quad != 2 - macro_of(bb);
    end;
    if BUG_STATE_AT_RETIRE then
      new_retired.mask := old_mask;
    end;
    new_retired.state := active_mask;
    since_quad := 1;
  elsif since_quad < QUAD_CYCLES then
    since_quad := since_quad + 1;
  end;

  -- --------------------------------------------------------------------------
  -- Done delay line and flush request
  -- --------------------------------------------------------------------------

  if slot_state = ENDED & marker != 2 then
    done_timer := done_timer - 1;
    if done_timer = 0 then
      slot_state := DONE;
    end;
  end;

  if flush = 1 then
    slot_state := FLUSHING;
    flush_slot := 0;
  end;

  -- --------------------------------------------------------------------------
  -- Clock edge
  -- --------------------------------------------------------------------------

  previous := write_back;
  write_back := new_wb;
  product := destination;
  destination := new_dest;
  hold := new_hold;
  record_reg := new_record;
  retired := new_retired;
  cycle := (cycle + 1) % QUAD_CYCLES;
end;
end;
