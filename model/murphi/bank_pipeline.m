-- ------------------------------------------------------------------------------
-- bank_pipeline.m        Cycle model of one histogram bank pipeline
-- ------------------------------------------------------------------------------

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

const
  WORDS      : 2;
  LANES      : 2;
  DEPTH      : 3;
  COUNT_MOD  : 8;
  FIELD_MAX  : 3;
  INCREMENTS : 7;
  FORWARDING : true;

type
  word_t   : 0..WORDS-1;
  lane_t   : 0..LANES-1;
  count_t  : 0..COUNT_MOD-1;
  field_t  : 0..FIELD_MAX;
  slot_t   : 0..DEPTH-1;
  fill_t   : 0..DEPTH;
  budget_t : 0..INCREMENTS;
  sweep_t  : 0..WORDS;
  push_t   : 0..2;
  sum_t    : 0..255;

  fields_t : array[lane_t] of field_t;
  data_t   : array[lane_t] of count_t;

  entry_t : record
    barrier : boolean;
    address : word_t;
    count   : fields_t;
  end;

  stage_t : record
    valid   : boolean;
    forward : boolean;
    address : word_t;
    count   : fields_t;
  end;

  access_t : enum { IDLE, READ_INC, READ_MNT, WRITE_INC, WRITE_ZERO };

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  queue         : array[slot_t] of entry_t;
  fill          : fill_t;
  stage1        : stage_t;
  stage2        : stage_t;
  sram_kind     : access_t;
  sram_address  : word_t;
  sram_data     : data_t;
  sram_out      : data_t;
  memory        : array[word_t] of data_t;
  mnt_rvalid    : boolean;
  mnt_raddress  : word_t;

  -- shadow state of the checks
  expected      : array[word_t] of data_t;
  before        : array[word_t] of data_t;
  pushed        : budget_t;
  barrier_sent  : boolean;
  released      : boolean;
  sweep_issued  : sweep_t;
  sweep_checked : sweep_t;

-- ------------------------------------------------------------------------------
-- Bank status
-- ------------------------------------------------------------------------------

function slot_free() : boolean;
begin
  return !stage2.valid & sram_kind != READ_MNT;
end;

function bank_idle() : boolean;
begin
  return fill = 0 & !stage1.valid & !stage2.valid;
end;

function bank_drained() : boolean;
begin
  return fill > 0 & queue[0].barrier & !stage1.valid & !stage2.valid;
end;

function mnt_ready() : boolean;
begin
  return slot_free() & (bank_idle() | bank_drained());
end;

function barrier_slot() : fill_t;
begin
  for i : slot_t do
    if i < fill & queue[i].barrier then
      return i;
    endif;
  endfor;
  return fill;
end;

-- ------------------------------------------------------------------------------
-- Count of one lane as the checks see it
-- ------------------------------------------------------------------------------

-- A word whose write sits in the SRAM input register is counted from that
-- register, because the macro takes it only at the next edge.
function stored(w : word_t; l : lane_t) : count_t;
begin
  if (sram_kind = WRITE_INC | sram_kind = WRITE_ZERO) & sram_address = w then
    return sram_data[l];
  endif;
  return memory[w][l];
end;

function swept(w : word_t; l : lane_t) : count_t;
begin
  if mnt_rvalid & mnt_raddress = w then
    return sram_out[l];
  endif;
  return 0;
end;

function in_flight(w : word_t; l : lane_t; limit : fill_t) : sum_t;
var
  total : sum_t;
begin
  total := 0;
  if stage1.valid & stage1.address = w then
    total := total + stage1.count[l];
  endif;
  if stage2.valid & stage2.address = w then
    total := total + stage2.count[l];
  endif;
  for i : slot_t do
    if i < limit & !queue[i].barrier & queue[i].address = w then
      total := total + queue[i].count[l];
    endif;
  endfor;
  return total;
end;

function all_done() : boolean;
begin
  return pushed = INCREMENTS & released & bank_idle() & sram_kind = IDLE & !mnt_rvalid;
end;

-- ------------------------------------------------------------------------------
-- Queue helpers
-- ------------------------------------------------------------------------------

procedure clear_slot(i : slot_t);
begin
  undefine queue[i];
end;

procedure append(address : word_t; count : fields_t);
begin
  queue[fill].barrier := false;
  queue[fill].address := address;
  queue[fill].count   := count;
  fill := fill + 1;
end;

procedure pop_head();
begin
  for i : slot_t do
    if i + 1 < fill then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  fill := fill - 1;
  clear_slot(fill);
end;

-- ------------------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------------------

-- All registers are computed from the state at the start of the cycle and
-- change together at the edge, as in the RTL.
procedure cycle(count : push_t; w0 : word_t; l0 : lane_t; w1 : word_t; l1 : lane_t; mark : boolean; go : boolean);
var
  next_kind    : access_t;
  next_address : word_t;
  next_data    : data_t;
  next_stage1  : stage_t;
  old          : data_t;
  issue        : boolean;
  release      : boolean;
  mnt_take     : boolean;
  youngest     : fill_t;
  popping      : 0..1;
  mergeable    : boolean;
  first        : fields_t;
  second       : fields_t;
  split        : boolean;
  w            : word_t;
begin
  -- SRAM port of the next cycle
  issue    := false;
  mnt_take := false;
  next_kind := IDLE;
  undefine next_address;
  undefine next_data;
  undefine next_stage1;
  next_stage1.valid := false;

  if stage2.valid then
    if FORWARDING & stage2.forward then
      old := sram_data;
    else
      old := sram_out;
    endif;
    for l : lane_t do
      next_data[l] := (old[l] + stage2.count[l]) % COUNT_MOD;
    endfor;
    next_kind    := WRITE_INC;
    next_address := stage2.address;
  elsif sram_kind = READ_MNT then
    next_kind    := WRITE_ZERO;
    next_address := sram_address;
    for l : lane_t do
      next_data[l] := 0;
    endfor;
  elsif go & barrier_sent & !released & sweep_issued < WORDS & mnt_ready() then
    mnt_take     := true;
    next_kind    := READ_MNT;
    next_address := sweep_issued;
  elsif fill > 0 & !queue[0].barrier then
    issue        := true;
    next_kind    := READ_INC;
    next_address := queue[0].address;
    next_stage1.valid   := true;
    next_stage1.address := queue[0].address;
    next_stage1.count   := queue[0].count;
    next_stage1.forward := stage1.valid & stage1.address = queue[0].address;
  endif;

  -- sweep checks the word read two cycles after the access was taken
  if mnt_rvalid then
    w := mnt_raddress;
    assert sram_out = before[w] "sweep read a word that differs from the counts pushed before the barrier";
    for l : lane_t do
      expected[w][l] := (expected[w][l] + COUNT_MOD - before[w][l]) % COUNT_MOD;
      before[w][l]   := 0;
    endfor;
    sweep_checked := sweep_checked + 1;
  endif;

  release := go & barrier_sent & !released & sweep_checked = WORDS & !mnt_rvalid & bank_drained();

  -- SRAM macro
  if sram_kind = READ_INC | sram_kind = READ_MNT then
    sram_out := memory[sram_address];
  else
    undefine sram_out;
  endif;
  if sram_kind = WRITE_INC | sram_kind = WRITE_ZERO then
    memory[sram_address] := sram_data;
  endif;
  mnt_rvalid := sram_kind = READ_MNT;
  if mnt_rvalid then
    mnt_raddress := sram_address;
  else
    undefine mnt_raddress;
  endif;

  sram_kind := next_kind;
  if next_kind = IDLE then
    undefine sram_address;
  else
    sram_address := next_address;
  endif;
  if next_kind = WRITE_INC | next_kind = WRITE_ZERO then
    sram_data := next_data;
  else
    undefine sram_data;
  endif;

  stage2 := stage1;
  stage1 := next_stage1;
  if !stage2.valid then
    undefine stage2;
    stage2.valid := false;
  endif;
  if !stage1.valid then
    undefine stage1;
    stage1.valid := false;
  endif;

  if mnt_take then
    sweep_issued := sweep_issued + 1;
  endif;
  if release then
    released := true;
  endif;

  -- queue: merge into the youngest entry that stays, append, then pop
  popping := (issue | release) ? 1 : 0;
  youngest := fill;
  mergeable := false;
  if fill > popping then
    youngest := fill - 1;
    mergeable := !queue[youngest].barrier;
    if mergeable then
      for l : lane_t do
        if queue[youngest].count[l] > FIELD_MAX - 2 then
          mergeable := false;
        endif;
      endfor;
    endif;
  endif;

  if mark then
    queue[fill].barrier := true;
    undefine queue[fill].address;
    undefine queue[fill].count;
    fill := fill + 1;
    barrier_sent := true;
    before := expected;
  endif;

  if count > 0 then
    for l : lane_t do
      first[l]  := 0;
      second[l] := 0;
    endfor;
    split := count = 2 & w0 != w1;
    first[l0] := first[l0] + 1;
    if count = 2 then
      if split then
        second[l1] := 1;
      else
        first[l1] := first[l1] + 1;
      endif;
    endif;

    if mergeable & queue[youngest].address = w0 then
      for l : lane_t do
        queue[youngest].count[l] := queue[youngest].count[l] + first[l];
      endfor;
    else
      append(w0, first);
    endif;
    if split then
      if mergeable & queue[youngest].address = w1 then
        for l : lane_t do
          queue[youngest].count[l] := queue[youngest].count[l] + second[l];
        endfor;
      else
        append(w1, second);
      endif;
    endif;

    expected[w0][l0] := (expected[w0][l0] + 1) % COUNT_MOD;
    if count = 2 then
      expected[w1][l1] := (expected[w1][l1] + 1) % COUNT_MOD;
    endif;
    pushed := pushed + count;
  endif;

  if popping = 1 then
    pop_head();
  endif;
end;

-- ------------------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------------------

procedure reset_all();
begin
  for i : slot_t do
    clear_slot(i);
  endfor;
  fill := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  sram_kind := IDLE;
  undefine sram_address;
  undefine sram_data;
  undefine sram_out;
  for w : word_t do
    for l : lane_t do
      memory[w][l]   := 0;
      expected[w][l] := 0;
    endfor;
  endfor;
  undefine before;
  mnt_rvalid := false;
  undefine mnt_raddress;
  pushed        := 0;
  barrier_sent  := false;
  released      := false;
  sweep_issued  := 0;
  sweep_checked := 0;
end;

startstate "reset"
begin
  reset_all();
end;

-- ------------------------------------------------------------------------------
-- Steer and sweep choices of one cycle
-- ------------------------------------------------------------------------------

-- The steer pushes only when the registered fill leaves room for every entry
-- before merging, as the RTL steer does.
ruleset go : boolean do

  rule "no push"
    !all_done()
  ==>
  begin
    cycle(0, 0, 0, 0, 0, false, go);
  end;

  rule "barrier"
    !barrier_sent & fill < DEPTH
  ==>
  begin
    cycle(0, 0, 0, 0, 0, true, go);
  end;

  ruleset w0 : word_t; l0 : lane_t do
    rule "one increment"
      pushed + 1 <= INCREMENTS & fill < DEPTH
    ==>
    begin
      cycle(1, w0, l0, w0, l0, false, go);
    end;
  end;

  ruleset w0 : word_t; l0 : lane_t; w1 : word_t; l1 : lane_t do
    rule "two increments"
      pushed + 2 <= INCREMENTS
      & (w0 = w1 ? fill < DEPTH : fill + 2 <= DEPTH)
    ==>
    begin
      cycle(2, w0, l0, w1, l1, false, go);
    end;
  end;

end;

rule "next flash"
  all_done()
==>
begin
  for w : word_t do
    assert memory[w] = expected[w] "memory differs from the increments pushed after the sweep";
  endfor;
  reset_all();
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "no increment lost or counted twice"
  forall w : word_t do
    forall l : lane_t do
      (stored(w, l) + swept(w, l) + in_flight(w, l, fill)) % COUNT_MOD = expected[w][l]
    end
  end;

invariant "nothing behind the barrier is counted before the release"
  (barrier_sent & !released) ->
  forall w : word_t do
    forall l : lane_t do
      (stored(w, l) + swept(w, l) + in_flight(w, l, barrier_slot())) % COUNT_MOD = before[w][l]
    end
  end;

liveness "every flash can finish"
  all_done();
