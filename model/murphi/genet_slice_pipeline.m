-- ============================================================
-- genet_slice_pipeline.m  Slice pipeline, bank tables and bypass
-- ============================================================

-- ------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------
const
  COLUMNS             : 3;
  ROWS                : 3;
  SLICE               : 0;
  LOCAL_COLUMNS       : 2;
  ADDRESSES           : 2;
  FIFO_DEPTH          : 6;
  AGE_LIMIT           : 2;
  DISTANCE_LIMIT      : 5;
  INTERVALS           : 6;
  BOX_CHOICES         : 6;
  CLEAR_CHOICE        : 7;

  FRAME_LOCAL_COLUMNS : 30;
  FRAME_LOCAL_ROWS    : 17;
  FRAME_ADDRESSES     : 255;

type
  column_t      : 0..COLUMNS - 1;
  row_t         : 0..ROWS - 1;
  bank_t        : 0..1;
  address_t     : 0..ADDRESSES - 1;
  age_t         : 0..AGE_LIMIT;
  distance_t    : 0..DISTANCE_LIMIT;
  occupancy_t   : 0..FIFO_DEPTH;
  interval_t    : 0..INTERVALS - 1;
  choice_t      : 0..CLEAR_CHOICE;
  in_flight_t   : 0..4;

  outcome_t     : enum { CULLED, SURVIVED, REPLACED };
  walker_kind_t : enum { WALK_IDLE, WALK_TRIANGLE, WALK_EMPTY, WALK_CLEAR };

  -- One tile in flight. set_age counts the writes to the tile that this
  -- copy of its set has missed, so 0 is the set as last written. sequence
  -- and starts count the tiles and record starts still to be tested ahead
  -- of this tile, which keeps the order check free of absolute counters.
  tile_op_t : record
    valid      : boolean;
    column     : column_t;
    row        : row_t;
    first      : boolean;
    last       : boolean;
    sequence   : distance_t;
    starts     : distance_t;
    set_age    : age_t;
    victim_age : age_t;
    write      : boolean;
    pair       : boolean;
  end;

  walker_t : record
    kind          : walker_kind_t;
    column        : column_t;
    row           : row_t;
    column_first  : column_t;
    column_last   : column_t;
    row_last      : row_t;
    east          : boolean;
    first         : boolean;
    clear_address : address_t;
  end;

var
  walker         : walker_t;
  issue_sequence : distance_t;
  issue_starts   : distance_t;

  ev             : tile_op_t;
  rd             : tile_op_t;
  ts             : tile_op_t;
  wb             : tile_op_t;
  ret            : tile_op_t;

  memory         : array [bank_t] of array [address_t] of age_t;

  occupancy      : occupancy_t;
  free_count     : occupancy_t;

  expect_first   : boolean;

  second_hold    : boolean;
  ev_stalled     : boolean;
  prior_stalled  : boolean;

-- ------------------------------------------------------------
-- Bank table
-- ------------------------------------------------------------
function bank_of(column : column_t; row : row_t) : bank_t;
begin
  return (column / 2 + row / 2) % 2;
end;

function address_of(column : column_t; row : row_t) : address_t;
begin
  return (LOCAL_COLUMNS * (row / 2) + column / 2) / 2;
end;

function same_tile(a : tile_op_t; b : tile_op_t) : boolean;
begin
  return bank_of(a.column, a.row) = bank_of(b.column, b.row)
       & address_of(a.column, a.row) = address_of(b.column, b.row);
end;

function owned(column : column_t; row : row_t; slice : 0..3) : boolean;
begin
  return column % 2 = slice % 2 & row % 2 = slice / 2;
end;

-- ------------------------------------------------------------
-- Record boxes
-- ------------------------------------------------------------
function interval_low(index : interval_t) : column_t;
begin
  if index < 3 then return 0; end;
  if index < 5 then return 1; end;
  return 2;
end;

function interval_high(index : interval_t) : column_t;
begin
  if index = 0 | index = 3 | index = 5 then return interval_low(index); end;
  if index = 1 | index = 4 then return interval_low(index) + 1; end;
  return 2;
end;

-- Records cover one own tile, all four own tiles, or none. The reset
-- check walks all 36 boxes of the grid for each of the four slices.
function choice_interval(choice : choice_t; axis : 0..1) : interval_t;
var
  index : 0..1;
begin
  if choice = BOX_CHOICES - 1 then return 2; end;
  if choice = BOX_CHOICES then return 3; end;
  if axis = 0 then
    index := (choice - 1) % 2;
  else
    index := (choice - 1) / 2;
  end;
  if index = 0 then return 0; end;
  return 5;
end;

-- ------------------------------------------------------------
-- Serpentine walker
-- ------------------------------------------------------------
function first_own(low : column_t; parity : 0..1) : 0..3;
begin
  return low + (low + parity) % 2;
end;

function last_own(high : column_t; parity : 0..1) : -1..2;
begin
  return high - (high + parity) % 2;
end;

procedure walker_load_box(x_interval : interval_t; y_interval : interval_t; slice : 0..3);
var
  column0 : 0..3;
  column1 : -1..2;
  row0    : 0..3;
  row1    : -1..2;
begin
  undefine walker;
  column0 := first_own(interval_low(x_interval), slice % 2);
  column1 := last_own(interval_high(x_interval), slice % 2);
  row0 := first_own(interval_low(y_interval), slice / 2);
  row1 := last_own(interval_high(y_interval), slice / 2);
  if column0 > column1 | row0 > row1 then
    walker.kind := WALK_EMPTY;
  else
    walker.kind := WALK_TRIANGLE;
    walker.column_first := column0;
    walker.column_last := column1;
    walker.row_last := row1;
    walker.column := column0;
    walker.row := row0;
    walker.east := true;
    walker.first := true;
  end;
end;

procedure walker_load(choice : choice_t);
begin
  undefine walker;
  if choice = 0 then
    walker.kind := WALK_IDLE;
  elsif choice = CLEAR_CHOICE then
    walker.kind := WALK_CLEAR;
    walker.clear_address := 0;
  else
    walker_load_box(choice_interval(choice, 0), choice_interval(choice, 1), SLICE);
  end;
end;

function walker_at_last() : boolean;
begin
  return walker.row = walker.row_last
       & ((walker.east & walker.column = walker.column_last)
        | (!walker.east & walker.column = walker.column_first));
end;

-- A row ends by turning in place, so every step moves one own tile in x or y.
procedure walker_step();
begin
  if walker.east & walker.column < walker.column_last then
    walker.column := walker.column + 2;
  elsif !walker.east & walker.column > walker.column_first then
    walker.column := walker.column - 2;
  else
    walker.row := walker.row + 2;
    walker.east := !walker.east;
  end;
  walker.first := false;
end;

-- ------------------------------------------------------------
-- Stage functions
-- ------------------------------------------------------------
procedure clear_op(var op : tile_op_t);
begin
  undefine op;
  op.valid := false;
end;

function in_flight() : in_flight_t;
var
  count : in_flight_t;
begin
  count := 0;
  if ev.valid then count := count + 1; end;
  if rd.valid then count := count + 1; end;
  if ts.valid then count := count + 1; end;
  if wb.valid then count := count + 1; end;
  return count;
end;

function bank_conflict() : boolean;
begin
  return ev.valid & wb.valid & wb.write
       & bank_of(ev.column, ev.row) = bank_of(wb.column, wb.row);
end;

-- EV holds for a conflict, and for a second cycle after a conflict with EV
-- and RD in one record and TS empty, which is one with the tile two ahead.
function bank_stall() : boolean;
begin
  return bank_conflict() | second_hold;
end;

-- Tiles in RD and TS keep their first flag, so WB holds a tile of EV's
-- record exactly when no record starts at EV, RD or TS.
function conflict_in_record() : boolean;
begin
  return bank_conflict() & !ev.first
       & !(rd.valid & rd.first) & !(ts.valid & ts.first);
end;

function walker_issues() : boolean;
begin
  return walker.kind = WALK_TRIANGLE & !bank_stall() & free_count > in_flight() + 1;
end;

function clear_writes() : boolean;
begin
  return walker.kind = WALK_CLEAR & in_flight() = 0;
end;

function walker_loads() : boolean;
begin
  return walker.kind = WALK_IDLE
       | walker.kind = WALK_EMPTY
       | (walker_issues() & walker_at_last())
       | (clear_writes() & walker.clear_address = ADDRESSES - 1);
end;

function older(age : age_t) : age_t;
begin
  if age < AGE_LIMIT then return age + 1; end;
  return AGE_LIMIT;
end;

procedure age_copy(var op : tile_op_t; tile : tile_op_t);
begin
  if op.valid & same_tile(op, tile) then
    op.set_age := older(op.set_age);
    op.victim_age := older(op.victim_age);
  end;
end;

procedure advance_order(var op : tile_op_t; start_tested : boolean);
begin
  if op.valid then
    op.sequence := op.sequence - 1;
    if start_tested then
      op.starts := op.starts - 1;
    end;
  end;
end;

-- ------------------------------------------------------------
-- Reset checks of the bank table and the walk
-- ------------------------------------------------------------
procedure check_frame_table();
var
  seen    : array [bank_t] of array [0..FRAME_ADDRESSES - 1] of boolean;
  bank    : bank_t;
  address : 0..FRAME_LOCAL_COLUMNS * FRAME_LOCAL_ROWS;
begin
  for b : bank_t do
    for a : 0..FRAME_ADDRESSES - 1 do
      seen[b][a] := false;
    end;
  end;
  for y : 0..FRAME_LOCAL_ROWS - 1 do
    for x : 0..FRAME_LOCAL_COLUMNS - 1 do
      bank := (x + y) % 2;
      address := (FRAME_LOCAL_COLUMNS * y + x) / 2;
      assert address < FRAME_ADDRESSES "frame tile beyond the last address";
      assert !seen[bank][address] "two frame tiles share one set";
      seen[bank][address] := true;
    end;
  end;
end;

procedure check_walk(x_interval : interval_t; y_interval : interval_t; slice : 0..3);
var
  visited       : array [column_t] of array [row_t] of boolean;
  inside        : boolean;
  previous_bank : bank_t;
  done          : boolean;
begin
  for x : column_t do
    for y : row_t do
      visited[x][y] := false;
    end;
  end;
  walker_load_box(x_interval, y_interval, slice);
  done := walker.kind != WALK_TRIANGLE;
  while !done do
    inside := walker.column >= interval_low(x_interval) & walker.column <= interval_high(x_interval)
            & walker.row >= interval_low(y_interval) & walker.row <= interval_high(y_interval);
    assert owned(walker.column, walker.row, slice) "walk leaves the slice's tiles";
    assert inside "walk leaves the box";
    assert !visited[walker.column][walker.row] "walk visits a tile twice";
    if !walker.first then
      assert bank_of(walker.column, walker.row) != previous_bank "consecutive tiles in one bank";
    end;
    visited[walker.column][walker.row] := true;
    previous_bank := bank_of(walker.column, walker.row);
    done := walker_at_last();
    if !done then
      walker_step();
    end;
  end;
  for x : column_t do
    for y : row_t do
      inside := x >= interval_low(x_interval) & x <= interval_high(x_interval)
              & y >= interval_low(y_interval) & y <= interval_high(y_interval);
      assert visited[x][y] = (owned(x, y, slice) & inside) "walk misses an own tile";
    end;
  end;
end;

-- ------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------
startstate "reset"
begin
  check_frame_table();
  for k : 0..3 do
    for x : interval_t do
      for y : interval_t do
        check_walk(x, y, k);
      end;
    end;
  end;

  walker_load(0);
  issue_sequence := 0;
  issue_starts := 0;
  clear_op(ev);
  clear_op(rd);
  clear_op(ts);
  clear_op(wb);
  clear_op(ret);
  for b : bank_t do
    for a : address_t do
      memory[b][a] := 0;
    end;
  end;
  occupancy := 0;
  free_count := FIFO_DEPTH;
  expect_first := true;
  second_hold := false;
  ev_stalled := false;
  prior_stalled := false;
end;

-- ------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------
-- choice is the record that the walker takes when it loads (0 for an
-- empty record queue), outcome the result of the tile test in TS, and pop
-- a lane credit that lets the output FIFO send its head.
ruleset choice : choice_t; outcome : outcome_t; pop : boolean do
rule "cycle"
  (choice = 0 | walker_loads())
  & (outcome = CULLED | ts.valid)
  & (!pop | occupancy > 0)
==>
var
  conflict     : boolean;
  in_record    : boolean;
  stall        : boolean;
  issue        : boolean;
  load         : boolean;
  start_tested : boolean;
  used_age     : age_t;
  victim_age   : age_t;
  push         : boolean;
  next_ev      : tile_op_t;
  next_rd      : tile_op_t;
  next_ts      : tile_op_t;
  next_wb      : tile_op_t;
  next_ret     : tile_op_t;
begin
  conflict := bank_conflict();
  in_record := conflict_in_record();
  stall := bank_stall();
  issue := walker_issues();
  load := walker_loads();
  cover "bank stall at a record's first tile" conflict & ev.first;
  cover "bank stall at a later tile of a record" conflict & !ev.first;
  cover "bank stall against the tile's own record" in_record;
  cover "second cycle of a stall" second_hold;
  cover "walker held by the output FIFO" walker.kind = WALK_TRIANGLE & !stall & !issue;

  -- Stalls against the own record do not repeat from tile to tile
  assert !(in_record & prior_stalled) "bank stall repeats at the next tile";
  if in_record then
    ev_stalled := true;
  end;
  if ev.valid & !stall then
    prior_stalled := ev_stalled;
    ev_stalled := false;
  end;
  second_hold := conflict & !ev.first & rd.valid & !rd.first & !ts.valid;

  -- TS bypass, younger source first
  if ts.valid then
    if wb.valid & same_tile(wb, ts) then
      used_age := wb.set_age;
      victim_age := wb.victim_age;
      cover "both bypass sources hold the tile" ret.valid & same_tile(ret, ts);
    elsif ret.valid & same_tile(ret, ts) then
      used_age := ret.set_age;
      victim_age := ret.victim_age;
      cover "set from the retired tile" true;
    else
      used_age := ts.set_age;
      victim_age := ts.victim_age;
    end;
    assert used_age = 0 "tile test sees an old set";
    assert victim_age = 0 "victim taken from an old set";
  end;

  -- TS order
  start_tested := false;
  if ts.valid then
    assert ts.sequence = 0 "tile tested out of walk order";
    if expect_first then
      assert ts.first & ts.starts = 1 "record starts without its first tile";
    else
      assert !ts.first & ts.starts = 0 "tile carries another record";
    end;
    expect_first := ts.last;
    start_tested := ts.first;
  end;

  -- WB write and output FIFO
  if wb.valid & wb.write then
    assert !(ev.valid & !stall & bank_of(ev.column, ev.row) = bank_of(wb.column, wb.row))
      "read and write on one single-port bank";
  end;
  push := wb.valid & wb.pair;
  if push then
    assert occupancy < FIFO_DEPTH "pair pushed into a full output FIFO";
    cover "pair pushed into the last free entry" occupancy = FIFO_DEPTH - 1;
  end;

  -- Stage registers
  next_ret := wb;
  if wb.valid then
    undefine next_ret.first;
    undefine next_ret.last;
    undefine next_ret.sequence;
    undefine next_ret.starts;
    undefine next_ret.write;
    undefine next_ret.pair;
  end;

  next_wb := ts;
  if ts.valid then
    next_wb.set_age := used_age;
    next_wb.victim_age := victim_age;
    next_wb.write := outcome = REPLACED;
    next_wb.pair := outcome != CULLED;
    undefine next_wb.first;
    undefine next_wb.last;
    undefine next_wb.sequence;
    undefine next_wb.starts;
  end;

  next_ts := rd;

  if stall then
    clear_op(next_rd);
    next_ev := ev;
  else
    next_rd := ev;
    if ev.valid then
      next_rd.set_age := memory[bank_of(ev.column, ev.row)][address_of(ev.column, ev.row)];
      next_rd.victim_age := next_rd.set_age;
    end;
    if issue then
      if walker.first then
        issue_starts := issue_starts + 1;
        prior_stalled := false;
      end;
      next_ev.valid := true;
      next_ev.column := walker.column;
      next_ev.row := walker.row;
      next_ev.first := walker.first;
      next_ev.last := walker_at_last();
      next_ev.sequence := issue_sequence;
      next_ev.starts := issue_starts;
      undefine next_ev.set_age;
      undefine next_ev.victim_age;
      undefine next_ev.write;
      undefine next_ev.pair;
      issue_sequence := issue_sequence + 1;
      if !next_ev.last then
        walker_step();
      end;
    else
      clear_op(next_ev);
    end;
  end;

  -- Order counts move up by the tile just tested
  if ts.valid then
    advance_order(next_ev, start_tested);
    advance_order(next_rd, start_tested);
    advance_order(next_ts, start_tested);
    issue_sequence := issue_sequence - 1;
    if start_tested then
      issue_starts := issue_starts - 1;
    end;
  end;

  -- Memory write
  if wb.valid & wb.write then
    memory[bank_of(wb.column, wb.row)][address_of(wb.column, wb.row)] := wb.set_age;
  end;

  -- A replacement makes every other copy of the tile's set one write older.
  if ts.valid & outcome = REPLACED then
    memory[bank_of(ts.column, ts.row)][address_of(ts.column, ts.row)]
      := older(memory[bank_of(ts.column, ts.row)][address_of(ts.column, ts.row)]);
    age_copy(next_rd, ts);
    age_copy(next_ts, ts);
    age_copy(next_ret, ts);
    next_wb.set_age := 0;
    next_wb.victim_age := 0;
  end;

  -- Clear, one address of both banks a cycle. Its first write makes every
  -- stored set one write older, since the empty set is the new version.
  if clear_writes() then
    if walker.clear_address = 0 then
      for b : bank_t do
        for a : address_t do
          memory[b][a] := older(memory[b][a]);
        end;
      end;
      if next_ret.valid then
        next_ret.set_age := older(next_ret.set_age);
        next_ret.victim_age := older(next_ret.victim_age);
      end;
    end;
    for b : bank_t do
      memory[b][walker.clear_address] := 0;
    end;
    if walker.clear_address < ADDRESSES - 1 then
      walker.clear_address := walker.clear_address + 1;
    end;
  end;

  -- Output FIFO and its registered free count
  free_count := FIFO_DEPTH - occupancy;
  if push then
    occupancy := occupancy + 1;
  end;
  if pop then
    occupancy := occupancy - 1;
  end;

  ev := next_ev;
  rd := next_rd;
  ts := next_ts;
  wb := next_wb;
  ret := next_ret;

  if load then
    walker_load(choice);
  end;
end;
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------
invariant "no write lost"
  (walker.kind != WALK_CLEAR & !ev.valid & !rd.valid & !ts.valid & !wb.valid)
  -> forall b : bank_t do forall a : address_t do memory[b][a] = 0 end end;

liveness "pipeline drains"
  walker.kind = WALK_IDLE & !ev.valid & !rd.valid & !ts.valid & !wb.valid & occupancy = 0;
