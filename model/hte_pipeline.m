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
-- takes a second pass).

const
  CAPACITY   : 2;
  SECTORS    : 2;
  DOWNSTREAM : 1;
  COUNTER    : 2;
  BOUND      : 4;
  FAULTS     : 1;
  HEADERS    : 2;

  -- 0 lets a dropped flit leave its class's first half pending
  CANCEL     : 1;
  -- 0 sector position counted from reset, 1 position from the index
  FRAMING    : 0;
  -- 0 ingress register refills while the parse stage holds
  KEEP_GAP   : 1;

type
  class_t   : 0..1;
  index_t   : 0..3;
  pos_t     : 0..SECTORS-1;
  header_t  : 0..HEADERS-1;
  credit_t  : 0..CAPACITY;
  slot_t    : 0..CAPACITY-1;
  room_t    : 0..DOWNSTREAM;

  sector_t : record
    class    : class_t;
    index    : index_t;
    joins    : boolean;
    header   : header_t;
    lookups  : 0..2;
    opens    : boolean;
    opened   : header_t;
    position : pos_t;
    pass     : 1..2;
  end;

  entry_t : record
    written  : 0..SECTORS;
    opens    : boolean;
    resolved : boolean;
  end;

var
  -- port controller
  sender_credits : array [class_t] of credit_t;
  sender_busy    : boolean;
  sender_class   : class_t;
  sender_pos     : pos_t;
  sender_open    : array [class_t] of boolean;
  sender_header  : array [class_t] of header_t;
  returns_due    : array [class_t] of room_t;
  stalled        : boolean;

  -- ingress register and parse stage
  ingress       : sector_t;
  ingress_valid : boolean;
  parse         : sector_t;
  parse_valid   : boolean;

  -- framing
  frame_pos   : pos_t;
  frame_busy  : boolean;
  frame_class : class_t;
  frame_bad   : boolean;
  dropping    : boolean;
  run_aborted : boolean;
  run_last    : index_t;
  run_class   : class_t;

  -- pending first half, one per class
  pending_valid  : array [class_t] of boolean;
  pending_header : array [class_t] of header_t;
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
  faults      : 0..FAULTS;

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

procedure queue_grant(c : class_t);
begin
  if outstanding[c] = 0 then
    error "ingress credit returned for no flit";
  end;
  outstanding[c] := outstanding[c] - 1;
  grants[c]      := grants[c] + 1;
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
  undefine pending_prev[c];
end;

procedure cancel(c : class_t);
begin
  clear_pending(c);
  resolve_waiting(c);
end;

procedure drop_join(c : class_t);
begin
  if CANCEL = 1 then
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

procedure enter_parse(s : sector_t; position : pos_t);
begin
  parse          := s;
  parse.position := position;
  parse.pass     := 1;
  parse_valid    := true;
end;

--------------------------------------------------------------
-- Framing by counted position
--------------------------------------------------------------
-- Sectors are never lost or repeated on the valid/ready stream, so
-- the position in the flit is counted. A flit with any index out of
-- place is dropped as a whole and returns exactly one credit.

procedure frame_counted(s : sector_t);
var newly_bad : boolean;
begin
  if frame_pos = 0 then
    frame_class := s.class;
    frame_bad   := false;
  end;

  newly_bad := !frame_bad & s.index != frame_pos;
  if newly_bad then
    frame_bad := true;
    rewind(frame_class);
    drop_join(frame_class);
  end;

  if frame_bad then
    if frame_pos = SECTORS-1 then
      queue_grant(frame_class);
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
-- A broken flit is aborted and a sector of index 0 starts a flit.
-- Other sectors are dropped up to the next index 0. A dropped run
-- whose last sector has the last index returns one credit, unless
-- the run began with an abort that returned it already.

procedure frame_start(s : sector_t);
begin
  if dropping then
    if run_last = SECTORS-1 & !run_aborted then
      queue_grant(run_class);
    end;
    dropping := false;
    undefine run_aborted;
    undefine run_last;
    undefine run_class;
  end;
  frame_busy  := true;
  frame_class := s.class;
  frame_pos   := 1;
  enter_parse(s, 0);
end;

procedure frame_dropped(s : sector_t; aborted : boolean);
begin
  if !dropping then
    dropping    := true;
    run_aborted := aborted;
  end;
  run_last  := s.index;
  run_class := s.class;
  drop_join(s.class);
end;

procedure frame_indexed(s : sector_t);
begin
  if frame_busy then
    if s.index = frame_pos then
      enter_parse(s, frame_pos);
      if frame_pos = SECTORS-1 then
        frame_busy := false;
        frame_pos  := 0;
        undefine frame_class;
      else
        frame_pos := frame_pos + 1;
      end;
    else
      rewind(frame_class);
      drop_join(frame_class);
      queue_grant(frame_class);
      frame_busy := false;
      frame_pos  := 0;
      undefine frame_class;
      if s.index = 0 then
        frame_start(s);
      else
        frame_dropped(s, true);
      end;
    end;
  else
    if s.index = 0 then
      frame_start(s);
    else
      frame_dropped(s, false);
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
    -- join the second half in slot 0
    if parse.joins then
      if pending_valid[c] then
        if pending_header[c] != parse.header then
          error "halves of two different headers joined";
        end;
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
    count[c] := count[c] + 1;
  else
    entry[c][count[c]-1].written := entry[c][count[c]-1].written + 1;
  end;
  e := count[c] - 1;

  if parse.opens then
    pending_valid[c]  := true;
    pending_header[c] := parse.opened;
    pending_prev[c]   := parse.position = SECTORS-1;
  end;

  -- verdict of the last sector releases the flit joined to it
  if parse.position = SECTORS-1 then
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
      returns_due[c]    := DOWNSTREAM;
      pending_valid[c]  := false;
      undefine pending_header[c];
      undefine pending_prev[c];
      undefine entry[c];
      count[c]       := 0;
      grants[c]      := 0;
      egress[c]      := 0;
      outstanding[c] := 0;
    end;
    sender_busy  := false;
    undefine sender_class;
    sender_pos   := 0;
    stalled      := stall;

    undefine ingress;
    ingress_valid := false;
    undefine parse;
    parse_valid   := false;

    frame_pos  := 0;
    frame_busy := false;
    undefine frame_class;
    undefine frame_bad;
    dropping   := false;
    undefine run_aborted;
    undefine run_last;
    undefine run_class;

    enable     := false;
    crd_ready  := false;
    last_class := 0;

    access_pending := false;
    gap_due        := false;
    access_wait    := 0;
    faults         := 0;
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
  !access_pending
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
-- One firing is one clk_core cycle. The parameters are what the
-- port controller presents: nothing, or one sector with its class
-- (sector 0 only), lookups, a closing first half, and a fault that
-- replaces its index by another valid index or by 3.

ruleset send : boolean; cls : class_t; lookups : 0..2; opens : boolean; fault : 0..2 do
  rule "clock"
    (send | (cls = 0 & lookups = 0 & !opens & fault = 0))
    & (!send | (in_ready() & (sender_busy ? cls = sender_class : sender_credits[cls] > 0)))
    & (!send | !sender_open[cls] | lookups > 0)
    & (fault = 0 | faults < FAULTS)
  ==>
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
      ingress_valid := false;
      undefine ingress;
    end;

    -- sector from the port controller
    if send then
      c := cls;
      s.class   := c;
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
      sender_open[c] := opens;
      undefine s.position;
      undefine s.pass;

      switch fault
        case 0: s.index := sender_pos;
        case 1: s.index := (sender_pos = 0 ? SECTORS-1 : 0);
        case 2: s.index := 3;
      end;
      if fault != 0 then
        faults := faults + 1;
      end;

      if sender_pos = 0 then
        sender_credits[c] := sender_credits[c] - 1;
        outstanding[c]    := outstanding[c] + 1;
      end;
      if sender_pos = SECTORS-1 then
        sender_busy := false;
        undefine sender_class;
        sender_pos  := 0;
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
  end;
end;

--------------------------------------------------------------
-- Ownership and order
--------------------------------------------------------------

invariant "ingress credits conserved"
  forall c : class_t do
    sender_credits[c] + grants[c] + outstanding[c] = (enable ? CAPACITY : 0)
  end;

invariant "buffered flits hold credits"
  forall c : class_t do
    count[c] <= outstanding[c]
  end;

invariant "egress credits conserved"
  forall c : class_t do
    crd_ready -> egress[c] + returns_due[c] = DOWNSTREAM
  end;

invariant "table access gets a lane cycle in time"
  access_wait <= BOUND;

--------------------------------------------------------------
-- Reached cases
--------------------------------------------------------------

cover "second pass"
  parse_valid & parse.pass = 2;

cover "table access waits out a second pass"
  access_pending & parse_valid & parse.pass = 2 & ingress_valid;

cover "table access at the bound"
  access_wait = BOUND;

cover "first halves pending in both classes"
  pending_valid[0] & pending_valid[1];

cover "flit waits for the verdict of the next flit"
  exists c : class_t do
    count[c] = 2 & entry[c][0].written = SECTORS & !entry[c][0].resolved & !pending_valid[c]
  end;

cover "full stalled response half beside request traffic"
  stalled & count[1] = CAPACITY & parse_valid & parse.class = 0;

cover "misplaced index behind a pending first half"
  ingress_valid & pending_valid[ingress.class] & ingress.index != frame_pos;

--------------------------------------------------------------
-- Progress
--------------------------------------------------------------

liveness "request credits come home"
  sender_credits[0] = CAPACITY;

liveness "response credits come home unless stalled"
  stalled | sender_credits[1] = CAPACITY;
