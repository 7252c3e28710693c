-- ============================================================
-- genet_messages.m  Records, credits, lane FIFO and bin link
-- ============================================================

-- ------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------
const
  SLICES          : 2;
  QUEUE_DEPTH     : 2;
  LANE_FIFO_DEPTH : 2;
  MARKS           : 2;

type
  slice_t       : 0..SLICES - 1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH - 1;
  lane_count_t  : 0..LANE_FIFO_DEPTH;
  lane_index_t  : 0..LANE_FIFO_DEPTH - 1;
  mark_t        : 0..MARKS;
  action_t      : 0..3;

  -- A record and the pair made from it carry the record's mark. At most
  -- one record is marked 1 and one later record 2, and all others carry
  -- 0, so a lost, repeated or reordered record or pair shows on a marked one.
  message_t : record
    valid : boolean;
    mark  : mark_t;
  end;

  walker_t : record
    busy  : boolean;
    tiles : 0..1;
    mark  : mark_t;
  end;

  slice_state_t : record
    queue       : array [queue_index_t] of mark_t;
    queue_count : queue_count_t;
    walker      : walker_t;
    rec_credit  : boolean;
  end;

var
  broadcast       : message_t;
  repeater        : message_t;
  credit_count    : array [slice_t] of queue_count_t;
  credit_repeat   : boolean;
  slice           : array [slice_t] of slice_state_t;

  lane_credit     : lane_count_t;
  strip           : array [0..1] of message_t;
  lane_fifo       : array [lane_index_t] of mark_t;
  lane_count      : lane_count_t;
  credit_return   : array [0..1] of boolean;

  bin_lane        : message_t;
  bin_others      : boolean;

  marks_sent      : mark_t;
  marks_popped    : array [slice_t] of mark_t;
  pairs_emitted   : array [1..MARKS] of boolean;
  pairs_delivered : array [1..MARKS] of boolean;

-- ------------------------------------------------------------
-- Slices
-- ------------------------------------------------------------
-- Model slice 0 stands for slices 0 and 1, fed by the broadcast register
-- with direct credit pulses. Its pairs take the lane path in full. Model
-- slice 1 stands for slices 2 and 3, fed by the repeater register with
-- one more register on their credit pulses. Their lanes are seen only as
-- bin_others, the valid bits that they put into the output register.
function repeated(s : slice_t) : boolean;
begin
  return s = 1;
end;

-- A slice's action in a cycle is go (bit 0) and, for slice 0, the own
-- tiles of a record that it pops in that cycle (bit 1). A busy walker that
-- does not go holds, which stands for culled tiles, bank stalls, the
-- output FIFO's stop and a clear record's drain and writes.
function action_go(action : action_t) : boolean;
begin
  return action % 2 = 1;
end;

function action_tiles(action : action_t) : 0..1;
begin
  return action / 2;
end;

function walker_emits(s : slice_t; go : boolean) : boolean;
begin
  return s = 0 & slice[s].walker.busy & slice[s].walker.tiles = 1 & go & lane_credit > 0;
end;

function walker_done(s : slice_t; go : boolean) : boolean;
begin
  return !slice[s].walker.busy
       | (slice[s].walker.tiles = 0 & go)
       | walker_emits(s, go);
end;

function pops(s : slice_t; go : boolean) : boolean;
begin
  return walker_done(s, go) & slice[s].queue_count > 0;
end;

-- ------------------------------------------------------------
-- Common functions
-- ------------------------------------------------------------
procedure clear_message(var m : message_t);
begin
  undefine m;
  m.valid := false;
end;

function credits_available() : boolean;
begin
  return forall s : slice_t do credit_count[s] > 0 end;
end;

function pipeline_idle() : boolean;
begin
  return !broadcast.valid & !repeater.valid
       & (forall s : slice_t do
            slice[s].queue_count = 0 & !slice[s].walker.busy & credit_count[s] = QUEUE_DEPTH
          end)
       & !strip[0].valid & !strip[1].valid & lane_count = 0
       & lane_credit = LANE_FIFO_DEPTH & !bin_lane.valid & !bin_others;
end;

-- ------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------
startstate "reset"
begin
  clear_message(broadcast);
  clear_message(repeater);
  credit_repeat := false;
  for s : slice_t do
    credit_count[s] := QUEUE_DEPTH;
    undefine slice[s].queue;
    slice[s].queue_count := 0;
    undefine slice[s].walker;
    slice[s].walker.busy := false;
    slice[s].rec_credit := false;
    marks_popped[s] := 0;
  end;

  lane_credit := LANE_FIFO_DEPTH;
  clear_message(strip[0]);
  clear_message(strip[1]);
  undefine lane_fifo;
  lane_count := 0;
  credit_return[0] := false;
  credit_return[1] := false;

  clear_message(bin_lane);
  bin_others := false;

  marks_sent := 0;
  for m : 1..MARKS do
    pairs_emitted[m] := false;
    pairs_delivered[m] := false;
  end;
end;

-- ------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------
-- offer is 0 for no record from setup, 1 for a record and 2 for the next
-- marked record. Setup may offer in any cycle in which rec_ready is high,
-- which covers every timing of rec_valid. others gives the valid bits of
-- the other lanes when the output register loads.
ruleset offer : 0..2; action0 : action_t; action1 : 0..1; others : boolean; bin_ready : boolean do
rule "cycle"
  (offer = 0 | credits_available())
  & (offer != 2 | marks_sent < MARKS)
  & (action_go(action0) -> slice[0].walker.busy)
  & (action_go(action1) -> slice[1].walker.busy)
  & (action_tiles(action0) = 1 -> pops(0, action_go(action0)))
  & (others -> (!(bin_lane.valid | bin_others) | bin_ready))
==>
var
  issue       : boolean;
  go          : array [slice_t] of boolean;
  emits       : array [slice_t] of boolean;
  done        : array [slice_t] of boolean;
  pop         : array [slice_t] of boolean;
  credit_in   : array [slice_t] of boolean;
  arrival     : message_t;
  next_slice  : array [slice_t] of slice_state_t;
  next_strip  : message_t;
  bin_valid   : boolean;
  taken       : boolean;
  load        : boolean;
  held_lane   : message_t;
  held_others : boolean;
  mark        : mark_t;
begin
  go[0] := action_go(action0);
  go[1] := action_go(action1);
  for s : slice_t do
    emits[s] := walker_emits(s, go[s]);
    done[s] := walker_done(s, go[s]);
    pop[s] := pops(s, go[s]);
  end;
  next_slice := slice;

  -- Broadcast unit and record credits
  issue := offer != 0;
  credit_in[0] := slice[0].rec_credit;
  credit_in[1] := credit_repeat;
  cover "credit returns in the cycle of an issue" issue & credit_in[1];
  cover "only the repeated slices' counter at zero" credit_count[0] > 0 & credit_count[1] = 0;
  for s : slice_t do
    if issue then
      assert credit_count[s] > 0 "record issued without a credit";
      credit_count[s] := credit_count[s] - 1;
    end;
    if credit_in[s] then
      assert credit_count[s] < QUEUE_DEPTH "record credit counter overflows";
      credit_count[s] := credit_count[s] + 1;
    end;
  end;
  credit_repeat := slice[1].rec_credit;

  -- Records into the record queues
  for s : slice_t do
    if repeated(s) then
      arrival := repeater;
    else
      arrival := broadcast;
    end;
    if arrival.valid then
      assert slice[s].queue_count < QUEUE_DEPTH "record arrives at a full record queue";
      cover "record arrives at the last free queue entry" slice[s].queue_count = QUEUE_DEPTH - 1;
      next_slice[s].queue[slice[s].queue_count] := arrival.mark;
      next_slice[s].queue_count := slice[s].queue_count + 1;
    end;
  end;
  repeater := broadcast;
  clear_message(broadcast);
  if issue then
    broadcast.valid := true;
    if offer = 2 then
      marks_sent := marks_sent + 1;
      broadcast.mark := marks_sent;
    else
      broadcast.mark := 0;
    end;
  end;

  -- Walkers: a pair onto res against a lane credit, a record out of the queue
  clear_message(next_strip);
  for s : slice_t do
    next_slice[s].rec_credit := false;
    if emits[s] then
      next_strip.valid := true;
      next_strip.mark := slice[s].walker.mark;
      lane_credit := lane_credit - 1;
      if slice[s].walker.mark != 0 then
        pairs_emitted[slice[s].walker.mark] := true;
      end;
    end;
    if done[s] then
      undefine next_slice[s].walker;
      next_slice[s].walker.busy := false;
    end;
    if pop[s] then
      mark := slice[s].queue[0];
      for i : queue_index_t do
        if i + 1 < next_slice[s].queue_count then
          next_slice[s].queue[i] := next_slice[s].queue[i + 1];
        else
          undefine next_slice[s].queue[i];
        end;
      end;
      next_slice[s].queue_count := next_slice[s].queue_count - 1;
      next_slice[s].rec_credit := true;
      if mark != 0 then
        assert mark = marks_popped[s] + 1 "record popped out of order";
        marks_popped[s] := mark;
      end;
      next_slice[s].walker.busy := true;
      next_slice[s].walker.mark := mark;
      if s = 0 then
        next_slice[s].walker.tiles := action_tiles(action0);
      else
        next_slice[s].walker.tiles := 0;
      end;
    end;
  end;
  if credit_return[1] then
    assert lane_credit < LANE_FIFO_DEPTH "lane credit counter overflows";
    lane_credit := lane_credit + 1;
  end;

  -- Output register and bin link
  bin_valid := bin_lane.valid | bin_others;
  taken := bin_valid & bin_ready;
  load := !bin_valid | taken;
  if taken & bin_lane.valid & bin_lane.mark != 0 then
    mark := bin_lane.mark;
    assert pairs_emitted[mark] & !pairs_delivered[mark] "pair delivered twice or never made";
    for m : 1..MARKS do
      if m < mark then
        assert pairs_emitted[m] -> pairs_delivered[m] "pair overtaken or lost on its lane";
      end;
    end;
    pairs_delivered[mark] := true;
  end;
  cover "lane fills while bin_ready is low" bin_valid & !bin_ready & !bin_lane.valid & lane_count > 0;
  held_lane := bin_lane;
  held_others := bin_others;
  credit_return[1] := credit_return[0];
  credit_return[0] := false;
  if load then
    bin_others := others;
    if lane_count > 0 then
      bin_lane.valid := true;
      bin_lane.mark := lane_fifo[0];
      credit_return[0] := true;
    else
      clear_message(bin_lane);
    end;
  end;
  if bin_valid & !bin_ready then
    assert bin_lane.valid = held_lane.valid & bin_others = held_others
      "bin_valid lane mask changes while bin_ready is low";
    assert bin_lane.valid -> bin_lane.mark = held_lane.mark "bin_data changes while bin_ready is low";
  end;

  -- Strip registers into the lane FIFO
  if load & lane_count > 0 then
    for i : lane_index_t do
      if i + 1 < lane_count then
        lane_fifo[i] := lane_fifo[i + 1];
      else
        undefine lane_fifo[i];
      end;
    end;
    lane_count := lane_count - 1;
  end;
  if strip[1].valid then
    assert lane_count < LANE_FIFO_DEPTH "pair pushed into a full lane FIFO";
    cover "pair pushed into the last free lane entry" lane_count = LANE_FIFO_DEPTH - 1;
    lane_fifo[lane_count] := strip[1].mark;
    lane_count := lane_count + 1;
  end;
  strip[1] := strip[0];
  strip[0] := next_strip;

  slice := next_slice;
end;
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------
-- Every record queue entry is a credit at the broadcast unit, a record on
-- its way, a queued record or a credit pulse on its way back.
invariant "record queue entries conserved"
  forall s : slice_t do
    credit_count[s]
    + (broadcast.valid ? 1 : 0)
    + ((repeated(s) & repeater.valid) ? 1 : 0)
    + slice[s].queue_count
    + (slice[s].rec_credit ? 1 : 0)
    + ((repeated(s) & credit_repeat) ? 1 : 0)
    = QUEUE_DEPTH
  end;

-- Every lane FIFO entry is a credit at the slice, a pair on its way, a
-- queued pair or a credit on its way back.
invariant "lane FIFO entries conserved"
  lane_credit
  + (strip[0].valid ? 1 : 0)
  + (strip[1].valid ? 1 : 0)
  + lane_count
  + (credit_return[0] ? 1 : 0)
  + (credit_return[1] ? 1 : 0)
  = LANE_FIFO_DEPTH;

invariant "every marked record and pair arrives"
  pipeline_idle()
  -> (forall s : slice_t do marks_popped[s] = marks_sent end)
   & (forall m : 1..MARKS do pairs_delivered[m] = pairs_emitted[m] end);

liveness "pipeline drains" pipeline_idle();
