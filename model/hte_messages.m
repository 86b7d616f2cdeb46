--==========================================================
-- hte_messages.m : class credits, straddle joins and egress
--==========================================================

--------------------------------------------------------------
-- Sizes
--------------------------------------------------------------
-- A class half holds two flits here instead of eight. Two is the
-- smallest size at which a flit waiting for its join and the flit
-- that resolves it can both be in the half.

const
  CAPACITY   : 2;
  DOWNSTREAM : 2;
  COUNTER    : 3;
  LINK       : 2;
  FAULTS     : 1;
  TAGS       : CAPACITY + FAULTS + 1;

  -- 0 lets a broken flit leave its class's first half pending
  CANCEL     : 1;

type
  class_t   : 0..1;
  tag_t     : 0..TAGS-1;
  credit_t  : 0..CAPACITY;
  slot_t    : 0..CAPACITY-1;
  room_t    : 0..DOWNSTREAM;
  counter_t : 0..COUNTER;

  flit_t : record
    tag      : tag_t;
    joins    : boolean;
    header   : tag_t;
    opens    : boolean;
    resolved : boolean;
  end;

  wire_t : record
    class  : class_t;
    flit   : flit_t;
    broken : boolean;
  end;

var
  -- port controller
  sender_credits : array [class_t] of credit_t;
  sender_open    : array [class_t] of boolean;
  sender_tag     : array [class_t] of tag_t;
  returns_due    : array [class_t] of room_t;
  downstream     : array [class_t] of room_t;
  stalled        : boolean;

  -- sector stream, in send order
  link       : array [0..LINK-1] of wire_t;
  link_count : 0..LINK;

  -- engine
  enable     : boolean;
  crd_ready  : boolean;
  grants     : array [class_t] of credit_t;
  buffer     : array [class_t] of array [slot_t] of flit_t;
  count      : array [class_t] of credit_t;
  pending    : array [class_t] of boolean;
  egress     : array [class_t] of counter_t;
  last_class : class_t;

  -- checker
  skipped : array [class_t] of array [tag_t] of boolean;
  faults  : 0..FAULTS;

--------------------------------------------------------------
-- Helpers
--------------------------------------------------------------

function in_link(c : class_t) : 0..LINK;
var n : 0..LINK;
begin
  n := 0;
  for i := 0 to LINK-1 do
    if i < link_count & link[i].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(c : class_t) : boolean;
begin
  return count[c] > 0 & buffer[c][0].resolved & egress[c] > 0;
end;

procedure queue_grant(c : class_t);
begin
  if grants[c] = CAPACITY then
    error "ingress credit queued beyond the half size";
  end;
  grants[c] := grants[c] + 1;
end;

-- Tags count from the oldest flit of the class not yet departed,
-- so every departure moves each tag of the class down by one.

procedure advance(c : class_t);
begin
  for i := 0 to CAPACITY-1 do
    if i < count[c] then
      buffer[c][i].tag := buffer[c][i].tag - 1;
    end;
  end;
  for i := 0 to LINK-1 do
    if i < link_count & link[i].class = c then
      link[i].flit.tag := link[i].flit.tag - 1;
      if link[i].flit.joins then
        link[i].flit.header := link[i].flit.header - 1;
      end;
    end;
  end;
  for t := 0 to TAGS-2 do
    skipped[c][t] := skipped[c][t+1];
  end;
  skipped[c][TAGS-1] := false;
  sender_tag[c] := sender_tag[c] - 1;
end;

procedure resolve_last(c : class_t);
begin
  buffer[c][count[c]-1].resolved := true;
  pending[c] := false;
end;

--------------------------------------------------------------
-- Reset
--------------------------------------------------------------
-- Response egress is either stalled for ever from reset or free
-- for ever, so each liveness property below holds from every state.

ruleset stall : boolean do
  startstate "reset"
  begin
    for c : class_t do
      sender_credits[c] := 0;
      sender_open[c]    := false;
      sender_tag[c]     := 0;
      returns_due[c]    := DOWNSTREAM;
      downstream[c]     := 0;
      grants[c]         := 0;
      count[c]          := 0;
      pending[c]        := false;
      egress[c]         := 0;
      for t : tag_t do
        skipped[c][t] := false;
      end;
      undefine buffer[c];
    end;
    undefine link;
    link_count := 0;
    enable     := false;
    crd_ready  := false;
    last_class := 0;
    faults     := 0;
    stalled    := stall;
  end;
end;

--------------------------------------------------------------
-- Enable and credit ready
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

rule "crd_ready rises"
  enable & !crd_ready
==>
begin
  crd_ready := true;
end;

--------------------------------------------------------------
-- Ingress credits
--------------------------------------------------------------

ruleset c : class_t do
  rule "in_credit pulse"
    grants[c] > 0
  ==>
  begin
    grants[c] := grants[c] - 1;
    if sender_credits[c] = CAPACITY then
      error "in_credit pulse beyond the controller's count";
    end;
    sender_credits[c] := sender_credits[c] + 1;
  end;
end;

--------------------------------------------------------------
-- Port controller sends a flit
--------------------------------------------------------------
-- A flit that ends with a first half is always continued by the
-- next flit of its class, with any number of flits of the other
-- class in between. A broken flit stands for a framing error on
-- the link, which the engine aborts or drops with one credit back.

ruleset c : class_t; opens : boolean; broken : boolean do
  rule "send flit"
    sender_credits[c] > 0 & link_count < LINK & (!broken | faults < FAULTS)
  ==>
  var w : wire_t;
  begin
    w.class         := c;
    w.broken        := broken;
    w.flit.tag      := sender_tag[c];
    w.flit.joins    := sender_open[c];
    w.flit.opens    := opens;
    w.flit.resolved := false;
    if sender_open[c] then
      w.flit.header := sender_tag[c] - 1;
    else
      undefine w.flit.header;
    end;
    link[link_count] := w;
    link_count := link_count + 1;

    sender_credits[c] := sender_credits[c] - 1;
    sender_open[c]    := opens;
    sender_tag[c]     := sender_tag[c] + 1;
    if broken then
      faults := faults + 1;
    end;
  end;
end;

--------------------------------------------------------------
-- Engine takes a flit
--------------------------------------------------------------

rule "flit arrives"
  link_count > 0
==>
var w : wire_t;
var c : class_t;
begin
  w := link[0];
  c := w.class;
  for i := 0 to LINK-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK-1];
  link_count := link_count - 1;

  if count[c] = CAPACITY then
    error "flit arrived at a full half";
  end;

  if w.broken then
    -- aborted or dropped flit
    queue_grant(c);
    skipped[c][w.flit.tag] := true;
    if pending[c] & CANCEL = 1 then
      resolve_last(c);
    end;
  else
    -- join with the first half of the previous flit of the class
    if pending[c] then
      if w.flit.joins & w.flit.header != buffer[c][count[c]-1].tag then
        error "halves of two different headers joined";
      end;
      resolve_last(c);
    end;
    buffer[c][count[c]] := w.flit;
    buffer[c][count[c]].resolved := !w.flit.opens;
    undefine buffer[c][count[c]].header;
    count[c]   := count[c] + 1;
    pending[c] := w.flit.opens;
  end;
end;

--------------------------------------------------------------
-- Egress, round robin between classes
--------------------------------------------------------------

ruleset c : class_t do
  rule "flit departs"
    eligible(c) & (!eligible(1-c) | last_class != c)
  ==>
  begin
    while skipped[c][0] do
      advance(c);
    end;
    if buffer[c][0].tag != 0 then
      error "flit left out of arrival order";
    end;

    for i : slot_t do
      if i + 1 < CAPACITY then
        buffer[c][i] := buffer[c][i+1];
      end;
    end;
    undefine buffer[c][CAPACITY-1];
    count[c]   := count[c] - 1;
    advance(c);
    egress[c]  := egress[c] - 1;
    last_class := c;
    queue_grant(c);

    if downstream[c] = DOWNSTREAM then
      error "flit sent beyond the controller's space";
    end;
    downstream[c] := downstream[c] + 1;
  end;
end;

--------------------------------------------------------------
-- Port controller drains and returns egress credits
--------------------------------------------------------------

ruleset c : class_t do
  rule "downstream drains"
    downstream[c] > 0 & (c = 0 | !stalled)
  ==>
  begin
    downstream[c]  := downstream[c] - 1;
    returns_due[c] := returns_due[c] + 1;
  end;

  rule "crd_return pulse"
    returns_due[c] > 0 & crd_ready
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
-- Ownership
--------------------------------------------------------------

invariant "ingress credits conserved"
  forall c : class_t do
    sender_credits[c] + grants[c] + count[c] + in_link(c) = (enable ? CAPACITY : 0)
  end;

invariant "egress credits conserved"
  forall c : class_t do
    egress[c] + downstream[c] + returns_due[c] = DOWNSTREAM
  end;

invariant "no egress credit before crd_ready"
  forall c : class_t do
    crd_ready | egress[c] = 0
  end;

invariant "only the newest flit of a class waits for its join"
  forall c : class_t do
    forall i : slot_t do
      i + 1 >= count[c] | buffer[c][i].resolved
    end
  end;

invariant "a pending first half belongs to the newest flit"
  forall c : class_t do
    !pending[c] | (count[c] > 0 & buffer[c][count[c]-1].opens & !buffer[c][count[c]-1].resolved)
  end;

--------------------------------------------------------------
-- Progress
--------------------------------------------------------------

liveness "request credits come home"
  sender_credits[0] = CAPACITY;

liveness "response credits come home unless stalled"
  stalled | sender_credits[1] = CAPACITY;

--------------------------------------------------------------
-- Reached cases
--------------------------------------------------------------

cover "first halves pending in both classes"
  pending[0] & pending[1];

cover "full stalled response half beside request traffic"
  stalled & count[1] = CAPACITY & pending[1] & downstream[0] > 0;

cover "broken flit behind a pending first half"
  pending[0] & link_count > 0 & link[0].class = 0 & link[0].broken;
