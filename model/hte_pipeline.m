--==========================================================
-- hte_pipeline.m : ingress, parse, lanes and class buffer
--==========================================================

--------------------------------------------------------------
-- Sizes
--------------------------------------------------------------
-- Flits of two sectors and halves of two flits stand in for four
-- and eight. A sector is reduced to what the pipeline acts on: a
-- second half in slot 0, a first half in its last slot, and its
-- lookup count (none, within the lanes, or more than LANES, which
-- takes a second pass). The framing runs of make model set SECTORS
-- to 4, allow class faults and leave out second passes and table
-- accesses, so that they end in time.

const
  CAPACITY    : 2;
  SECTORS     : 2;
  DOWNSTREAM  : 1;
  COUNTER     : 2;
  BOUND       : 4;
  HEADERS     : 2;

  -- 2 stands for more lookups than LANES
  LOOKUPS     : 2;
  -- 0 raises no table access
  ACCESSES    : 1;

  -- sector events past the index faults
  FLIP        : SECTORS;
  CUT         : SECTORS + 1;

  -- 1 lets a fault flip a class bit as well as replace an index
  CLASS_FAULT : 0;
  -- drops that cancel a pending first half: 0 none, 1 release 1.2
  -- (class bit of every dropped sector), 2 release 1.3 (not that of a
  -- sector that aborts a flit by a class change)
  CANCEL      : 2;
  -- 0 position counted from reset, 1 release 1.0, 2 release 1.1
  FRAMING     : 2;
  -- 0 ingress register refills while the parse stage holds
  KEEP_GAP    : 1;

type
  class_t   : 0..1;
  index_t   : 0..SECTORS-1;
  header_t  : 0..HEADERS-1;
  credit_t  : 0..CAPACITY;
  slot_t    : 0..CAPACITY-1;
  room_t    : 0..DOWNSTREAM;
  event_t   : 0..SECTORS+1;
  broken_t  : enum { clean, index_fault, class_fault, short_flit, spent };

  sector_t : record
    class    : class_t;
    index    : index_t;
    joins    : boolean;
    header   : header_t;
    owner    : class_t;
    lookups  : 0..LOOKUPS;
    opens    : boolean;
    opened   : header_t;
    position : index_t;
    pass     : 1..2;
    mixed    : boolean;
    guarded  : boolean;
  end;

  entry_t : record
    written  : 0..SECTORS;
    opens    : boolean;
    resolved : boolean;
    mixed    : boolean;
  end;

var
  -- port controller
  sender_credits : array [class_t] of credit_t;
  sender_busy    : boolean;
  sender_class   : class_t;
  sender_pos     : index_t;
  sender_open    : array [class_t] of boolean;
  sender_header  : array [class_t] of header_t;
  sender_faulty  : boolean;
  straddle_clean : array [class_t] of boolean;
  returns_due    : array [class_t] of room_t;
  stalled        : boolean;

  -- ingress register and parse stage
  ingress       : sector_t;
  ingress_valid : boolean;
  parse         : sector_t;
  parse_valid   : boolean;

  -- framing
  frame_busy      : boolean;
  frame_pos       : index_t;
  frame_class     : class_t;
  frame_full      : boolean;
  frame_restarted : boolean;
  frame_bad       : boolean;
  run_aborted     : boolean;

  -- pending first half, one per class
  pending_valid  : array [class_t] of boolean;
  pending_header : array [class_t] of header_t;
  pending_owner  : array [class_t] of class_t;
  pending_prev   : array [class_t] of boolean;

  -- class buffer
  entry : array [class_t] of array [slot_t] of entry_t;
  count : array [class_t] of credit_t;

  -- credits and egress
  enable     : boolean;
  crd_ready  : boolean;
  grants     : array [class_t] of credit_t;
  egress     : array [class_t] of 0..COUNTER;
  last_class : class_t;

  -- table access
  access_pending : boolean;
  gap_due        : boolean;
  access_wait    : 0..BOUND+1;

  -- checker
  outstanding : array [class_t] of credit_t;
  broken      : broken_t;
  owed        : boolean;
  owed_class  : class_t;

--------------------------------------------------------------
-- Helpers
--------------------------------------------------------------

function holding() : boolean;
begin
  return parse_valid & parse.lookups = 2 & parse.pass = 1;
end;

function gap_now() : boolean;
begin
  return gap_due & (KEEP_GAP = 0 | !holding());
end;

-- in_ready stays low through a hold even with the ingress register
-- empty, and the cycle owed to a table access is taken only outside
-- a hold, so the gap it makes always reaches the lanes.

function in_ready() : boolean;
begin
  if gap_now() then
    return false;
  end;
  if KEEP_GAP = 1 then
    return !holding();
  end;
  return !holding() | !ingress_valid;
end;

function eligible(c : class_t) : boolean;
begin
  return count[c] > 0 & entry[c][0].written = SECTORS & entry[c][0].resolved & egress[c] > 0;
end;

function complete_flits(c : class_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for i : slot_t do
    if i < count[c] then
      if entry[c][i].written = SECTORS then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function settled() : boolean;
begin
  return !sender_busy & !ingress_valid & !parse_valid;
end;

function framing_idle() : boolean;
begin
  return FRAMING = 0 ? frame_pos = 0 : !frame_busy;
end;

procedure queue_grant(c : class_t);
begin
  if outstanding[c] = 0 then
    error "ingress credit returned for no flit";
  end;
  outstanding[c] := outstanding[c] - 1;
  grants[c]      := grants[c] + 1;
end;

-- credit of an aborted flit or a dropped run
procedure framing_credit(c : class_t);
begin
  if !owed then
    error "framing credit for no broken flit";
  end;
  if owed_class != c then
    error "framing credit of the wrong class";
  end;
  owed := false;
  undefine owed_class;
  queue_grant(c);
end;

-- every flit waiting on a join or a verdict of its class is released
procedure resolve_waiting(c : class_t);
begin
  for i : slot_t do
    if i < count[c] then
      if entry[c][i].written = SECTORS & !entry[c][i].resolved then
        entry[c][i].resolved := true;
      end;
    end;
  end;
end;

procedure clear_pending(c : class_t);
begin
  pending_valid[c] := false;
  undefine pending_header[c];
  undefine pending_owner[c];
  undefine pending_prev[c];
end;

procedure cancel(c : class_t);
begin
  clear_pending(c);
  resolve_waiting(c);
end;

procedure drop_join(c : class_t);
begin
  if CANCEL > 0 then
    cancel(c);
  else
    resolve_waiting(c);
  end;
end;

-- sectors of the broken flit already written are discarded
procedure rewind(c : class_t);
begin
  if count[c] > 0 then
    if entry[c][count[c]-1].written < SECTORS then
      undefine entry[c][count[c]-1];
      count[c] := count[c] - 1;
    end;
  end;
end;

procedure enter_parse(s : sector_t; position : index_t);
begin
  parse          := s;
  parse.position := position;
  parse.pass     := 1;
  parse.mixed    := false;
  parse_valid    := true;
end;

--------------------------------------------------------------
-- Framing by counted position
--------------------------------------------------------------
-- The position in the flit is counted from reset. A flit with any
-- index or class bit out of place is dropped as a whole and returns
-- one credit at its last position.

procedure frame_counted(s : sector_t);
begin
  if frame_pos = 0 then
    frame_class := s.class;
    frame_bad   := false;
  end;

  if !frame_bad & (s.index != frame_pos | s.class != frame_class) then
    frame_bad := true;
    rewind(frame_class);
    drop_join(frame_class);
  end;

  if frame_bad then
    if frame_pos = SECTORS-1 then
      framing_credit(frame_class);
    end;
  else
    enter_parse(s, frame_pos);
  end;

  if frame_pos = SECTORS-1 then
    frame_pos := 0;
    undefine frame_class;
    undefine frame_bad;
  else
    frame_pos := frame_pos + 1;
  end;
end;

--------------------------------------------------------------
-- Framing by index
--------------------------------------------------------------
-- A sector out of sequence aborts the flit in progress. It then
-- starts a flit if its index is 0 and is dropped otherwise, with
-- every sector up to the next index 0. Release 1.0 credits every
-- abort of a stored flit and every dropped last index of a run that
-- did not begin by an abort. Release 1.1 holds back the credit of a
-- restarted flit and, for a class bit that differs at sector 1,
-- leaves it to the last index of the run. An abort cancels the
-- pending first half of the flit's class, and a dropped sector that of
-- its own class. From release 1.3 a sector that aborts a flit by a
-- class change cancels nothing of its own class. With one fault its
-- class bit is the wrong one, unless the fault is in sector 0.

procedure frame_close();
begin
  frame_busy  := false;
  run_aborted := false;
  undefine frame_pos;
  undefine frame_class;
  undefine frame_full;
  undefine frame_restarted;
end;

procedure frame_indexed(s : sector_t);
var in_sequence : boolean;
var abort       : boolean;
var deferred    : boolean;
var restarted   : boolean;
var class_abort : boolean;
begin
  in_sequence := frame_busy & s.index = frame_pos & s.class = frame_class;
  abort       := frame_busy & !in_sequence;
  class_abort := abort & s.class != frame_class;

  -- next sector of the flit
  if in_sequence then
    if frame_full then
      drop_join(s.class);
    else
      enter_parse(s, frame_pos);
    end;
    if frame_pos = SECTORS-1 then
      frame_close();
    else
      frame_pos := frame_pos + 1;
    end;
    return;
  end;

  -- abort
  deferred  := false;
  restarted := false;
  if abort then
    deferred := FRAMING = 2 & class_abort & frame_pos = 1 & s.index = 1;
    if FRAMING = 2 then
      restarted := frame_restarted;
    end;
    if !frame_full then
      rewind(frame_class);
      if !restarted & !deferred then
        framing_credit(frame_class);
      end;
    end;
    drop_join(frame_class);
    frame_busy := false;
    undefine frame_pos;
    undefine frame_class;
    undefine frame_full;
    undefine frame_restarted;
  end;

  -- start
  if s.index = 0 then
    frame_busy  := true;
    frame_class := s.class;
    frame_pos   := 1;
    frame_full  := count[s.class] = CAPACITY;
    if FRAMING = 2 then
      frame_restarted := abort & !restarted;
    end;
    undefine run_aborted;
    if frame_full then
      if broken != class_fault then
        error "flit for a full half";
      end;
      drop_join(s.class);
    else
      enter_parse(s, 0);
    end;
    return;
  end;

  -- dropped run
  if abort then
    run_aborted := FRAMING = 1 | !deferred | restarted;
  end;
  if CANCEL < 2 | !class_abort then
    drop_join(s.class);
  end;
  if s.index = SECTORS-1 & !run_aborted & !abort then
    framing_credit(s.class);
    if FRAMING = 2 then
      run_aborted := true;
    end;
  end;
end;

--------------------------------------------------------------
-- Lanes and buffer write
--------------------------------------------------------------
-- The parse stage stands for the extract stage too: it holds a
-- sector for two lane cycles when the sector needs a second pass.
-- The later stages are a fixed delay and are left out.

procedure lane_cycle();
var c : class_t;
var done : boolean;
var e : 0..CAPACITY;
begin
  if !parse_valid | parse.lookups = 0 then
    if access_pending then
      access_pending := false;
      access_wait    := 0;
    end;
  end;

  if !parse_valid then
    return;
  end;
  c := parse.class;

  if parse.pass = 1 then
    if parse.guarded then
      if !pending_valid[c] then
        error "straddle of two fault-free flits not joined";
      end;
      if pending_header[c] != parse.header | pending_owner[c] != parse.owner then
        error "straddle of two fault-free flits not joined";
      end;
    end;

    -- A join is final only at the verdict of its flit, because an
    -- abort of that flit resolves the header invalid (port interface,
    -- sections 5.3 and 9.1).
    if parse.joins then
      if pending_valid[c] then
        parse.mixed := pending_header[c] != parse.header | pending_owner[c] != parse.owner;
        clear_pending(c);
      end;
    elsif pending_valid[c] then
      -- orphan first half
      if pending_prev[c] then
        cancel(c);
      else
        clear_pending(c);
      end;
    end;
  end;

  done := parse.lookups < 2 | parse.pass = 2;
  if !done then
    parse.pass := 2;
    return;
  end;

  -- buffer write
  if parse.position = 0 then
    if count[c] = CAPACITY then
      error "flit for a full half";
    end;
    entry[c][count[c]].written  := 1;
    entry[c][count[c]].opens    := false;
    entry[c][count[c]].resolved := false;
    entry[c][count[c]].mixed    := parse.mixed;
    count[c] := count[c] + 1;
  else
    entry[c][count[c]-1].written := entry[c][count[c]-1].written + 1;
    entry[c][count[c]-1].mixed   := entry[c][count[c]-1].mixed | parse.mixed;
  end;
  e := count[c] - 1;

  if parse.opens then
    pending_valid[c]  := true;
    pending_header[c] := parse.opened;
    pending_owner[c]  := parse.owner;
    pending_prev[c]   := parse.position = SECTORS-1;
  end;

  -- verdict of the last sector releases the flit joined to it
  if parse.position = SECTORS-1 then
    if entry[c][e].mixed then
      error "halves of two different headers joined";
    end;
    entry[c][e].opens    := parse.opens;
    entry[c][e].resolved := !parse.opens;
    if e > 0 then
      if !entry[c][e-1].resolved then
        entry[c][e-1].resolved := true;
      end;
    end;
  end;

  parse_valid := false;
  undefine parse;
end;

--------------------------------------------------------------
-- Reset
--------------------------------------------------------------

ruleset stall : boolean do
  startstate "reset"
  begin
    for c : class_t do
      sender_credits[c] := 0;
      sender_open[c]    := false;
      sender_header[c]  := 0;
      straddle_clean[c] := false;
      returns_due[c]    := DOWNSTREAM;
      pending_valid[c]  := false;
      undefine pending_header[c];
      undefine pending_owner[c];
      undefine pending_prev[c];
      undefine entry[c];
      count[c]       := 0;
      grants[c]      := 0;
      egress[c]      := 0;
      outstanding[c] := 0;
    end;
    sender_busy   := false;
    undefine sender_class;
    sender_pos    := 0;
    sender_faulty := false;
    stalled       := stall;

    undefine ingress;
    ingress_valid := false;
    undefine parse;
    parse_valid   := false;

    frame_busy  := false;
    undefine frame_class;
    undefine frame_full;
    undefine frame_restarted;
    undefine frame_bad;
    if FRAMING = 0 then
      frame_pos := 0;
      undefine run_aborted;
    else
      undefine frame_pos;
      run_aborted := false;
    end;

    enable     := false;
    crd_ready  := false;
    last_class := 0;

    access_pending := false;
    gap_due        := false;
    access_wait    := 0;
    broken         := clean;
    owed           := false;
    undefine owed_class;
  end;
end;

--------------------------------------------------------------
-- Configuration side
--------------------------------------------------------------

rule "enable set"
  !enable
==>
begin
  enable := true;
  for c : class_t do
    grants[c] := CAPACITY;
  end;
end;

rule "table access raised"
  ACCESSES = 1 & !access_pending
==>
begin
  access_pending := true;
  gap_due        := true;
  access_wait    := 0;
end;

--------------------------------------------------------------
-- Port controller returns egress credits
--------------------------------------------------------------

ruleset c : class_t do
  rule "crd_return pulse"
    returns_due[c] > 0 & crd_ready & (c = 0 | !stalled)
  ==>
  begin
    if egress[c] = COUNTER then
      error "crd_return beyond the egress counter";
    end;
    egress[c]      := egress[c] + 1;
    returns_due[c] := returns_due[c] - 1;
  end;
end;

--------------------------------------------------------------
-- Clock
--------------------------------------------------------------
-- One call is one clk_core cycle. The arguments are what the port
-- controller presents: nothing, or one sector with its class (sector
-- 0 only), lookups, a closing first half and at most one disturbance
-- per run. An event from 1 to SECTORS-1 adds itself to the index,
-- FLIP inverts the class bit, and CUT leaves the flit in progress
-- short and starts the next one.

procedure clock(send : boolean; cls : class_t; lookups : 0..LOOKUPS; opens : boolean; event : event_t);
var gap : boolean;
var s : sector_t;
var c : class_t;
begin
  gap := gap_now();

  -- lanes, then the ingress register moves on
  lane_cycle();
  if ingress_valid & !parse_valid then
    if FRAMING = 0 then
      frame_counted(ingress);
    else
      frame_indexed(ingress);
    end;
    if ingress.position = SECTORS-1 & ingress.index = SECTORS-1 & !framing_idle() then
      error "framing out of step after the last sector of a flit";
    end;
    ingress_valid := false;
    undefine ingress;
  end;

  -- short flit
  if event = CUT then
    broken        := short_flit;
    owed          := true;
    owed_class    := sender_class;
    sender_busy   := false;
    undefine sender_class;
    sender_pos    := 0;
    sender_faulty := false;
  end;

  -- sector from the port controller
  if send then
    c := cls;
    s.class   := c;
    s.index   := sender_pos;
    s.joins   := sender_open[c];
    if sender_open[c] then
      s.header := sender_header[c];
    else
      undefine s.header;
    end;
    s.lookups := lookups;
    s.opens   := opens;
    if opens then
      sender_header[c] := (sender_header[c] + 1) % HEADERS;
      s.opened := sender_header[c];
    else
      undefine s.opened;
    end;
    if s.joins | opens then
      s.owner := c;
    else
      undefine s.owner;
    end;
    sender_open[c] := opens;
    s.position := sender_pos;
    undefine s.pass;
    undefine s.mixed;

    -- fault
    if event > 0 & event < FLIP then
      s.index       := (sender_pos + event) % SECTORS;
      broken        := index_fault;
      owed          := true;
      owed_class    := c;
      sender_faulty := true;
    elsif event = FLIP then
      s.class       := 1 - c;
      broken        := class_fault;
      owed          := true;
      owed_class    := c;
      sender_faulty := true;
    end;

    -- The second half of a header that straddles two fault-free flits
    -- must find its first half. A class bit flipped in sector 0 is left
    -- out, because that sector starts a flit of the other class and
    -- leaves that class's first half unpaired.
    s.guarded := s.joins & sender_pos = 0 & straddle_clean[c] & (event = 0 | event = CUT);
    straddle_clean[c] := opens & sender_pos = SECTORS-1 & !sender_faulty;
    if event = FLIP & sender_pos = 0 then
      straddle_clean[1-c] := false;
    end;

    if sender_pos = 0 then
      sender_credits[c] := sender_credits[c] - 1;
      outstanding[c]    := outstanding[c] + 1;
    end;
    if sender_pos = SECTORS-1 then
      sender_busy   := false;
      undefine sender_class;
      sender_pos    := 0;
      sender_faulty := false;
    else
      sender_busy  := true;
      sender_class := c;
      sender_pos   := sender_pos + 1;
    end;

    if ingress_valid then
      error "sector taken while the ingress register is full";
    end;
    ingress       := s;
    ingress_valid := true;
  end;
  if gap then
    gap_due := false;
  end;

  -- egress, one flit per cycle, round robin
  if eligible(0) | eligible(1) then
    if eligible(0) & eligible(1) then
      c := 1 - last_class;
    elsif eligible(0) then
      c := 0;
    else
      c := 1;
    end;
    for i : slot_t do
      if i + 1 < CAPACITY then
        entry[c][i] := entry[c][i+1];
      end;
    end;
    undefine entry[c][CAPACITY-1];
    count[c]       := count[c] - 1;
    egress[c]      := egress[c] - 1;
    returns_due[c] := returns_due[c] + 1;
    last_class     := c;
    queue_grant(c);
  end;

  -- ingress credit pulses
  for k : class_t do
    if grants[k] > 0 & enable then
      grants[k] := grants[k] - 1;
      if sender_credits[k] = CAPACITY then
        error "in_credit pulse beyond the controller's count";
      end;
      sender_credits[k] := sender_credits[k] + 1;
    end;
  end;

  crd_ready := enable;
  if access_pending then
    access_wait := access_wait + 1;
  end;

  -- A disturbance is forgotten once its credit is back, which merges
  -- the states that follow it. A later framing credit still finds
  -- none owed.
  if broken != clean & broken != spent & !owed then
    broken := spent;
  end;
end;

rule "idle cycle"
  true
==>
begin
  clock(false, 0, 0, false, 0);
end;

ruleset cls : class_t; lookups : 0..LOOKUPS; opens : boolean; event : event_t do
  rule "sector sent"
    in_ready()
    & ((sender_busy & event != CUT) ? cls = sender_class : sender_credits[cls] > 0)
    & (!sender_open[cls] | lookups > 0)
    & (event != CUT | sender_busy)
    & (event = 0 | broken = clean)
    & (event != FLIP | CLASS_FAULT = 1)
  ==>
  begin
    clock(true, cls, lookups, opens, event);
  end;
end;

--------------------------------------------------------------
-- Ownership and order
--------------------------------------------------------------

invariant "ingress credits conserved"
  forall c : class_t do
    sender_credits[c] + grants[c] + outstanding[c] = (enable ? CAPACITY : 0)
  end;

-- A restarted flit holds its entry without a credit until the next
-- sector aborts it, so only complete flits are counted.

invariant "buffered flits hold credits"
  forall c : class_t do
    complete_flits(c) <= outstanding[c]
  end;

invariant "egress credits conserved"
  forall c : class_t do
    crd_ready -> egress[c] + returns_due[c] = DOWNSTREAM
  end;

invariant "table access gets a lane cycle in time"
  access_wait <= BOUND;

--------------------------------------------------------------
-- Framing credits
--------------------------------------------------------------
-- Settled means the port controller is between flits and every
-- sector it sent has been framed and written.

invariant "broken flit returns its credit"
  settled() -> !owed;

invariant "every flit sent is stored or credited"
  settled() -> forall c : class_t do complete_flits(c) = outstanding[c] end;

--------------------------------------------------------------
-- Reached cases
--------------------------------------------------------------

cover "second pass"
  LOOKUPS < 2 | (parse_valid & parse.pass = 2);

cover "table access waits out a second pass"
  LOOKUPS < 2 | ACCESSES = 0 | (access_pending & parse_valid & parse.pass = 2 & ingress_valid);

cover "table access at the bound"
  ACCESSES = 0 | access_wait = BOUND;

cover "first halves pending in both classes"
  pending_valid[0] & pending_valid[1];

cover "flit waits for the verdict of the next flit"
  exists c : class_t do
    count[c] = 2 & entry[c][0].written = SECTORS & !entry[c][0].resolved & !pending_valid[c]
  end;

cover "full stalled response half beside request traffic"
  stalled & count[1] = CAPACITY & parse_valid & parse.class = 0;

cover "broken sector behind a pending first half"
  owed & ingress_valid & pending_valid[ingress.class];

cover "restarted flit"
  FRAMING != 2 | (frame_busy & frame_restarted);

cover "short flit meets the next flit"
  broken = short_flit & ingress_valid & ingress.index = 0 & !framing_idle();

cover "class bit credit left to the run"
  CLASS_FAULT = 0 | (broken = class_fault & owed & sender_busy & !ingress_valid & !frame_busy & !run_aborted);

cover "flipped class bit beside a fault-free straddle of the other class"
  CLASS_FAULT = 0 | (broken = class_fault & owed & pending_valid[1-owed_class] & straddle_clean[1-owed_class]);

cover "flipped class bit finds its half full"
  CLASS_FAULT = 0 | FRAMING = 0 | (frame_busy & frame_full);

--------------------------------------------------------------
-- Progress
--------------------------------------------------------------

liveness "request credits come home"
  sender_credits[0] = CAPACITY;

liveness "response credits come home unless stalled"
  stalled | sender_credits[1] = CAPACITY;
