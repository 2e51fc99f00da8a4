-- Partition and link layer messages

const
  TAGS: 2;
  LINK_CREDITS: 2;
  RESPONSE_CREDITS: 1;
  STAGING_DEPTH: 1;
  CHANNEL_DEPTH: 6;
  SKID_DEPTH: 2;

  -- Fault selects a broken variant. 0 is the design, 1 frees quarantined
  -- tags on re-enable without a link restart, 2 raises dn_ready without the
  -- round-trip wait, 3 restarts the link before the merge credits are back,
  -- 4 forgets late flits that arrive before a timed-out response has left,
  -- 5 drops a corrupt request without restoring its link credit.
  FAULT: 0;

type
  TagIndex: scalarset(TAGS);
  Generation: 0..3;
  Rank: 0..TAGS-1;
  TagState: enum { FREE, ACTIVE, QUARANTINED };
  PortMode: enum { RUN, DRAIN, LINK_DOWN, RESET_DOWN };
  FlitKind: enum { DATA0, DATA1, ERROR_FLIT };
  MessageKind: enum {
    REQUEST, RESPONSE_CREDIT, READY_FALL, READY_RISE,
    FLIT, REQUEST_CREDIT, DRAINED
  };

  Tag: record
    state: TagState;
    generation: Generation;
    sent: boolean;
    first_arrived: boolean;
    second_arrived: boolean;
    error_arrived: boolean;
    timed_out: boolean;
    complete: boolean;
  end;

  Message: record
    kind: MessageKind;
    tag: TagIndex;
    generation: Generation;
    flit: FlitKind;
    count: 1..LINK_CREDITS;
    credit: boolean;
    live: boolean;
  end;

  Channel: record
    length: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of Message;
  end;

  LinkEntry: record
    generation: Generation;
    first_sent: boolean;
    live: boolean;
  end;

var
  -- partition
  mode: PortMode;
  enabled: boolean;
  drained: boolean;
  tags: array [TagIndex] of Tag;
  older: array [TagIndex] of array [TagIndex] of boolean;
  link_credits: 0..LINK_CREDITS;
  egress: boolean;

  -- router and merge
  router_count: 0..1;
  queue_credit_pending: boolean;
  merge_credits: 0..STAGING_DEPTH;
  skid: 0..SKID_DEPTH;
  staging: 0..STAGING_DEPTH;

  -- link layer
  link_up: boolean;
  link_response_credits: 0..RESPONSE_CREDITS;
  link_table: array [TagIndex] of LinkEntry;

  -- wires, partition to link and link to partition
  downstream: Channel;
  upstream: Channel;

  -- observers
  rank: array [TagIndex] of Rank;
  owed: 0..TAGS+1;
  resets_left: 0..1;
  enables_left: 0..1;

-- Channel helpers

procedure Push(var channel: Channel; message: Message);
begin
  assert channel.length < CHANNEL_DEPTH "model channel bound reached";
  channel.slot[channel.length] := message;
  channel.length := channel.length + 1;
end;

procedure Pop(var channel: Channel);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    if i + 1 < channel.length then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.length := channel.length - 1;
  undefine channel.slot[channel.length];
end;

procedure SendControl(var channel: Channel; kind: MessageKind);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  Push(channel, message);
end;

procedure SendCredit(var channel: Channel; kind: MessageKind; count: 1..LINK_CREDITS);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  message.count := count;
  Push(channel, message);
end;

-- Tag helpers

function AllArrived(t: TagIndex): boolean;
begin
  return tags[t].error_arrived | (tags[t].first_arrived & tags[t].second_arrived);
end;

function Received(t: TagIndex; flit: FlitKind): boolean;
begin
  if flit = DATA0 then return tags[t].first_arrived; else return tags[t].second_arrived; end;
end;

procedure MarkArrived(t: TagIndex; flit: FlitKind);
begin
  if flit = DATA0 then tags[t].first_arrived := true; else tags[t].second_arrived := true; end;
end;

function ResponseFlits(t: TagIndex): 1..2;
begin
  if tags[t].timed_out | tags[t].error_arrived then return 1; else return 2; end;
end;

function ActiveCount(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: TagIndex do
    if tags[t].state = ACTIVE then n := n + 1; end;
  end;
  return n;
end;

function InDownstream(t: TagIndex): boolean;
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < downstream.length & downstream.slot[i].kind = REQUEST
       & downstream.slot[i].tag = t then
      return true;
    end;
  end;
  return false;
end;

function LinkCount(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: TagIndex do
    if !isundefined(link_table[t].generation) then n := n + 1; end;
  end;
  return n;
end;

function Mentioned(t: TagIndex): boolean;
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < upstream.length & upstream.slot[i].kind = FLIT
       & upstream.slot[i].tag = t then
      return true;
    end;
  end;
  return InDownstream(t) | !isundefined(link_table[t].generation);
end;

-- End an incarnation: every message still naming this tag is stale from now on.
procedure Retire(t: TagIndex);
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < downstream.length & downstream.slot[i].kind = REQUEST
       & downstream.slot[i].tag = t then
      downstream.slot[i].live := false;
    end;
    if i < upstream.length & upstream.slot[i].kind = FLIT
       & upstream.slot[i].tag = t then
      upstream.slot[i].live := false;
    end;
  end;
  if !isundefined(link_table[t].generation) then
    link_table[t].live := false;
  end;
end;

-- Clear the leaving tag's row and column so that equal states compare equal.
procedure LeaveAgeOrder(t: TagIndex);
begin
  for u: TagIndex do
    if u != t & tags[u].state = ACTIVE & rank[u] > rank[t] then
      rank[u] := rank[u] - 1;
    end;
    older[t][u] := false;
    older[u][t] := false;
  end;
  undefine rank[t];
end;

procedure FreeTag(t: TagIndex);
var next: Generation;
begin
  next := (tags[t].generation + 1) % 4;
  Retire(t);
  undefine tags[t];
  tags[t].state := FREE;
  tags[t].generation := next;
end;

procedure Quarantine(t: TagIndex);
begin
  assert Mentioned(t) "quarantined tag waits for a flit that is not coming";
  tags[t].state := QUARANTINED;
  undefine tags[t].sent;
  undefine tags[t].timed_out;
  undefine tags[t].complete;
end;

-- Reset of the switch

procedure ResetSwitch();
begin
  for t: TagIndex do
    Retire(t);
    undefine tags[t];
    tags[t].state := FREE;
    tags[t].generation := 0;
    undefine rank[t];
  end;
  for t: TagIndex do
    for u: TagIndex do
      older[t][u] := false;
    end;
  end;
  enabled := true;
  link_credits := 0;
  egress := false;
  router_count := 0;
  queue_credit_pending := false;
  merge_credits := 0;
  skid := 0;
  staging := 0;
  owed := 0;
end;

startstate "reset"
begin
  undefine tags;
  undefine rank;
  undefine link_table;
  undefine downstream;
  undefine upstream;
  downstream.length := 0;
  upstream.length := 0;
  link_up := false;
  link_response_credits := 0;
  ResetSwitch();
  mode := RESET_DOWN;
  drained := true;
  resets_left := 1;
  enables_left := 1;
end;

-- Fabric and router

rule "router admits a read"
  mode = RUN & enabled & router_count = 0
==>
begin
  assert !egress "egress queue overrun";
  router_count := 1;
  egress := true;
  owed := owed + 1;
end;

-- The router holds its count at zero while up_ready is low, so a credit
-- returned in that time is dropped.
rule "router takes a queue credit"
  queue_credit_pending
==>
begin
  queue_credit_pending := false;
  if mode = RUN then
    assert router_count > 0 "queue credit without a flit";
    router_count := router_count - 1;
  end;
end;

-- Egress scheduler

ruleset t: TagIndex do
  rule "scheduler allocates a tag"
    mode = RUN & egress
    & link_credits > 0 & tags[t].state = FREE
  ==>
  begin
    assert !Mentioned(t) "tag index reused while a request still owns it";
    tags[t].state := ACTIVE;
    tags[t].sent := false;
    tags[t].first_arrived := false;
    tags[t].second_arrived := false;
    tags[t].error_arrived := false;
    tags[t].timed_out := false;
    tags[t].complete := false;
    for u: TagIndex do
      older[u][t] := u != t;
      older[t][u] := false;
    end;
    rank[t] := ActiveCount() - 1;
    link_credits := link_credits - 1;
    egress := false;
    queue_credit_pending := true;
  end;

  rule "request leaves on dn_req_flit"
    tags[t].state = ACTIVE & !tags[t].sent
  ==>
  var message: Message;
  begin
    tags[t].sent := true;
    undefine message;
    message.kind := REQUEST;
    message.tag := t;
    message.generation := tags[t].generation;
    message.live := true;
    Push(downstream, message);
  end;

  -- A double-bit error in a header word drops the request after it took its
  -- tag and link credit. Both go back at once and the requester's own
  -- timeout answers it.
  rule "request dropped on a header error"
    tags[t].state = ACTIVE & !tags[t].sent
  ==>
  begin
    LeaveAgeOrder(t);
    FreeTag(t);
    if FAULT != 5 then
      link_credits := link_credits + 1;
    end;
    owed := owed - 1;
  end;

  -- The timeout is far longer than the wire, so it fires only once the
  -- link layer holds the request.
  rule "tag times out"
    tags[t].state = ACTIVE & tags[t].sent & !tags[t].complete
    & !InDownstream(t)
  ==>
  begin
    tags[t].timed_out := true;
    tags[t].complete := true;
  end;
end;

-- Oldest-ready select

ruleset t: TagIndex do
  rule "select releases the oldest complete tag"
    tags[t].state = ACTIVE & tags[t].complete
    & skid + ResponseFlits(t) <= SKID_DEPTH
    & forall u: TagIndex do
        u = t | !(tags[u].state = ACTIVE & tags[u].complete & older[u][t])
      end
  ==>
  begin
    for u: TagIndex do
      if u != t & tags[u].state = ACTIVE & tags[u].complete then
        assert rank[u] > rank[t] "response left ahead of an older complete one";
      end;
    end;
    skid := skid + ResponseFlits(t);
    owed := owed - 1;
    LeaveAgeOrder(t);
    if tags[t].timed_out & !AllArrived(t) then
      Quarantine(t);
    else
      FreeTag(t);
    end;
  end;
end;

-- Merge staging

rule "skid flit enters merge staging"
  skid > 0 & merge_credits > 0
==>
begin
  assert staging < STAGING_DEPTH "merge staging overrun";
  skid := skid - 1;
  merge_credits := merge_credits - 1;
  staging := staging + 1;
end;

-- The partition drops merge credits while its link is down.
rule "merge grants a staging flit upward"
  staging > 0
==>
begin
  staging := staging - 1;
  if mode = RUN | mode = DRAIN then
    assert merge_credits < STAGING_DEPTH "merge credit overrun";
    merge_credits := merge_credits + 1;
  end;
end;

-- Partition takes a link message

rule "partition takes a link message"
  upstream.length > 0
==>
var message: Message;
var t: TagIndex;
begin
  message := upstream.slot[0];
  Pop(upstream);

  if message.kind = DRAINED then
    if FAULT != 2 then
      assert mode = LINK_DOWN | mode = RESET_DOWN "drain marker while the link is up";
      drained := true;
    end;

  elsif mode = LINK_DOWN | mode = RESET_DOWN then
    -- dropped, no credit returned

  elsif message.kind = REQUEST_CREDIT then
    assert link_credits + message.count <= LINK_CREDITS "link credit overrun";
    link_credits := link_credits + message.count;

  else
    assert message.kind = FLIT "unexpected message from the link";
    SendCredit(downstream, RESPONSE_CREDIT, 1);
    if message.credit then
      assert link_credits < LINK_CREDITS "link credit overrun";
      link_credits := link_credits + 1;
    end;
    t := message.tag;

    if tags[t].state = ACTIVE & tags[t].sent & !tags[t].timed_out
       & tags[t].generation = message.generation then
      assert message.live "stale flit accepted as good";
      if message.flit = ERROR_FLIT then
        tags[t].error_arrived := true;
        tags[t].complete := true;
      else
        assert !Received(t, message.flit) "flit index received twice";
        MarkArrived(t, message.flit);
        tags[t].complete := AllArrived(t);
      end;

    elsif ((tags[t].state = ACTIVE & tags[t].timed_out) | tags[t].state = QUARANTINED)
          & tags[t].generation = message.generation then
      -- late flit, dropped and counted as stale
      assert message.live "late flit from an earlier incarnation";
      if FAULT != 4 | tags[t].state = QUARANTINED then
        if message.flit = ERROR_FLIT then
          tags[t].error_arrived := true;
        else
          assert !Received(t, message.flit) "late flit index received twice";
          MarkArrived(t, message.flit);
        end;
      end;
      if tags[t].state = QUARANTINED & AllArrived(t) then
        FreeTag(t);
      end;

    else
      error "flit for no outstanding request";
    end;
  end;
end;

-- Port enable and link restart

rule "port disabled"
  enabled & enables_left > 0
==>
begin
  enabled := false;
end;

-- up_ready falls at once, so the router admits nothing and the scheduler
-- stops while open tags finish with dn_ready still high. A rise while the
-- link is already down is served by that down phase.
rule "port enabled again"
  !enabled
==>
begin
  enabled := true;
  enables_left := 0;
  if mode = RUN then
    mode := DRAIN;
    router_count := 0;
  end;
end;

-- Requests still queued are discarded without an answer from the switch,
-- so their requesters' own timeouts answer them.
rule "quiet port restarts its link"
  mode = DRAIN & !queue_credit_pending
  & forall t: TagIndex do tags[t].state != ACTIVE end
  & (FAULT = 3 | skid = 0 & merge_credits = STAGING_DEPTH)
==>
begin
  for t: TagIndex do
    if tags[t].state = QUARANTINED then
      FreeTag(t);
    end;
  end;
  if egress then
    egress := false;
    owed := owed - 1;
  end;
  if FAULT = 1 then
    mode := RUN;
  else
    mode := LINK_DOWN;
    drained := false;
    link_credits := 0;
    merge_credits := 0;
    SendControl(downstream, READY_FALL);
  end;
end;

-- The partition holds dn_ready low until the drain marker is back, which
-- stands for a low time at least as long as the link round trip. A queue
-- credit still on its way to the router arrives ahead of the rise of
-- up_ready, because both pass the same number of registers.
rule "partition raises its readies"
  (mode = LINK_DOWN | mode = RESET_DOWN) & (drained | FAULT = 2)
  & !queue_credit_pending
==>
begin
  merge_credits := STAGING_DEPTH;
  mode := RUN;
  drained := false;
  router_count := 0;
  SendControl(downstream, READY_RISE);
end;

rule "switch reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  if mode = RUN | mode = DRAIN then
    SendControl(downstream, READY_FALL);
    drained := false;
  end;
  mode := RESET_DOWN;
  ResetSwitch();
end;

-- Link layer

rule "link takes a partition message"
  downstream.length > 0
==>
var message: Message;
begin
  message := downstream.slot[0];
  Pop(downstream);

  if message.kind = REQUEST then
    assert link_up "request while dn_ready is low";
    assert LinkCount() < LINK_CREDITS "link credit overrun";
    assert isundefined(link_table[message.tag].generation) "two requests own one tag index";
    link_table[message.tag].generation := message.generation;
    link_table[message.tag].first_sent := false;
    link_table[message.tag].live := message.live;

  elsif message.kind = RESPONSE_CREDIT then
    assert link_up "response credit while dn_ready is low";
    assert link_response_credits + message.count <= RESPONSE_CREDITS "response credit overrun";
    link_response_credits := link_response_credits + message.count;

  elsif message.kind = READY_FALL then
    assert link_up "dn_ready fell twice";
    link_up := false;
    link_response_credits := 0;
    undefine link_table;
    SendControl(upstream, DRAINED);

  else
    -- the partition's initial response credits follow the rise at once
    assert message.kind = READY_RISE "unexpected message from the partition";
    assert !link_up "dn_ready rose twice";
    link_up := true;
    link_response_credits := RESPONSE_CREDITS;
    SendCredit(upstream, REQUEST_CREDIT, LINK_CREDITS);
  end;
end;

-- The last flit of a response carries the request credit back with it.
procedure LinkSend(t: TagIndex; flit: FlitKind; last: boolean);
var message: Message;
begin
  undefine message;
  message.kind := FLIT;
  message.tag := t;
  message.generation := link_table[t].generation;
  message.flit := flit;
  message.credit := last;
  message.live := link_table[t].live;
  link_response_credits := link_response_credits - 1;
  Push(upstream, message);
  if last then
    undefine link_table[t];
  end;
end;

ruleset t: TagIndex do
  rule "link sends the next response flit"
    link_up & !isundefined(link_table[t].generation) & link_response_credits > 0
  ==>
  begin
    if !link_table[t].first_sent then
      link_table[t].first_sent := true;
      LinkSend(t, DATA0, false);
    else
      LinkSend(t, DATA1, true);
    end;
  end;

  rule "link ends a response with an error flit"
    link_up & !isundefined(link_table[t].generation) & link_response_credits > 0
  ==>
  begin
    LinkSend(t, ERROR_FLIT, true);
  end;
end;

-- Properties

invariant "credits within their grants"
  link_credits + LinkCount() <= LINK_CREDITS
  & merge_credits + staging <= STAGING_DEPTH;

liveness "every request answered and every credit home"
  resets_left = 0 & enables_left = 0 & mode = RUN & enabled
  & !egress & owed = 0 & !queue_credit_pending
  & (forall t: TagIndex do tags[t].state = FREE end)
  & downstream.length = 0 & upstream.length = 0 & LinkCount() = 0
  & link_credits = LINK_CREDITS & link_response_credits = RESPONSE_CREDITS
  & merge_credits = STAGING_DEPTH & skid = 0;

-- Scenarios that must stay reachable

cover "late flit on its way to a quarantined tag"
  exists t: TagIndex do
    tags[t].state = QUARANTINED & !isundefined(link_table[t].generation)
  end;

cover "quarantined tag with one flit already in"
  exists t: TagIndex do tags[t].state = QUARANTINED & tags[t].first_arrived end;

cover "error flit replaces a held flit"
  exists t: TagIndex do
    tags[t].state = ACTIVE & !tags[t].timed_out
    & tags[t].first_arrived & tags[t].error_arrived
  end;

cover "younger response complete behind an older one"
  exists t: TagIndex do
    exists u: TagIndex do
      tags[t].state = ACTIVE & tags[t].complete
      & tags[u].state = ACTIVE & !tags[u].complete & older[u][t]
    end
  end;

cover "tag index on its fourth generation since reset"
  resets_left = 0
  & exists t: TagIndex do tags[t].state = ACTIVE & tags[t].generation = 3 end;

cover "restart pending with a quarantined tag"
  mode = DRAIN & exists t: TagIndex do tags[t].state = QUARANTINED end;

cover "stale flit in flight while the link is down"
  mode = LINK_DOWN
  & exists i: 0..CHANNEL_DEPTH-1 do
      i < upstream.length & upstream.slot[i].kind = FLIT & !upstream.slot[i].live
    end;

cover "reset while a link restart is in progress"
  mode = RESET_DOWN & resets_left = 0 & enables_left = 0 & !link_up & !drained
  & downstream.length = 0;
