-- ============================================================================
-- track.m  rcw_track scoreboard pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- FAULT plants a known bug so that run.sh can see the model fail:
-- 1 the start of a picture does not clear the completion registers,
-- 2 pic_done may fire in the cycle after the previous pulse.
const
  FAULT   : 0;
  ROWS    : 2;
  COLS    : 2;
  LATENCY : 5;

type
  parity_t : 0..1;
  row_t    : 0..ROWS-1;
  copy_t   : 0..1;
  count_t  : 0..COLS;
  rows_t   : 0..ROWS;

  -- ROWS means no done event with ctu_last in this cycle
  event_t  : 0..ROWS;

  -- 0 no commit, else the size of the committed picture
  commit_t : 0..COLS*ROWS;

  set_state_t : enum { FREE, LOADED, RUNNING };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- rcw_track registers, as in the RTL
  event_valid     : array [copy_t] of boolean;
  event_parity    : array [copy_t] of parity_t;
  event_row       : array [copy_t] of row_t;
  count           : array [parity_t] of array [row_t] of array [copy_t] of count_t;
  ctu_cols        : array [parity_t] of count_t;
  ctu_rows        : array [parity_t] of rows_t;
  row_complete    : array [parity_t] of array [row_t] of boolean;
  all_complete    : array [parity_t] of boolean;
  in_flight       : array [parity_t] of boolean;
  head            : parity_t;
  pic_done        : boolean;
  pic_done_parity : parity_t;

  -- rcw_config, rcw_input and the two masters
  set_state     : array [parity_t] of set_state_t;
  set_cols      : array [parity_t] of count_t;
  set_rows      : array [parity_t] of rows_t;
  commit_parity : parity_t;
  start_parity  : parity_t;
  master        : array [copy_t] of parity_t;
  left          : array [parity_t] of array [copy_t] of array [row_t] of count_t;

  -- parity of the oldest picture not yet pulsed, and the cycles that each
  -- picture has waited for pic_done since its last done event
  oldest : parity_t;
  waited : array [parity_t] of 0..LATENCY;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------


function copy_answered(p : parity_t; c : copy_t) : boolean;
begin
  for r : row_t do
    if left[p][c][r] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function answered(p : parity_t) : boolean;
begin
  return copy_answered(p, 0) & copy_answered(p, 1);
end;

-- done events of this picture that have passed the event registers
function delivered(p : parity_t; r : row_t; c : copy_t) : count_t;
var pending : 0..1;
begin
  pending := 0;
  if event_valid[c] then
    if event_parity[c] = p & event_row[c] = r then
      pending := 1;
    endif;
  endif;
  if r < set_rows[p] then
    return set_cols[p] - left[p][c][r] - pending;
  endif;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for c : copy_t do
    event_valid[c] := false;
    event_parity[c] := 0;
    event_row[c] := 0;
    master[c] := 0;
  endfor;
  for p : parity_t do
    for r : row_t do
      for c : copy_t do
        count[p][r][c] := 0;
        left[p][c][r] := 0;
      endfor;
      row_complete[p][r] := false;
    endfor;
    ctu_cols[p] := 0;
    ctu_rows[p] := 0;
    all_complete[p] := false;
    in_flight[p] := false;
    set_state[p] := FREE;
    set_cols[p] := 0;
    set_rows[p] := 0;
  endfor;
  head := 0;
  pic_done := false;
  pic_done_parity := 0;
  commit_parity := 0;
  start_parity := 0;
  oldest := 0;
  for p : parity_t do
    waited[p] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- The inputs of the cycle are the ruleset parameters. A master gives at
-- most one done event a cycle, in picture order, and a picture starts at
-- the earliest in the cycle after its commit, as rcw_config allows.
ruleset ref_event : event_t; dsp_event : event_t; start : boolean; commit : commit_t do
  rule "cycle"
    (ref_event = ROWS
     | (set_state[master[0]] = RUNNING & left[master[0]][0][ref_event] > 0))
    & (dsp_event = ROWS
       | (set_state[master[1]] = RUNNING & left[master[1]][1][dsp_event] > 0))
    & (!start | set_state[start_parity] = LOADED)
    & (commit = 0 | set_state[commit_parity] = FREE)
  ==>
  var fire : boolean;
  var wipe : array [parity_t] of boolean;
  var begin_pic : array [parity_t] of boolean;
  var every_row : boolean;
  var hit : boolean;
  var event_in : array [copy_t] of event_t;
  var p : parity_t;
  var was_done : boolean;
  var was_parity : parity_t;
  begin
    event_in[0] := ref_event;
    event_in[1] := dsp_event;

    -- Outputs of this cycle
    was_done := pic_done;
    was_parity := pic_done_parity;
    for q : parity_t do
      for r : row_t do
        for c : copy_t do
          if set_state[q] = RUNNING & !(was_done & q = oldest) then
            assert count[q][r][c] = delivered(q, r, c) "row counter differs from the done events";
          else
            assert count[q][r][c] = 0 "row counter of an idle set is not 0";
          endif;
        endfor;
      endfor;
      if set_state[q] = RUNNING & !(was_done & q = oldest) then
        assert in_flight[0] | in_flight[1] "busy low with a picture in flight";
      endif;
    endfor;
    for q : parity_t do
      if was_done & q = oldest then
        waited[q] := 0;
      elsif set_state[q] = RUNNING & answered(q) then
        assert waited[q] < LATENCY "pic_done late";
        waited[q] := waited[q] + 1;
      endif;
    endfor;
    if was_done then
      assert was_parity = oldest "pic_done for a picture out of order";
      assert set_state[oldest] = RUNNING "pic_done with no picture in flight";
      assert answered(oldest) "pic_done before the last done event";
      oldest := 1 - oldest;
    endif;

    -- Control terms of the cycle
    fire := in_flight[head] & all_complete[head];
    if FAULT != 2 then
      fire := fire & !pic_done;
    endif;
    for q : parity_t do
      wipe[q] := fire & head = q;
      begin_pic[q] := start & start_parity = q;
    endfor;

    -- pic_done register
    assert !(pic_done & fire) "pic_done high for two cycles";
    if fire then
      pic_done_parity := head;
    endif;
    pic_done := fire;

    -- Picture complete, from the registered row flags
    for q : parity_t do
      every_row := true;
      for r : row_t do
        if r < ctu_rows[q] & !row_complete[q][r] then
          every_row := false;
        endif;
      endfor;
      if wipe[q] | (FAULT != 1 & begin_pic[q]) then
        all_complete[q] := false;
      else
        all_complete[q] := every_row;
      endif;
    endfor;

    -- Row complete, from the registered counters
    for q : parity_t do
      for r : row_t do
        if wipe[q] | (FAULT != 1 & begin_pic[q]) then
          row_complete[q][r] := false;
        else
          row_complete[q][r] := r < ctu_rows[q]
                                & count[q][r][0] = ctu_cols[q]
                                & count[q][r][1] = ctu_cols[q];
        endif;
      endfor;
    endfor;

    -- Counters, from the event registers
    for q : parity_t do
      for r : row_t do
        for c : copy_t do
          hit := false;
          if event_valid[c] then
            hit := event_parity[c] = q & event_row[c] = r;
          endif;
          if wipe[q] then
            count[q][r][c] := 0;
          elsif hit then
            assert count[q][r][c] < COLS "row counter overflow";
            count[q][r][c] := count[q][r][c] + 1;
          endif;
        endfor;
      endfor;
    endfor;

    -- Event registers; the tag of a cycle without an event is left undefined
    for c : copy_t do
      if event_in[c] = ROWS then
        event_valid[c] := false;
        undefine event_parity[c];
        undefine event_row[c];
      else
        event_valid[c] := true;
        event_parity[c] := master[c];
        event_row[c] := event_in[c];
      endif;
    endfor;

    -- Picture size, taken from the set when the picture starts
    for q : parity_t do
      if begin_pic[q] then
        ctu_cols[q] := set_cols[q];
        ctu_rows[q] := set_rows[q];
      endif;
    endfor;

    -- Pictures in flight
    for q : parity_t do
      if begin_pic[q] then
        in_flight[q] := true;
      elsif wipe[q] then
        in_flight[q] := false;
      endif;
    endfor;
    if fire then
      head := 1 - head;
    endif;

    -- Masters retire their done events
    for c : copy_t do
      if event_in[c] != ROWS then
        p := master[c];
        left[p][c][event_in[c]] := left[p][c][event_in[c]] - 1;
        if copy_answered(p, c) then
          master[c] := 1 - p;
        endif;
      endif;
    endfor;

    -- rcw_input starts the next picture on its loaded set
    if start then
      set_state[start_parity] := RUNNING;
      for c : copy_t do
        for r : row_t do
          if r < set_rows[start_parity] then
            left[start_parity][c][r] := set_cols[start_parity];
          else
            left[start_parity][c][r] := 0;
          endif;
        endfor;
      endfor;
      start_parity := 1 - start_parity;
    endif;

    -- rcw_config frees a set on pic_done_valid and loads it on a commit
    if was_done then
      set_state[was_parity] := FREE;
    endif;
    if commit != 0 then
      set_state[commit_parity] := LOADED;
      set_cols[commit_parity] := (commit - 1) % COLS + 1;
      set_rows[commit_parity] := (commit - 1) / COLS + 1;
      commit_parity := 1 - commit_parity;
    endif;
  end;
endruleset;
