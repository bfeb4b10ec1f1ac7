-- ============================================================================
-- completion.m  Completion messages of both write masters
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- FAULT plants a known bug so that run.sh can see the model fail:
-- 1 pic_done waits for the display copy alone, 2 a display marker retires
-- when it enters the queue instead of at its head.
const
  FAULT : 0;
  PICS  : 4;
  ROWS  : 2;
  COLS  : 2;
  DEPTH : 2;

type
  pic_t    : 0..PICS-1;
  parity_t : 0..1;
  row_t    : 0..ROWS-1;
  tile_t   : 0..COLS-1;
  copy_t   : 0..1;
  count_t  : 0..COLS;
  slot_t   : 0..DEPTH-1;
  fill_t   : 0..DEPTH;

  set_state_t : enum { FREE, LOADED, RUNNING };

  set_t : record
    state : set_state_t;
    pic   : pic_t;
  end;

  -- one CTU between the input and a master
  job_t : record
    valid  : boolean;
    pic    : pic_t;
    row    : row_t;
    bursts : 0..1;
  end;

  phase_t : enum { QUEUED, AW_SENT, AW_TAKEN, W_SENT, RESPONDED };

  entry_t : record
    pic      : pic_t;
    row      : row_t;
    ctu_last : boolean;
    no_burst : boolean;
    phase    : phase_t;
  end;

  master_t : record
    fill  : fill_t;
    queue : array [slot_t] of entry_t;
  end;

  -- pic and row stand for the address of a burst
  message_t : record
    valid : boolean;
    pic   : pic_t;
    row   : row_t;
  end;

  burst_t : record
    pic : pic_t;
    row : row_t;
  end;

  slave_t : record
    aw_fill : fill_t;
    aw      : array [slot_t] of burst_t;
    b_fill  : fill_t;
    b       : array [slot_t] of burst_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- rcw_config
  sets       : array [parity_t] of set_t;
  commit_pic : pic_t;

  -- rcw_input
  input_pic     : pic_t;
  input_started : boolean;
  tile_row      : array [tile_t] of 0..ROWS;

  -- datapaths and masters, copy 0 reference and 1 display
  job    : array [copy_t] of job_t;
  master : array [copy_t] of master_t;
  aw     : array [copy_t] of message_t;
  w      : array [copy_t] of message_t;
  b      : array [copy_t] of message_t;
  slave  : array [copy_t] of slave_t;

  -- rcw_track
  count      : array [parity_t] of array [row_t] of array [copy_t] of count_t;
  in_flight  : array [parity_t] of boolean;
  flight_pic : array [parity_t] of pic_t;
  head       : parity_t;

  -- next picture expected on pic_done
  done_pic : pic_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function parity(pic : pic_t) : parity_t;
begin
  return pic % 2;
end;

function next_pic(pic : pic_t) : pic_t;
begin
  return (pic + 1) % PICS;
end;

-- any trace of a picture left in a datapath, queue, channel or slave
function outstanding(pic : pic_t) : boolean;
begin
  for c : copy_t do
    if job[c].valid & job[c].pic = pic then
      return true;
    endif;
    for i : slot_t do
      if i < master[c].fill & master[c].queue[i].pic = pic then
        return true;
      endif;
      if i < slave[c].aw_fill & slave[c].aw[i].pic = pic then
        return true;
      endif;
      if i < slave[c].b_fill & slave[c].b[i].pic = pic then
        return true;
      endif;
    endfor;
    if aw[c].valid & aw[c].pic = pic then
      return true;
    endif;
    if w[c].valid & w[c].pic = pic then
      return true;
    endif;
    if b[c].valid & b[c].pic = pic then
      return true;
    endif;
  endfor;
  return false;
end;

-- done_valid with its tag, as rcw_track takes it
procedure track_done(c : copy_t; pic : pic_t; row : row_t; ctu_last : boolean);
var p : parity_t;
begin
  if ctu_last then
    p := parity(pic);
    if !in_flight[p] then
      error "done event for a parity with no picture in flight";
    endif;
    assert flight_pic[p] = pic "done event counted for the wrong picture";
    assert count[p][row][c] < COLS "row counter overflow";
    count[p][row][c] := count[p][row][c] + 1;
  endif;
end;

procedure push(c : copy_t; pic : pic_t; row : row_t; ctu_last : boolean; no_burst : boolean);
begin
  alias e : master[c].queue[master[c].fill] do
    e.pic := pic;
    e.row := row;
    e.ctu_last := ctu_last;
    e.no_burst := no_burst;
    if no_burst then
      undefine e.phase;
    else
      e.phase := QUEUED;
    endif;
  endalias;
  master[c].fill := master[c].fill + 1;
end;

procedure pop(c : copy_t);
begin
  for i : slot_t do
    if i + 1 < master[c].fill then
      master[c].queue[i] := master[c].queue[i + 1];
    endif;
  endfor;
  master[c].fill := master[c].fill - 1;
  undefine master[c].queue[master[c].fill];
end;

-- first burst entry still in a given phase, DEPTH if none
function first_phase(c : copy_t; ph : phase_t) : fill_t;
begin
  for i : slot_t do
    if i < master[c].fill & !master[c].queue[i].no_burst then
      if master[c].queue[i].phase = ph then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- first burst entry that has not yet sent its W beat, DEPTH if none
function first_without_w(c : copy_t) : fill_t;
begin
  for i : slot_t do
    if i < master[c].fill & !master[c].queue[i].no_burst then
      if master[c].queue[i].phase = QUEUED | master[c].queue[i].phase = AW_SENT
         | master[c].queue[i].phase = AW_TAKEN then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- first burst entry without a response, DEPTH if none
function first_unanswered(c : copy_t) : fill_t;
begin
  for i : slot_t do
    if i < master[c].fill & !master[c].queue[i].no_burst then
      if master[c].queue[i].phase != RESPONDED then
        return i;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p : parity_t do
    sets[p].state := FREE;
    undefine sets[p].pic;
    in_flight[p] := false;
    undefine flight_pic[p];
    for r : row_t do
      for c : copy_t do
        count[p][r][c] := 0;
      endfor;
    endfor;
  endfor;
  commit_pic := 0;
  input_pic := 0;
  input_started := false;
  for t : tile_t do
    tile_row[t] := 0;
  endfor;
  for c : copy_t do
    job[c].valid := false;
    undefine job[c].pic;
    undefine job[c].row;
    undefine job[c].bursts;
    master[c].fill := 0;
    undefine master[c].queue;
    aw[c].valid := false;
    undefine aw[c].pic;
    undefine aw[c].row;
    w[c].valid := false;
    undefine w[c].pic;
    undefine w[c].row;
    b[c].valid := false;
    undefine b[c].pic;
    undefine b[c].row;
    slave[c].aw_fill := 0;
    undefine slave[c].aw;
    slave[c].b_fill := 0;
    undefine slave[c].b;
  endfor;
  head := 0;
  done_pic := 0;
end;

-- ----------------------------------------------------------------------------
-- Commit
-- ----------------------------------------------------------------------------

rule "commit taken into a free set"
  sets[parity(commit_pic)].state = FREE
==>
begin
  assert !outstanding((commit_pic + 2) % PICS) "set reused under a picture in flight";
  sets[parity(commit_pic)].state := LOADED;
  sets[parity(commit_pic)].pic := commit_pic;
  commit_pic := next_pic(commit_pic);
end;

-- ----------------------------------------------------------------------------
-- CTU arrival
-- ----------------------------------------------------------------------------

-- A CTU enters both copies at once. The first CTU of a picture waits for
-- its commit and starts the picture in rcw_track in the same step, because
-- pic_start_valid is 1,535 cycles ahead of any done event of the picture.
ruleset t : tile_t; segments : 0..1 do
  rule "CTU arrives"
    tile_row[t] < ROWS
    & !job[0].valid
    & !job[1].valid
    & (input_started
       | (sets[parity(input_pic)].state = LOADED & sets[parity(input_pic)].pic = input_pic))
  ==>
  var p : parity_t;
  var finished : boolean;
  begin
    p := parity(input_pic);
    if !input_started then
      if in_flight[p] then
        error "picture started on a set still in flight";
      endif;
      sets[p].state := RUNNING;
      in_flight[p] := true;
      flight_pic[p] := input_pic;
      input_started := true;
    endif;

    job[0].valid := true;
    job[0].pic := input_pic;
    job[0].row := tile_row[t];
    job[0].bursts := 1;
    job[1].valid := true;
    job[1].pic := input_pic;
    job[1].row := tile_row[t];
    job[1].bursts := segments;
    tile_row[t] := tile_row[t] + 1;

    finished := true;
    for i : tile_t do
      if tile_row[i] < ROWS then
        finished := false;
      endif;
    endfor;
    if finished then
      input_pic := next_pic(input_pic);
      input_started := false;
      for i : tile_t do
        tile_row[i] := 0;
      endfor;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Datapath to master
-- ----------------------------------------------------------------------------

-- The reference copy ends a CTU with its header burst, the display copy
-- with a marker that issues no burst.
ruleset c : copy_t do
  rule "command enters the master"
    job[c].valid & master[c].fill < DEPTH
  ==>
  begin
    if job[c].bursts > 0 then
      push(c, job[c].pic, job[c].row, false, false);
      job[c].bursts := job[c].bursts - 1;
    elsif c = 0 then
      push(c, job[c].pic, job[c].row, true, false);
      job[c].valid := false;
      undefine job[c].pic;
      undefine job[c].row;
      undefine job[c].bursts;
    else
      if FAULT = 2 then
        track_done(c, job[c].pic, job[c].row, true);
      else
        push(c, job[c].pic, job[c].row, true, true);
      endif;
      job[c].valid := false;
      undefine job[c].pic;
      undefine job[c].row;
      undefine job[c].bursts;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- AXI4 write channels
-- ----------------------------------------------------------------------------

ruleset c : copy_t do
  rule "AW issued"
    !aw[c].valid & first_phase(c, QUEUED) < DEPTH
  ==>
  var i : slot_t;
  begin
    i := first_phase(c, QUEUED);
    aw[c].valid := true;
    aw[c].pic := master[c].queue[i].pic;
    aw[c].row := master[c].queue[i].row;
    master[c].queue[i].phase := AW_SENT;
  end;

  rule "slave takes AW"
    aw[c].valid & slave[c].aw_fill < DEPTH
  ==>
  var i : fill_t;
  begin
    i := first_phase(c, AW_SENT);
    assert i < DEPTH "AW accepted with no burst behind it";
    master[c].queue[i].phase := AW_TAKEN;
    slave[c].aw[slave[c].aw_fill].pic := aw[c].pic;
    slave[c].aw[slave[c].aw_fill].row := aw[c].row;
    slave[c].aw_fill := slave[c].aw_fill + 1;
    aw[c].valid := false;
    undefine aw[c].pic;
    undefine aw[c].row;
  end;

  rule "W issued"
    !w[c].valid
    & first_without_w(c) < DEPTH
    & master[c].queue[first_without_w(c)].phase = AW_TAKEN
  ==>
  var i : slot_t;
  begin
    i := first_without_w(c);
    w[c].valid := true;
    w[c].pic := master[c].queue[i].pic;
    w[c].row := master[c].queue[i].row;
    master[c].queue[i].phase := W_SENT;
  end;

  rule "slave takes W"
    w[c].valid & slave[c].b_fill < DEPTH
  ==>
  begin
    if slave[c].aw_fill = 0 then
      error "W beat with no AW accepted";
    endif;
    assert slave[c].aw[0].pic = w[c].pic & slave[c].aw[0].row = w[c].row
      "W beat for another burst than the oldest AW";
    slave[c].b[slave[c].b_fill] := slave[c].aw[0];
    slave[c].b_fill := slave[c].b_fill + 1;
    for i : slot_t do
      if i + 1 < slave[c].aw_fill then
        slave[c].aw[i] := slave[c].aw[i + 1];
      endif;
    endfor;
    slave[c].aw_fill := slave[c].aw_fill - 1;
    undefine slave[c].aw[slave[c].aw_fill];
    w[c].valid := false;
    undefine w[c].pic;
    undefine w[c].row;
  end;

  rule "slave sends B"
    slave[c].b_fill > 0 & !b[c].valid
  ==>
  begin
    b[c].valid := true;
    b[c].pic := slave[c].b[0].pic;
    b[c].row := slave[c].b[0].row;
    for i : slot_t do
      if i + 1 < slave[c].b_fill then
        slave[c].b[i] := slave[c].b[i + 1];
      endif;
    endfor;
    slave[c].b_fill := slave[c].b_fill - 1;
    undefine slave[c].b[slave[c].b_fill];
  end;

  rule "master takes B"
    b[c].valid
  ==>
  var i : fill_t;
  begin
    i := first_unanswered(c);
    if i = DEPTH then
      error "write response with nothing outstanding";
    endif;
    assert master[c].queue[i].phase = W_SENT "write response before the W beat";
    assert master[c].queue[i].pic = b[c].pic & master[c].queue[i].row = b[c].row
      "write response matched to the wrong burst";
    master[c].queue[i].phase := RESPONDED;
    b[c].valid := false;
    undefine b[c].pic;
    undefine b[c].row;
  end;

  rule "queue head retires"
    master[c].fill > 0
    & (master[c].queue[0].no_burst | master[c].queue[0].phase = RESPONDED)
  ==>
  begin
    track_done(c, master[c].queue[0].pic, master[c].queue[0].row,
               master[c].queue[0].ctu_last);
    pop(c);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Picture done
-- ----------------------------------------------------------------------------

function rows_complete(p : parity_t) : boolean;
begin
  for r : row_t do
    if count[p][r][1] != COLS then
      return false;
    endif;
    if FAULT != 1 & count[p][r][0] != COLS then
      return false;
    endif;
  endfor;
  return true;
end;

rule "pic_done"
  in_flight[head] & rows_complete(head)
==>
begin
  assert flight_pic[head] = done_pic "pictures completed out of order";
  assert !outstanding(flight_pic[head]) "pic_done before the last write response";
  if sets[head].state != RUNNING then
    error "pic_done for a set with no picture";
  endif;
  sets[head].state := FREE;
  undefine sets[head].pic;
  for r : row_t do
    for c : copy_t do
      count[head][r][c] := 0;
    endfor;
  endfor;
  in_flight[head] := false;
  undefine flight_pic[head];
  head := 1 - head;
  done_pic := next_pic(done_pic);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "pictures in flight are consecutive"
  !(in_flight[0] & in_flight[1]) | flight_pic[1 - head] = next_pic(flight_pic[head]);

invariant "oldest picture is the head"
  !in_flight[1 - head] | in_flight[head];

liveness "every picture in flight can complete"
  !in_flight[0] & !in_flight[1];
