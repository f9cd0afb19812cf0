-- ----------------------------------------------------------------------------
-- rop_messages.m : dispatch, flush and commit message model
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLICES       : 2;
  SLOTS        : 2;
  LOCS         : 2;       -- words a slice a tile, and lines a tile
  CREDITS      : 2;
  ROB_DEPTH    : 3;
  BLEND_DEPTH  : 2;
  FIFO_DEPTH   : 2;
  GENERATIONS  : 1;       -- configurations that the ring host commits
  SHORT_SCRIPT : false;   -- tiles 0 and 2 only
  ITEMS        : 4;       -- rasterizer beats in the script
  TILES        : 3;
  QUADS        : 3;
  COMMIT_DELAY : SLICES;  -- ring edges from COMMIT to the request
  CLK_RESETS   : 1;       -- resets of each domain alone in one run
  RING_RESETS  : 1;

  -- Each switch puts back one fault of the plan or of an earlier reading of
  -- the specification. run.sh sets them one at a time and expects a failure.
  BUG_WRITE_WHILE_PEND  : false;
  BUG_RING_RESET_NOW    : false;
  BUG_ACTIVE_UNDEFINED  : false;
  BUG_CLEAR_AT_FLUSH    : false;
  BUG_DONE_EARLY        : false;
  BUG_FREE_AT_ISSUE     : false;
  BUG_EXTRA_CREDIT      : false;
  BUG_COPY_IN_TILE      : false;
  BUG_LAST_ONLY_IGNORED : false;
  BUG_REQUEST_ON_ACK    : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  Slice      : 0..SLICES-1;
  Slot       : 0..SLOTS-1;
  Loc        : 0..LOCS-1;
  Tile       : 0..TILES-1;
  TileCount  : 0..TILES;
  Quad       : 0..QUADS-1;
  Item       : 0..ITEMS;
  Gen        : 0..GENERATIONS+1;    -- top value only in a write to refuse
  Credit     : 0..CREDITS+1;

  Kind       : enum { K_QUAD, K_BEGIN, K_END, K_COPY };
  SlotState  : enum { S_FREE, S_FILL, S_DRAIN, S_FLUSH };
  SliceSlot  : enum { L_FREE, L_OPEN, L_ENDED };
  CommitClk  : enum { C_IDLE, C_SENT, C_ACKED };
  CommitRing : enum { R_IDLE, R_DELAY, R_REQ, R_RETURN };
  WordKind   : enum { W_WRITE, W_COMMIT, W_REFUSED };

  SliceRecord : record
    kind : Kind;
    slot : Slot;
    quad : Quad;
    tile : Tile;
  end;

  Value : record
    base  : Gen;
    count : 0..2;
    quads : array [1..2] of Quad;
  end;

  Entry : record
    rec   : SliceRecord;
    ready : boolean;
  end;

  Write : record
    slot  : Slot;
    loc   : Loc;
    value : Value;
  end;

  Word : record
    written : boolean;
    value   : Value;
  end;

  FlushRead : record
    slot : Slot;
    line : Loc;
  end;

  Line : record
    tile   : Tile;
    line   : Loc;
    slot   : Slot;
    filled : array [Slice] of boolean;
  end;

  RingWord : record
    kind   : WordKind;
    target : Slice;
    value  : Gen;
    rogue  : boolean;
  end;

  SliceState : record
    credits     : Credit;
    returning   : Credit;
    ingress     : array [0..CREDITS] of SliceRecord;
    ingress_cnt : 0..CREDITS+1;
    rob         : array [0..ROB_DEPTH-1] of Entry;
    rob_count   : 0..ROB_DEPTH;
    blend       : array [0..BLEND_DEPTH-1] of Write;
    blend_count : 0..BLEND_DEPTH;
    buffer      : array [Slot] of array [Loc] of Word;
    clear_value : array [Slot] of Gen;
    active      : Gen;
    flush       : array [0..FIFO_DEPTH-1] of FlushRead;
    flush_count : 0..FIFO_DEPTH;
    owner       : array [Slot] of SliceSlot;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- clk domain
  clk_reset    : boolean;
  clk_resets   : 0..CLK_RESETS;
  position     : Item;
  tile_open    : boolean;
  open_slot    : Slot;
  slot_state   : array [Slot] of SlotState;
  slot_tile    : array [Slot] of Tile;
  slot_done    : array [Slot] of array [Slice] of boolean;
  slot_line    : array [Slot] of 0..LOCS;
  next_flush   : TileCount;
  fifo         : array [0..FIFO_DEPTH-1] of Line;
  fifo_count   : 0..FIFO_DEPTH;
  l2_tile      : TileCount;
  l2_line      : Loc;
  commit_clk   : CommitClk;
  copy_done    : array [Slice] of boolean;
  slice        : array [Slice] of SliceState;

  -- ring_clk domain
  ring_resets  : 0..RING_RESETS;
  commit_ring  : CommitRing;
  delay        : 0..COMMIT_DELAY;
  request      : boolean;
  deferred     : boolean;
  shadow       : array [Slice] of Gen;
  ring_in      : RingWord;
  ring_stage   : array [0..SLICES] of RingWord;
  host_gen     : 1..GENERATIONS+1;
  host_step    : 0..SLICES+2;

  -- checker state
  tile_config  : array [Tile] of Gen;
  copy_seen    : boolean;

-- ============================================================================
-- Script
-- ============================================================================

-- tile 0: two quads on one word of slice 0
-- tile 1: a beat with rast_last alone
-- tile 2: one quad in slice 1, in the slot of tile 0
-- The short script keeps tiles 0 and 2 only.

function item_has_quad(i: Item): boolean;
begin
  return SHORT_SCRIPT | i != 2;
end;

function item_quad(i: Item): Quad;
begin
  if i >= 2 then
    return 2;
  end;
  return i;
end;

function item_last(i: Item): boolean;
begin
  return i != 0;
end;

function item_tile(i: Item): Tile;
begin
  if i <= 1 then
    return 0;
  elsif i = 2 & !SHORT_SCRIPT then
    return 1;
  end;
  return TILES - 1;
end;

function quad_slice(q: Quad): Slice;
begin
  if q = 2 then
    return 1;
  end;
  return 0;
end;

function quad_loc(q: Quad): Loc;
begin
  return 0;
end;

function quad_tile(q: Quad): Tile;
begin
  if q = 2 then
    return TILES - 1;
  end;
  return 0;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure send(s: Slice; r: SliceRecord);
begin
  alias q: slice[s] do
    assert q.credits > 0 "record sent without a credit";
    assert q.ingress_cnt < CREDITS "ingress FIFO overflow";
    q.credits := q.credits - 1;
    q.ingress[q.ingress_cnt] := r;
    q.ingress_cnt := q.ingress_cnt + 1;
  end;
end;

function credits(s: Slice; n: 0..2): boolean;
begin
  return slice[s].credits >= n;
end;

function all_credits(): boolean;
begin
  for s: Slice do
    if !credits(s, 1) then
      return false;
    end;
  end;
  return true;
end;

procedure send_all(r: SliceRecord);
begin
  for s: Slice do
    send(s, r);
  end;
end;

function expected(t: Tile; s: Slice; l: Loc): Value;
var
  v: Value;
begin
  assert !isundefined(tile_config[t]) "tile flushed before its begin retired";
  v.base := tile_config[t];
  v.count := 0;
  undefine v.quads;
  for q: Quad do
    if quad_tile(q) = t & quad_slice(q) = s & quad_loc(q) = l then
      v.count := v.count + 1;
      v.quads[v.count] := q;
    end;
  end;
  return v;
end;

function same_value(a: Value; b: Value): boolean;
begin
  if a.base != b.base | a.count != b.count then
    return false;
  end;
  for i: 1..2 do
    if i <= a.count then
      if a.quads[i] != b.quads[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure check_config(s: Slice; t: Tile);
begin
  assert !isundefined(slice[s].active) "active configuration undefined";
  if isundefined(tile_config[t]) then
    tile_config[t] := slice[s].active;
  else
    assert tile_config[t] = slice[s].active "tile blended with two configurations";
  end;
end;

procedure reset_slice_clk(s: Slice);
begin
  if BUG_EXTRA_CREDIT then
    slice[s].credits := CREDITS + 1;
  else
    slice[s].credits := CREDITS;
  end;
  slice[s].returning := 0;
  undefine slice[s].ingress;
  slice[s].ingress_cnt := 0;
  undefine slice[s].rob;
  slice[s].rob_count := 0;
  undefine slice[s].blend;
  slice[s].blend_count := 0;
  for b: Slot do
    for l: Loc do
      slice[s].buffer[b][l].written := false;
      undefine slice[s].buffer[b][l].value;
    end;
    slice[s].owner[b] := L_FREE;
  end;
  undefine slice[s].clear_value;
  if BUG_ACTIVE_UNDEFINED then
    undefine slice[s].active;
  else
    slice[s].active := 0;
  end;
  undefine slice[s].flush;
  slice[s].flush_count := 0;
end;

procedure reset_clk();
begin
  position := 0;
  tile_open := false;
  undefine open_slot;
  for b: Slot do
    slot_state[b] := S_FREE;
    undefine slot_tile[b];
    for s: Slice do
      slot_done[b][s] := false;
    end;
    slot_line[b] := 0;
  end;
  next_flush := 0;
  undefine fifo;
  fifo_count := 0;
  l2_tile := 0;
  l2_line := 0;
  commit_clk := C_IDLE;
  for s: Slice do
    copy_done[s] := false;
    reset_slice_clk(s);
  end;
  undefine tile_config;
  copy_seen := true;
end;

procedure reset_shadows();
begin
  for s: Slice do
    shadow[s] := 0;
  end;
end;

function ack(): boolean;
begin
  return commit_clk = C_ACKED;
end;

-- the done port is in order, so a report acts at the scheduler at once
procedure slot_done_report(s: Slice; b: Slot);
begin
  assert slot_state[b] = S_DRAIN & !slot_done[b][s] "unexpected slot done";
  slot_done[b][s] := true;
end;

procedure copy_done_report(s: Slice);
begin
  assert commit_clk = C_SENT & !copy_done[s] "unexpected copy done";
  copy_done[s] := true;
  if forall c: Slice do copy_done[c] end then
    for c: Slice do
      assert slice[c].active = slice[0].active "slices copied different configurations";
      copy_done[c] := false;
    end;
    commit_clk := C_ACKED;
    copy_seen := true;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  clk_reset := false;
  clk_resets := 0;
  reset_clk();
  ring_resets := 0;
  commit_ring := R_IDLE;
  delay := 0;
  request := false;
  deferred := false;
  reset_shadows();
  undefine ring_in;
  undefine ring_stage;
  host_gen := 1;
  host_step := 0;
end;

-- ============================================================================
-- Steer
-- ============================================================================

rule "steer copy markers"
  !clk_reset & commit_clk = C_IDLE & request
  & (!tile_open | BUG_COPY_IN_TILE) & all_credits()
==>
var
  r: SliceRecord;
begin
  undefine r;
  r.kind := K_COPY;
  send_all(r);
  commit_clk := C_SENT;
end;

ruleset b: Slot do
  rule "steer begins a tile"
    !clk_reset & !tile_open & position < ITEMS & slot_state[b] = S_FREE
    & all_credits()
    & (item_has_quad(position) | !BUG_LAST_ONLY_IGNORED)
    & forall c: Slot do c < b -> slot_state[c] != S_FREE end
  ==>
  var
    r: SliceRecord;
  begin
    undefine r;
    r.kind := K_BEGIN;
    r.slot := b;
    r.tile := item_tile(position);
    send_all(r);
    slot_state[b] := S_FILL;
    slot_tile[b] := item_tile(position);
    tile_open := true;
    open_slot := b;
  end;
end;

rule "steer drops a beat with rast_last alone"
  BUG_LAST_ONLY_IGNORED & !clk_reset & !tile_open & position < ITEMS
  & !item_has_quad(position)
==>
begin
  position := position + 1;
end;

rule "steer takes a beat"
  !clk_reset & tile_open & position < ITEMS
  & (item_has_quad(position)
     -> credits(quad_slice(item_quad(position)), item_last(position) ? 2 : 1))
  & (item_last(position) -> all_credits())
==>
var
  r: SliceRecord;
  t: Tile;
begin
  t := item_tile(position);
  if item_has_quad(position) then
    undefine r;
    r.kind := K_QUAD;
    r.slot := open_slot;
    r.quad := item_quad(position);
    r.tile := t;
    send(quad_slice(r.quad), r);
  end;
  if item_last(position) then
    undefine r;
    r.kind := K_END;
    r.slot := open_slot;
    r.tile := t;
    send_all(r);
    slot_state[open_slot] := S_DRAIN;
    tile_open := false;
    undefine open_slot;
  end;
  position := position + 1;
end;

-- ============================================================================
-- Dispatch link and reorder queue
-- ============================================================================

ruleset s: Slice do

  rule "credit returns"
    !clk_reset & slice[s].returning > 0
  ==>
  begin
    alias q: slice[s] do
      q.returning := q.returning - 1;
      q.credits := q.credits + 1;
      assert q.credits <= CREDITS | BUG_EXTRA_CREDIT "more credits than entries";
    end;
  end;

  rule "allocate entry"
    !clk_reset & slice[s].ingress_cnt > 0 & slice[s].rob_count < ROB_DEPTH
  ==>
  begin
    alias q: slice[s] do
      q.rob[q.rob_count].rec := q.ingress[0];
      q.rob[q.rob_count].ready := q.ingress[0].kind != K_QUAD;
      q.rob_count := q.rob_count + 1;
      for i := 0 to CREDITS - 1 do
        if i < CREDITS then
          q.ingress[i] := q.ingress[i + 1];
        end;
      end;
      undefine q.ingress[CREDITS];
      q.ingress_cnt := q.ingress_cnt - 1;
      q.returning := q.returning + 1;
    end;
  end;

  -- the core answers any outstanding request
  ruleset e: 0..ROB_DEPTH-1 do
    rule "shader response"
      !clk_reset & e < slice[s].rob_count & !slice[s].rob[e].ready
    ==>
    begin
      assert slice[s].rob[e].rec.kind = K_QUAD "response for a marker";
      slice[s].rob[e].ready := true;
    end;
  end;

-- ============================================================================
-- Retire
-- ============================================================================

  rule "retire quad"
    !clk_reset & slice[s].rob_count > 0 & slice[s].rob[0].ready
    & slice[s].rob[0].rec.kind = K_QUAD & slice[s].blend_count < BLEND_DEPTH
  ==>
  var
    r: SliceRecord;
    l: Loc;
    d: Value;
    found: boolean;
  begin
    alias q: slice[s] do
      r := q.rob[0].rec;
      l := quad_loc(r.quad);
      assert q.owner[r.slot] = L_OPEN "quad for a slot that is not open";
      assert quad_slice(r.quad) = s "quad in the wrong slice";
      check_config(s, r.tile);

      -- newest in-flight write of the word first
      found := false;
      for i := BLEND_DEPTH - 1 to 0 by -1 do
        if !found & i < q.blend_count then
          if q.blend[i].slot = r.slot & q.blend[i].loc = l then
            d := q.blend[i].value;
            found := true;
          end;
        end;
      end;
      if !found then
        if q.buffer[r.slot][l].written then
          d := q.buffer[r.slot][l].value;
        else
          undefine d;
          d.base := q.clear_value[r.slot];
          d.count := 0;
        end;
      end;

      assert d.count < 2 "word blended more often than the script allows";
      d.count := d.count + 1;
      d.quads[d.count] := r.quad;
      q.blend[q.blend_count].slot := r.slot;
      q.blend[q.blend_count].loc := l;
      q.blend[q.blend_count].value := d;
      q.blend_count := q.blend_count + 1;

      for i := 0 to ROB_DEPTH - 1 do
        if i < ROB_DEPTH - 1 then
          q.rob[i] := q.rob[i + 1];
        end;
      end;
      undefine q.rob[ROB_DEPTH - 1];
      q.rob_count := q.rob_count - 1;
    end;
  end;

  rule "retire marker"
    !clk_reset & slice[s].rob_count > 0 & slice[s].rob[0].ready
    & slice[s].rob[0].rec.kind != K_QUAD
    & (slice[s].rob[0].rec.kind = K_END & !BUG_DONE_EARLY
       -> slice[s].blend_count = 0)
  ==>
  var
    r: SliceRecord;
  begin
    alias q: slice[s] do
      r := q.rob[0].rec;
      switch r.kind
      case K_BEGIN:
        assert q.owner[r.slot] = L_FREE "begin into a slot still owned";
        for l: Loc do
          assert !q.buffer[r.slot][l].written "written bit left from an earlier tile";
        end;
        check_config(s, r.tile);
        q.clear_value[r.slot] := q.active;
        q.owner[r.slot] := L_OPEN;
      case K_END:
        assert q.owner[r.slot] = L_OPEN "end for a slot that is not open";
        q.owner[r.slot] := L_ENDED;
        slot_done_report(s, r.slot);
      case K_COPY:
        assert !isundefined(shadow[s]) "shadow undefined at copy";
        q.active := shadow[s];
        copy_done_report(s);
      endswitch;

      for i := 0 to ROB_DEPTH - 1 do
        if i < ROB_DEPTH - 1 then
          q.rob[i] := q.rob[i + 1];
        end;
      end;
      undefine q.rob[ROB_DEPTH - 1];
      q.rob_count := q.rob_count - 1;
    end;
  end;

  rule "blend write lands"
    !clk_reset & slice[s].blend_count > 0
  ==>
  begin
    alias q: slice[s] do
      assert q.owner[q.blend[0].slot] = L_OPEN "write into a slot being flushed";
      q.buffer[q.blend[0].slot][q.blend[0].loc].written := true;
      q.buffer[q.blend[0].slot][q.blend[0].loc].value := q.blend[0].value;
      for i := 0 to BLEND_DEPTH - 1 do
        if i < BLEND_DEPTH - 1 then
          q.blend[i] := q.blend[i + 1];
        end;
      end;
      undefine q.blend[BLEND_DEPTH - 1];
      q.blend_count := q.blend_count - 1;
    end;
  end;

-- ============================================================================
-- Flush read at the tile buffer
-- ============================================================================

  rule "flush read"
    !clk_reset & slice[s].flush_count > 0
  ==>
  var
    f: FlushRead;
    k: 0..FIFO_DEPTH;
    v: Value;
  begin
    alias q: slice[s] do
      f := q.flush[0];
      assert q.owner[f.slot] = L_ENDED "flush read of a slot still open";

      -- answer goes to the oldest line this slice has not filled
      k := 0;
      for i := 0 to FIFO_DEPTH - 1 do
        if i < fifo_count then
          if fifo[i].filled[s] then
            k := k + 1;
          end;
        end;
      end;
      assert k < fifo_count "flush answer without a reserved line";
      assert fifo[k].slot = f.slot & fifo[k].line = f.line "flush answer out of order";

      if q.buffer[f.slot][f.line].written then
        v := q.buffer[f.slot][f.line].value;
      else
        undefine v;
        if BUG_CLEAR_AT_FLUSH then
          v.base := q.active;
        else
          v.base := q.clear_value[f.slot];
        end;
        v.count := 0;
      end;
      assert same_value(v, expected(fifo[k].tile, s, f.line)) "flushed quad differs from the script";

      q.buffer[f.slot][f.line].written := false;
      undefine q.buffer[f.slot][f.line].value;
      fifo[k].filled[s] := true;
      if f.line = LOCS - 1 then
        q.owner[f.slot] := L_FREE;
        undefine q.clear_value[f.slot];
      end;

      for i := 0 to FIFO_DEPTH - 1 do
        if i < FIFO_DEPTH - 1 then
          q.flush[i] := q.flush[i + 1];
        end;
      end;
      undefine q.flush[FIFO_DEPTH - 1];
      q.flush_count := q.flush_count - 1;
    end;
  end;

end;

-- ============================================================================
-- Scheduler
-- ============================================================================

ruleset b: Slot do

  rule "barrier passed"
    !clk_reset & slot_state[b] = S_DRAIN & slot_tile[b] = next_flush
    & (forall s: Slice do slot_done[b][s] end)
    & (forall c: Slot do slot_state[c] = S_FLUSH -> slot_line[c] = LOCS end)
  ==>
  begin
    slot_state[b] := S_FLUSH;
    slot_line[b] := 0;
    for s: Slice do
      slot_done[b][s] := false;
    end;
    next_flush := next_flush + 1;
  end;

  rule "flush issue"
    !clk_reset & slot_state[b] = S_FLUSH & slot_line[b] < LOCS
    & fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count].tile := slot_tile[b];
    fifo[fifo_count].line := slot_line[b];
    fifo[fifo_count].slot := b;
    for s: Slice do
      fifo[fifo_count].filled[s] := false;
      alias q: slice[s] do
        assert q.flush_count < FIFO_DEPTH "flush request overflow";
        q.flush[q.flush_count].slot := b;
        q.flush[q.flush_count].line := slot_line[b];
        q.flush_count := q.flush_count + 1;
      end;
    end;
    fifo_count := fifo_count + 1;
    slot_line[b] := slot_line[b] + 1;
  end;

  -- the hardware knows this from the fixed flush latency
  rule "slot free"
    !clk_reset & slot_state[b] = S_FLUSH & slot_line[b] = LOCS
    & (BUG_FREE_AT_ISSUE
       | forall s: Slice do
           forall i: 0..FIFO_DEPTH-1 do
             i < slice[s].flush_count -> slice[s].flush[i].slot != b
           end
         end)
  ==>
  begin
    slot_state[b] := S_FREE;
    undefine slot_tile[b];
    slot_line[b] := 0;
  end;

end;

-- ============================================================================
-- L2 write port
-- ============================================================================

rule "L2 takes a line"
  !clk_reset & fifo_count > 0 & (forall s: Slice do fifo[0].filled[s] end)
==>
begin
  assert fifo[0].tile = l2_tile & fifo[0].line = l2_line "line out of order";
  if l2_line = LOCS - 1 then
    l2_line := 0;
    l2_tile := l2_tile + 1;
  else
    l2_line := l2_line + 1;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < FIFO_DEPTH - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

-- ============================================================================
-- Commit, clk side
-- ============================================================================

rule "clk side drops acknowledge"
  !clk_reset & commit_clk = C_ACKED & !request
==>
begin
  commit_clk := C_IDLE;
end;

-- ============================================================================
-- Ring host
-- ============================================================================

rule "host sends a word"
  host_gen <= GENERATIONS & isundefined(ring_in.kind) & host_step <= SLICES + 1
  & (host_step = 0 -> commit_ring = R_IDLE & !deferred)
==>
begin
  if host_step < SLICES then
    ring_in.kind := W_WRITE;
    ring_in.target := host_step;
    ring_in.value := host_gen;
    ring_in.rogue := false;
  elsif host_step = SLICES then
    ring_in.kind := W_COMMIT;
    undefine ring_in.target;
    undefine ring_in.value;
    ring_in.rogue := false;
  else
    -- a write right behind the commit, which the root must refuse
    ring_in.kind := W_WRITE;
    ring_in.target := 0;
    ring_in.value := GENERATIONS + 1;
    ring_in.rogue := true;
  end;
  host_step := host_step + 1;
end;

rule "host sees the commit finished"
  host_gen <= GENERATIONS & host_step = SLICES + 2 & commit_ring = R_IDLE
  & !deferred
==>
begin
  host_gen := host_gen + 1;
  host_step := 0;
end;

-- ============================================================================
-- Ring edge
-- ============================================================================

rule "ring edge"
  !isundefined(ring_in.kind) | delay > 0
  | exists i: 0..SLICES do !isundefined(ring_stage[i].kind) end
==>
var
  w: RingWord;
begin
  -- ring_out back to the host
  if !isundefined(ring_stage[SLICES].kind) then
    w := ring_stage[SLICES];
    assert w.kind != W_REFUSED | w.rogue "host write refused without a pending commit";
  end;

  -- slice nodes, last first
  for n := SLICES - 1 to 0 by -1 do
    w := ring_stage[n];
    if !isundefined(w.kind) then
      if w.kind = W_WRITE & w.target = n then
        shadow[n] := w.value;
        undefine w;
      end;
    end;
    ring_stage[n + 1] := w;
  end;

  if delay > 0 then
    delay := delay - 1;
  end;

  -- root
  w := ring_in;
  if !isundefined(w.kind) then
    if w.kind = W_COMMIT then
      if commit_ring = R_IDLE then
        commit_ring := R_DELAY;
        delay := COMMIT_DELAY;
      end;
      undefine w;
    elsif w.kind = W_WRITE & commit_ring != R_IDLE & !BUG_WRITE_WHILE_PEND then
      w.kind := W_REFUSED;
    end;
  end;
  ring_stage[0] := w;
  undefine ring_in;
end;

-- ============================================================================
-- Commit, ring side
-- ============================================================================

rule "ring raises request"
  commit_ring = R_DELAY & delay = 0 & (!ack() | BUG_REQUEST_ON_ACK)
==>
begin
  request := true;
  commit_ring := R_REQ;
  copy_seen := false;
end;

rule "ring sees acknowledge"
  commit_ring = R_REQ & ack()
==>
begin
  request := false;
  commit_ring := R_RETURN;
  if deferred then
    reset_shadows();
    deferred := false;
  end;
end;

rule "ring sees acknowledge low"
  commit_ring = R_RETURN & !ack()
==>
begin
  assert copy_seen "commit finished without a copy";
  commit_ring := R_IDLE;
end;

-- both sides end at reset values, so the commit is cancelled, not lost
rule "deferred ring reset meets clk reset"
  deferred & clk_reset
==>
begin
  request := false;
  commit_ring := R_RETURN;
  reset_shadows();
  deferred := false;
  copy_seen := true;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "clk reset"
  clk_resets < CLK_RESETS & !clk_reset
==>
begin
  clk_resets := clk_resets + 1;
  clk_reset := true;
  reset_clk();
end;

rule "clk reset ends"
  clk_reset
==>
begin
  clk_reset := false;
end;

rule "ring reset"
  ring_resets < RING_RESETS
==>
begin
  ring_resets := ring_resets + 1;
  undefine ring_in;
  undefine ring_stage;
  host_step := 0;
  if commit_ring = R_REQ & !BUG_RING_RESET_NOW then
    deferred := true;
  else
    request := false;
    commit_ring := R_IDLE;
    delay := 0;
    reset_shadows();
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a slot holds one tile"
  forall b: Slot do
    forall c: Slot do
      (b != c & slot_state[b] != S_FREE & slot_state[c] != S_FREE)
      -> slot_tile[b] != slot_tile[c]
    end
  end;

invariant "credits never exceed free entries"
  clk_reset | BUG_EXTRA_CREDIT
  | forall s: Slice do
      slice[s].credits + slice[s].returning + slice[s].ingress_cnt <= CREDITS
    end;

function finished(): boolean;
begin
  return !clk_reset & position = ITEMS & !tile_open & l2_tile = TILES
         & host_gen = GENERATIONS + 1 & commit_ring = R_IDLE & !deferred
         & commit_clk = C_IDLE;
end;

-- With stuck detection on, any other state without a move is a deadlock.
rule "all tiles written and the host finished"
  finished()
==>
begin
end;
