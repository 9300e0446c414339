-- ------------------------------------------------------------------------------
-- protocol.m             Calibration message protocol, two slices
-- ------------------------------------------------------------------------------

-- ------------------------------------------------------------------------------
-- Sizes and variants
-- ------------------------------------------------------------------------------

const
  SLICES     : 2;
  ITER_LIMIT : 3;
  MAX_HITS   : 2;
  MAX_STRAY  : 1;
  MAX_RESETS : 2;
  WIRE_DEPTH : 3;
  HIT_ROOM   : 2;
  MOM_DEPTH  : 2;
  RES_DEPTH  : 2;
  DROP_MAX   : 3;

  -- 0: as specified, with the decisions of the model's datasheet
  -- 1: the top forwards hit beats that arrive in PROCESS
  -- 2: the top takes packets during SETUP
  -- 3: a slice returns to IDLE one step after its last word
  -- 4: loads reach a frozen group
  -- 5: the controller is not told of a reset and keeps waiting
  VARIANT    : 0;

type
  SliceId    : 0..SLICES - 1;
  Flash      : 0..ITER_LIMIT;
  HitCount   : 0..MAX_HITS;
  DropCount  : 0..DROP_MAX;
  Flight     : 0..WIRE_DEPTH + HIT_ROOM;

  TopState   : enum { T_IDLE, T_SETUP, T_LOAD, T_COUNT, T_PROCESS, T_WRITEBACK };
  SliceState : enum { S_IDLE, S_CLEAR, S_INIT, S_COUNT, S_DRAIN, S_SWEEP, S_READBACK, S_LEAVING };
  CtrlState  : enum { C_START, C_LOAD, C_HITS, C_WAIT, C_DONE };

  BeatKind   : enum { B_HIT, B_REG_WRITE, B_PASS_START, B_OFFSET_LOAD, B_WIDTH_LOAD,
                      B_FLASH_START, B_END_OF_FLASH };
  WireKind   : enum { W_HIT, W_MARK, W_CLEAR, W_INIT, W_ARM, W_READBACK, W_FROZEN,
                      W_OFFSET, W_WIDTH };
  MomKind    : enum { M_ACK_CLEAR, M_ACK_INIT, M_RECORDS };
  ResKind    : enum { R_PIXEL, R_READY, R_GROUP, R_PASS_DONE };

  -- flash is the ghost tag of the flash that a hit belongs to
  Beat : record
    kind   : BeatKind;
    target : SliceId;
    flash  : Flash;
  end;

  Wire : record
    kind   : WireKind;
    flash  : Flash;
    value  : boolean;
  end;

  Res : record
    kind   : ResKind;
    target : SliceId;
  end;

  WireQueue : record
    item  : array [0..WIRE_DEPTH - 1] of Wire;
    count : 0..WIRE_DEPTH;
  end;

  FifoQueue : record
    item  : array [0..HIT_ROOM - 1] of Wire;
    count : 0..HIT_ROOM;
  end;

  MomQueue : record
    item  : array [0..MOM_DEPTH - 1] of MomKind;
    count : 0..MOM_DEPTH;
  end;

  ResQueue : record
    item  : array [0..RES_DEPTH - 1] of Res;
    count : 0..RES_DEPTH;
  end;

  Slice : record
    state   : SliceState;
    frozen  : boolean;
    flash   : Flash;
    counted : HitCount;
    next    : SliceState;
  end;

  Top : record
    state     : TopState;
    iteration : Flash;
    frozen    : array [SliceId] of boolean;
    active    : array [SliceId] of boolean;
    acks      : array [SliceId] of 0..2;
    taken     : array [SliceId] of boolean;
    done      : array [SliceId] of boolean;
    grouped   : 0..SLICES;
    dropped   : DropCount;
    errors    : DropCount;
  end;

  Ctrl : record
    state    : CtrlState;
    hits     : HitCount;
    stray    : 0..MAX_STRAY;
    register : 0..1;
    load     : 0..1;
    seen     : array [SliceId] of boolean;
    groups   : boolean;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  ctrl       : Ctrl;
  ev         : Beat;
  ev_full    : boolean;
  top        : Top;
  wire       : array [SliceId] of WireQueue;
  fifo       : array [SliceId] of FifoQueue;
  slice      : array [SliceId] of Slice;
  mom        : array [SliceId] of MomQueue;
  tbl        : array [SliceId] of boolean;
  res        : ResQueue;
  flash_hits : HitCount;
  resets     : 0..MAX_RESETS;

-- ------------------------------------------------------------------------------
-- Queues
-- ------------------------------------------------------------------------------

procedure WirePush(s: SliceId; kind: WireKind; flash: Flash; value: boolean);
begin
  assert wire[s].count < WIRE_DEPTH "wire overflow";
  wire[s].item[wire[s].count].kind := kind;
  wire[s].item[wire[s].count].value := value;
  if kind = W_HIT | kind = W_ARM then
    wire[s].item[wire[s].count].flash := flash;
  end;
  wire[s].count := wire[s].count + 1;
end;

procedure WirePop(s: SliceId);
begin
  for i: 0..WIRE_DEPTH - 1 do
    if i + 1 < wire[s].count then
      wire[s].item[i] := wire[s].item[i + 1];
    end;
  end;
  wire[s].count := wire[s].count - 1;
  undefine wire[s].item[wire[s].count];
end;

procedure FifoPush(s: SliceId; item: Wire);
begin
  assert fifo[s].count < HIT_ROOM "hit FIFO overflow";
  fifo[s].item[fifo[s].count] := item;
  fifo[s].count := fifo[s].count + 1;
end;

procedure FifoPop(s: SliceId);
begin
  for i: 0..HIT_ROOM - 1 do
    if i + 1 < fifo[s].count then
      fifo[s].item[i] := fifo[s].item[i + 1];
    end;
  end;
  fifo[s].count := fifo[s].count - 1;
  undefine fifo[s].item[fifo[s].count];
end;

procedure MomPush(s: SliceId; kind: MomKind);
begin
  mom[s].item[mom[s].count] := kind;
  mom[s].count := mom[s].count + 1;
end;

procedure MomPop(s: SliceId);
begin
  for i: 0..MOM_DEPTH - 1 do
    if i + 1 < mom[s].count then
      mom[s].item[i] := mom[s].item[i + 1];
    end;
  end;
  mom[s].count := mom[s].count - 1;
  undefine mom[s].item[mom[s].count];
end;

procedure ResPush(kind: ResKind; target: SliceId);
begin
  res.item[res.count].kind := kind;
  if kind = R_PIXEL | kind = R_GROUP then
    res.item[res.count].target := target;
  end;
  res.count := res.count + 1;
end;

procedure ResPop();
begin
  for i: 0..RES_DEPTH - 1 do
    if i + 1 < res.count then
      res.item[i] := res.item[i + 1];
    end;
  end;
  res.count := res.count - 1;
  undefine res.item[res.count];
end;

function WireRoom(): boolean;
begin
  return forall s: SliceId do wire[s].count < WIRE_DEPTH end;
end;

-- Hits and marks at the pins or in the FIFO, the slice's hit_ready credit
function HitsInFlight(s: SliceId): Flight;
var
  total : Flight;
begin
  total := fifo[s].count;
  for i: 0..WIRE_DEPTH - 1 do
    if i < wire[s].count then
      if wire[s].item[i].kind = W_HIT | wire[s].item[i].kind = W_MARK then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function HitRoom(): boolean;
begin
  return forall s: SliceId do HitsInFlight(s) < HIT_ROOM end & WireRoom();
end;

function Bump(count: DropCount): DropCount;
begin
  if count < DROP_MAX then
    return count + 1;
  end;
  return count;
end;

-- ------------------------------------------------------------------------------
-- Reset of the clk_cal domain
-- ------------------------------------------------------------------------------

procedure ResetController();
begin
  ctrl.state := C_START;
  undefine ctrl.hits;
  ctrl.stray := 0;
  ctrl.register := 1;
  ctrl.load := 1;
  for s: SliceId do
    ctrl.seen[s] := false;
  end;
  ctrl.groups := false;
  ev_full := false;
  undefine ev;
end;

-- Words in flight are dropped
procedure ResetCal();
begin

  top.state := T_IDLE;
  top.iteration := 0;
  top.dropped := 0;
  top.errors := 0;
  undefine top.grouped;
  for s: SliceId do
    top.frozen[s] := false;
    top.active[s] := false;
    undefine top.acks[s];
    undefine top.taken[s];
    undefine top.done[s];
  end;

  for s: SliceId do
    wire[s].count := 0;
    undefine wire[s].item;
    fifo[s].count := 0;
    undefine fifo[s].item;
    mom[s].count := 0;
    undefine mom[s].item;
    tbl[s] := false;
    slice[s].state := S_IDLE;
    slice[s].frozen := false;
    undefine slice[s].flash;
    undefine slice[s].counted;
    undefine slice[s].next;
  end;

  res.count := 0;
  undefine res.item;
  flash_hits := 0;
end;

startstate "reset"
begin
  ResetController();
  ResetCal();
  resets := MAX_RESETS;
end;

-- The controller that drives rst_cal_n starts its pass again
rule "reset of clk_cal at any point"
  resets > 0
==>
begin
  if VARIANT != 5 then
    ResetController();
  end;
  ResetCal();
  resets := resets - 1;
end;

-- ------------------------------------------------------------------------------
-- Controller
-- ------------------------------------------------------------------------------

procedure Offer(kind: BeatKind);
begin
  ev_full := true;
  ev.kind := kind;
end;

rule "controller: PASS_START"
  ctrl.state = C_START & !ev_full
==>
begin
  Offer(B_PASS_START);
  ctrl.state := C_LOAD;
end;

ruleset s: SliceId do
  rule "controller: OFFSET_LOAD"
    ctrl.state = C_LOAD & !ev_full & ctrl.load > 0
  ==>
  begin
    Offer(B_OFFSET_LOAD);
    ev.target := s;
    ctrl.load := ctrl.load - 1;
  end;

  rule "controller: WIDTH_LOAD"
    ctrl.state = C_LOAD & !ev_full & ctrl.load > 0
  ==>
  begin
    Offer(B_WIDTH_LOAD);
    ev.target := s;
    ctrl.load := ctrl.load - 1;
  end;
end;

ruleset hits: HitCount do
  rule "controller: FLASH_START"
    ctrl.state = C_LOAD & !ev_full
  ==>
  begin
    Offer(B_FLASH_START);
    ctrl.state := C_HITS;
    ctrl.hits := hits;
    ctrl.stray := MAX_STRAY;
    flash_hits := 0;
  end;
end;

rule "controller: hit beat"
  ctrl.state = C_HITS & !ev_full & ctrl.hits > 0
==>
begin
  Offer(B_HIT);
  ev.flash := top.iteration;
  ctrl.hits := ctrl.hits - 1;
  flash_hits := flash_hits + 1;
end;

rule "controller: END_OF_FLASH"
  ctrl.state = C_HITS & !ev_full & ctrl.hits = 0
==>
begin
  Offer(B_END_OF_FLASH);
  ctrl.state := C_WAIT;
  undefine ctrl.hits;
end;

-- A late hit beat of the flash just ended, which the top must drop
rule "controller: hit beat after END_OF_FLASH"
  ctrl.state = C_WAIT & !ev_full & ctrl.stray > 0
==>
begin
  Offer(B_HIT);
  ev.flash := top.iteration;
  ctrl.stray := ctrl.stray - 1;
end;

rule "controller: REG_WRITE"
  ctrl.state != C_DONE & !ev_full & ctrl.register > 0
==>
begin
  Offer(B_REG_WRITE);
  ctrl.register := 0;
end;

rule "controller: result record"
  res.count > 0
==>
var
  item : Res;
begin
  item := res.item[0];
  ResPop();
  if ctrl.state != C_WAIT then
    error "result record while the controller expects none";
  end;
  switch item.kind
  case R_PIXEL:
    assert !ctrl.groups "PIXEL record after a GROUP record";
    assert top.active[item.target] "PIXEL record of a group frozen before the flash";
    assert !ctrl.seen[item.target] "PIXEL record repeated";
    ctrl.seen[item.target] := true;
  case R_READY:
    assert forall s: SliceId do ctrl.seen[s] = top.active[s] end "READY before every PIXEL record";
    for s: SliceId do
      ctrl.seen[s] := false;
    end;
    ctrl.state := C_LOAD;
    ctrl.load := 1;
    ctrl.stray := 0;
  case R_GROUP:
    if !ctrl.groups then
      assert forall s: SliceId do ctrl.seen[s] = top.active[s] end "GROUP before every PIXEL record";
      for s: SliceId do
        ctrl.seen[s] := false;
      end;
      ctrl.groups := true;
    end;
    assert !ctrl.seen[item.target] "GROUP record repeated";
    ctrl.seen[item.target] := true;
  case R_PASS_DONE:
    assert ctrl.groups & forall s: SliceId do ctrl.seen[s] end "PASS_DONE before every GROUP record";
    ctrl.state := C_DONE;
    ctrl.stray := 0;
  endswitch;
end;

-- Another calibration from the start, so that the end state is not a deadlock
rule "controller: next calibration"
  ctrl.state = C_DONE & top.state = T_IDLE & !ev_full & res.count = 0
==>
begin
  ResetController();
  ResetCal();
  resets := MAX_RESETS;
end;

-- ------------------------------------------------------------------------------
-- Top decoder and sequencer
-- ------------------------------------------------------------------------------

function Legal(kind: BeatKind; state: TopState): boolean;
begin
  switch kind
  case B_REG_WRITE:    return true;
  case B_PASS_START:   return state = T_IDLE;
  case B_OFFSET_LOAD:  return state = T_LOAD;
  case B_WIDTH_LOAD:   return state = T_LOAD;
  case B_FLASH_START:  return state = T_LOAD;
  case B_END_OF_FLASH: return state = T_COUNT;
  else                 return false;
  endswitch;
end;

-- ev_ready: low in SETUP, while a slice lacks room, and while expanding
function EvReady(): boolean;
begin
  if top.state = T_SETUP & VARIANT != 2 then
    return false;
  end;
  return HitRoom();
end;

rule "top: take event beat"
  ev_full & EvReady()
==>
var
  beat : Beat;
begin
  beat := ev;
  ev_full := false;
  undefine ev;

  if beat.kind = B_HIT then
    if top.state = T_COUNT | (VARIANT = 1 & top.state = T_PROCESS) then
      for s: SliceId do
        WirePush(s, W_HIT, beat.flash, false);
      end;
    else
      top.dropped := Bump(top.dropped);
    end;

  elsif !Legal(beat.kind, top.state) then
    top.errors := Bump(top.errors);

  elsif beat.kind != B_REG_WRITE then
    switch beat.kind
    case B_PASS_START:
      top.state := T_SETUP;
      top.iteration := 0;
      for s: SliceId do
        top.frozen[s] := false;
        top.acks[s] := 0;
        WirePush(s, W_CLEAR, 0, false);
      end;

    case B_OFFSET_LOAD:
      if !top.frozen[beat.target] | VARIANT = 4 then
        WirePush(beat.target, W_OFFSET, 0, false);
      end;

    case B_WIDTH_LOAD:
      if !top.frozen[beat.target] | VARIANT = 4 then
        WirePush(beat.target, W_WIDTH, 0, false);
      end;

    case B_FLASH_START:
      top.state := T_COUNT;
      top.iteration := top.iteration + 1;
      for s: SliceId do
        top.active[s] := !top.frozen[s];
        WirePush(s, W_ARM, top.iteration, false);
      end;

    case B_END_OF_FLASH:
      top.state := T_PROCESS;
      for s: SliceId do
        top.taken[s] := false;
        top.done[s] := false;
        WirePush(s, W_MARK, 0, false);
      end;
    endswitch;
  end;
end;

ruleset s: SliceId do
  rule "top: take mom_ word"
    mom[s].count > 0
  ==>
  var
    kind : MomKind;
  begin
    kind := mom[s].item[0];
    MomPop(s);
    if top.state = T_SETUP & kind = M_ACK_CLEAR & top.acks[s] = 0 then
      top.acks[s] := 1;
      WirePush(s, W_INIT, 0, false);
    elsif top.state = T_SETUP & kind = M_ACK_INIT & top.acks[s] = 1 then
      top.acks[s] := 2;
    elsif top.state = T_PROCESS & kind = M_RECORDS & !top.taken[s] then
      top.taken[s] := true;
    else
      error "unexpected mom_ word at the top";
    end;
  end;

  rule "top: take tbl_ read-back"
    tbl[s]
  ==>
  begin
    tbl[s] := false;
    if top.state != T_WRITEBACK | top.done[s] then
      error "unexpected tbl_ read-back at the top";
    end;
    top.done[s] := true;
  end;
end;

rule "top: SETUP done"
  top.state = T_SETUP & forall s: SliceId do top.acks[s] = 2 end
==>
begin
  top.state := T_LOAD;
  for s: SliceId do
    undefine top.acks[s];
  end;
end;

-- Records of every slice are in: test, move offsets, freeze, report
ruleset s: SliceId do
  ruleset passed: boolean do
    rule "top: converge one group"
      top.state = T_PROCESS
      & (forall t: SliceId do top.taken[t] end)
      & !top.done[s]
      & (forall t: SliceId do t < s -> top.done[t] end)
      & res.count < RES_DEPTH & wire[s].count < WIRE_DEPTH
      & (passed | !top.frozen[s])
    ==>
    begin
      if top.frozen[s] then
        top.done[s] := true;
      else
        ResPush(R_PIXEL, s);
        if passed then
          top.frozen[s] := true;
          WirePush(s, W_FROZEN, 0, true);
        else
          WirePush(s, W_OFFSET, 0, false);
        end;
        top.done[s] := true;
      end;
    end;
  end;
end;

rule "top: end of iteration"
  top.state = T_PROCESS
  & (forall s: SliceId do top.done[s] end)
  & res.count < RES_DEPTH & WireRoom()
==>
begin
  if (forall s: SliceId do top.frozen[s] end) | top.iteration = ITER_LIMIT then
    top.state := T_WRITEBACK;
    top.grouped := 0;
    for s: SliceId do
      top.done[s] := false;
      undefine top.taken[s];
      WirePush(s, W_READBACK, 0, false);
    end;
  else
    ResPush(R_READY, 0);
    top.state := T_LOAD;
    for s: SliceId do
      undefine top.taken[s];
      undefine top.done[s];
    end;
  end;
end;

rule "top: GROUP record"
  top.state = T_WRITEBACK
  & (forall t: SliceId do top.done[t] end)
  & top.grouped < SLICES
  & res.count < RES_DEPTH
==>
begin
  ResPush(R_GROUP, top.grouped);
  top.grouped := top.grouped + 1;
end;

rule "top: PASS_DONE"
  top.state = T_WRITEBACK
  & top.grouped = SLICES
  & res.count < RES_DEPTH
==>
begin
  ResPush(R_PASS_DONE, 0);
  top.state := T_IDLE;
  top.dropped := 0;
  top.errors := 0;
  undefine top.grouped;
  for s: SliceId do
    undefine top.done[s];
  end;
end;

-- ------------------------------------------------------------------------------
-- Slices
-- ------------------------------------------------------------------------------

procedure Leave(s: SliceId);
begin
  if VARIANT = 3 then
    slice[s].state := S_LEAVING;
  else
    slice[s].state := S_IDLE;
  end;
end;

ruleset s: SliceId do
  rule "slice: take cfg_ or hit_ word"
    wire[s].count > 0
  ==>
  var
    item : Wire;
  begin
    item := wire[s].item[0];
    WirePop(s);
    switch item.kind
    case W_HIT, W_MARK:
      FifoPush(s, item);
    case W_CLEAR:
      slice[s].frozen := false;
      if slice[s].state = S_IDLE then
        slice[s].state := S_CLEAR;
      end;
    case W_INIT:
      if slice[s].state = S_IDLE then
        slice[s].state := S_INIT;
      end;
    case W_ARM:
      if slice[s].state = S_IDLE then
        slice[s].state := S_COUNT;
        slice[s].flash := item.flash;
        slice[s].counted := 0;
      end;
    case W_READBACK:
      if slice[s].state = S_IDLE then
        slice[s].state := S_READBACK;
      end;
    case W_FROZEN:
      slice[s].frozen := item.value;
    case W_OFFSET:
      assert !top.frozen[s] "offset of a frozen group changed";
    case W_WIDTH:
      assert slice[s].state = S_IDLE "width row write lost outside IDLE";
      assert !top.frozen[s] "width row of a frozen group changed";
    endswitch;
  end;

  rule "slice: apply hit FIFO head"
    fifo[s].count > 0
  ==>
  var
    item : Wire;
  begin
    item := fifo[s].item[0];
    FifoPop(s);
    if slice[s].state = S_COUNT then
      if item.kind = W_HIT then
        assert item.flash = slice[s].flash "hit counted in the wrong flash";
        slice[s].counted := slice[s].counted + 1;
      else
        slice[s].state := S_DRAIN;
      end;
    end;
  end;

  rule "slice: banks drained"
    slice[s].state = S_DRAIN
  ==>
  begin
    assert slice[s].counted = flash_hits "hit of this flash not counted";
    slice[s].state := S_SWEEP;
  end;

  rule "slice: sweep done, records out"
    slice[s].state = S_SWEEP & mom[s].count < MOM_DEPTH
  ==>
  begin
    if !slice[s].frozen then
      assert !top.frozen[s] "width table of a frozen group changed";
    end;
    MomPush(s, M_RECORDS);
    undefine slice[s].flash;
    undefine slice[s].counted;
    Leave(s);
  end;

  rule "slice: CLEAR done"
    slice[s].state = S_CLEAR & mom[s].count < MOM_DEPTH
  ==>
  begin
    MomPush(s, M_ACK_CLEAR);
    Leave(s);
  end;

  rule "slice: INIT done"
    slice[s].state = S_INIT & mom[s].count < MOM_DEPTH
  ==>
  begin
    assert !top.frozen[s] "INIT of a frozen group";
    MomPush(s, M_ACK_INIT);
    Leave(s);
  end;

  rule "slice: read-back out"
    slice[s].state = S_READBACK & !tbl[s]
  ==>
  begin
    tbl[s] := true;
    Leave(s);
  end;

  rule "slice: back to IDLE"
    slice[s].state = S_LEAVING
  ==>
  begin
    slice[s].state := S_IDLE;
  end;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "records only in PROCESS"
  forall s: SliceId do
    mom[s].count > 0 -> (mom[s].item[0] = M_RECORDS -> top.state = T_PROCESS)
  end;

invariant "iteration limit"
  top.iteration <= ITER_LIMIT;

liveness "the pass ends"
  ctrl.state = C_DONE;
