-- Tag tracker and reorder buffer pipeline

const
  TAGS: 3;
  SKID_DEPTH: 6;
  MERGE_CREDITS: 1;

  -- Fault selects a broken variant. 0 is the design, 1 shrinks the skid
  -- buffer to four flits, 2 lets the select look at skid occupancy alone
  -- instead of the reservation, 3 ignores a flit in the input register in
  -- the cycle its tag times out.
  FAULT: 0;

type
  TagIndex: 0..TAGS-1;
  Rank: 0..TAGS-1;
  FlitIndex: 0..1;
  TagState: enum { FREE, WAITING, COMPLETE, SELECTED, QUARANTINED };

  Tag: record
    state: TagState;
    arrived: 0..2;
    error_arrived: boolean;
    timed_out: boolean;
  end;

  -- a read in the select register
  Read: record
    tag: TagIndex;
    index: FlitIndex;
    last: boolean;
    made: boolean;
  end;

  -- a flit past the macro read, known only by its place in its response
  Flit: enum { SINGLE, FIRST, SECOND };

  InputFlit: record
    tag: TagIndex;
    index: FlitIndex;
    is_error: boolean;
  end;

var
  -- tracker
  tags: array [TagIndex] of Tag;
  older: array [TagIndex] of array [TagIndex] of boolean;

  -- partition input register
  input: InputFlit;

  -- select register, macro output, read data register
  selected: Read;
  macro_out: Flit;
  read_data: Flit;

  -- skid buffer, head in the partition output register
  skid_count: 0..SKID_DEPTH;
  reserved: 0..SKID_DEPTH+6;
  merge_credits: 0..MERGE_CREDITS;

  -- environment and observers
  link_owed: array [TagIndex] of 0..2;
  row_valid: array [TagIndex] of array [FlitIndex] of boolean;
  rank: array [TagIndex] of Rank;
  second_due: boolean;

-- Helpers

function Skid(): 0..6;
begin
  if FAULT = 1 then return 4; else return SKID_DEPTH; end;
end;

function ResponseFlits(t: TagIndex): 1..2;
begin
  if tags[t].timed_out | tags[t].error_arrived then return 1; else return 2; end;
end;

function AgeCount(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: TagIndex do
    if tags[t].state = WAITING | tags[t].state = COMPLETE then n := n + 1; end;
  end;
  return n;
end;

function Oldest(t: TagIndex): boolean;
begin
  return tags[t].state = COMPLETE
         & forall u: TagIndex do
             u = t | !(tags[u].state = COMPLETE & older[u][t])
           end;
end;

function AnyTimedOut(): boolean;
begin
  return exists t: TagIndex do tags[t].state != FREE & tags[t].timed_out end;
end;

function LowestFree(): TagIndex;
begin
  for t: TagIndex do
    if tags[t].state = FREE then return t; end;
  end;
  error "no free tag";
end;

-- Clear the leaving tag's row and column so that equal states compare equal.
procedure LeaveAgeOrder(t: TagIndex);
begin
  for u: TagIndex do
    if u != t & (tags[u].state = WAITING | tags[u].state = COMPLETE)
       & rank[u] > rank[t] then
      rank[u] := rank[u] - 1;
    end;
    older[t][u] := false;
    older[u][t] := false;
  end;
  undefine rank[t];
end;

procedure FreeTag(t: TagIndex);
begin
  assert link_owed[t] = 0 & (isundefined(input.tag) | input.tag != t)
    "tag freed while a flit for it is still coming";
  undefine tags[t];
  tags[t].state := FREE;
end;

startstate "reset"
begin
  for t: TagIndex do
    undefine tags[t];
    tags[t].state := FREE;
    link_owed[t] := 0;
    row_valid[t][0] := false;
    row_valid[t][1] := false;
    for u: TagIndex do
      older[t][u] := false;
    end;
  end;
  undefine rank;
  undefine input;
  undefine selected;
  undefine macro_out;
  undefine read_data;
  skid_count := 0;
  reserved := 0;
  merge_credits := MERGE_CREDITS;
  second_due := false;
end;

-- One clock cycle. The ruleset picks this cycle's inputs, which are the
-- link flit on dn_rsp_flit, a timeout, an allocation by the egress scheduler
-- and a merge credit pulse. A tag index of TAGS stands for no flit or no
-- timeout.

ruleset arrival: 0..TAGS; arrival_error: boolean;
        timeout: 0..TAGS; allocate: boolean; credit: boolean do
rule "clock"
  (arrival = TAGS | link_owed[arrival] > 0)
  & (arrival < TAGS | !arrival_error)
  & (timeout = TAGS | tags[timeout].state = WAITING & !AnyTimedOut())
  & (!allocate | exists t: TagIndex do tags[t].state = FREE end)
  & (!credit | merge_credits < MERGE_CREDITS)
==>
var next_input: InputFlit;
var next_selected: Read;
var choice: TagIndex;
var chosen: boolean;
var port_free: boolean;
var fresh: TagIndex;
var t: TagIndex;
var reserved_before: 0..SKID_DEPTH+6;
var skid_before: 0..SKID_DEPTH;
begin
  -- registered values that this cycle's decisions use
  reserved_before := reserved;
  skid_before := skid_count;
  if allocate then
    fresh := LowestFree();
  end;

  -- link flit captured into the input register
  undefine next_input;
  if arrival < TAGS then
    next_input.tag := arrival;
    next_input.is_error := arrival_error;
    if arrival_error then
      next_input.index := 0;
      link_owed[arrival] := 0;
    else
      next_input.index := 2 - link_owed[arrival];
      link_owed[arrival] := link_owed[arrival] - 1;
    end;
  end;

  -- skid head leaves on a merge credit
  if skid_count > 0 & merge_credits > 0 then
    skid_count := skid_count - 1;
    reserved := reserved - 1;
    merge_credits := merge_credits - 1;
  end;

  -- read data register enters the skid buffer
  if !isundefined(read_data) then
    assert skid_count < Skid() "skid buffer overflow";
    if second_due then
      assert read_data = SECOND "first flit without its second";
    else
      assert read_data != SECOND "second flit without its first";
    end;
    second_due := read_data = FIRST;
    skid_count := skid_count + 1;
  end;
  if isundefined(macro_out) then
    undefine read_data;
  else
    read_data := macro_out;
  end;

  -- macro read of the select register's row
  undefine macro_out;
  if !isundefined(selected.tag) then
    if !selected.made then
      assert row_valid[selected.tag][selected.index] "row read before its flit was written";
    end;

    -- Forget the rows after the last read, so that equal states compare
    -- equal. The tag was released a cycle earlier or in this one.
    if selected.last then
      row_valid[selected.tag][0] := false;
      row_valid[selected.tag][1] := false;
    end;
    if selected.last & selected.index = 0 then
      macro_out := SINGLE;
    elsif selected.last then
      macro_out := SECOND;
    else
      macro_out := FIRST;
    end;
  end;

  -- oldest-ready select, from the registered tracker and reservation
  port_free := isundefined(selected.tag) | selected.last;
  chosen := false;
  for u: TagIndex do
    if port_free & Oldest(u) then
      choice := u;
      chosen := true;
    end;
  end;
  if chosen then
    if FAULT = 2 then
      chosen := skid_before + ResponseFlits(choice) <= Skid();
    else
      chosen := reserved_before + ResponseFlits(choice) <= Skid();
    end;
    -- The skid buffer holds at most one flit while merge credits keep
    -- coming, so a stall with less than two there costs full rate.
    assert chosen | skid_before >= 2 "reservation stalls the select at full rate";
  end;

  undefine next_selected;
  if !isundefined(selected.tag) & !selected.last then
    next_selected := selected;
    next_selected.index := 1;
    next_selected.last := true;
  elsif chosen then
    for u: TagIndex do
      if u != choice & tags[u].state = COMPLETE then
        assert rank[u] > rank[choice] "response selected ahead of an older complete one";
      end;
    end;
    next_selected.tag := choice;
    next_selected.index := 0;
    next_selected.last := ResponseFlits(choice) = 1;
    next_selected.made := tags[choice].timed_out;
    reserved := reserved + ResponseFlits(choice);
  end;

  -- quarantined tag whose flits are all in is freed
  for u: TagIndex do
    if tags[u].state = QUARANTINED & (tags[u].arrived = 2 | tags[u].error_arrived) then
      FreeTag(u);
    end;
  end;

  -- tracker takes the input register, ahead of a timeout in the same cycle
  if !isundefined(input.tag) & !(FAULT = 3 & timeout = input.tag) then
    t := input.tag;
    if tags[t].state = WAITING then
      if input.is_error then
        row_valid[t][0] := true;
        tags[t].error_arrived := true;
        tags[t].state := COMPLETE;
      else
        assert !row_valid[t][input.index] "row overwritten before it was read";
        row_valid[t][input.index] := true;
        tags[t].arrived := tags[t].arrived + 1;
        if tags[t].arrived = 2 then
          tags[t].state := COMPLETE;
        end;
      end;
    elsif tags[t].state != FREE & tags[t].timed_out then
      -- late flit, counted but not written
      if input.is_error then
        tags[t].error_arrived := true;
      else
        tags[t].arrived := tags[t].arrived + 1;
      end;
    else
      error "flit for no outstanding request";
    end;
  end;
  input := next_input;

  -- timeout counter fires unless the flit completed the tag
  if timeout < TAGS then
    if tags[timeout].state = WAITING then
      tags[timeout].timed_out := true;
      tags[timeout].state := COMPLETE;
    end;
  end;

  -- tag released in the cycle after its selection
  if !isundefined(selected.tag) & selected.index = 0 then
    t := selected.tag;
    if tags[t].timed_out then
      tags[t].state := QUARANTINED;
    else
      FreeTag(t);
    end;
  end;

  -- chosen tag leaves the age order
  if chosen then
    LeaveAgeOrder(choice);
    tags[choice].state := SELECTED;
  end;
  selected := next_selected;

  -- egress scheduler allocates the lowest free tag
  if allocate then
    t := fresh;
    tags[t].state := WAITING;
    tags[t].arrived := 0;
    tags[t].error_arrived := false;
    tags[t].timed_out := false;
    row_valid[t][0] := false;
    row_valid[t][1] := false;
    for u: TagIndex do
      older[u][t] := u != t & (tags[u].state = WAITING | tags[u].state = COMPLETE);
      older[t][u] := false;
    end;
    rank[t] := AgeCount() - 1;
    link_owed[t] := 2;
  end;

  -- merge credit pulse
  if credit then
    merge_credits := merge_credits + 1;
  end;
end;
end;

-- Properties

invariant "reservation covers every flit in flight"
  reserved = skid_count
             + (isundefined(read_data) ? 0 : 1)
             + (isundefined(macro_out) ? 0 : 1)
             + (isundefined(selected.tag) ? 0 : (selected.last ? 1 : 2));

invariant "quarantined tag waits for a flit that is still coming"
  forall t: TagIndex do
    tags[t].state != QUARANTINED | tags[t].arrived = 2 | tags[t].error_arrived
    | link_owed[t] > 0 | (!isundefined(input.tag) & input.tag = t)
  end;

liveness "every tag freed and every flit gone"
  skid_count = 0 & reserved = 0 & isundefined(input.tag)
  & forall t: TagIndex do tags[t].state = FREE end;

-- Scenarios that must stay reachable

cover "full rate with a read waiting"
  !isundefined(selected.tag) & selected.last
  & !isundefined(macro_out) & !isundefined(read_data) & skid_count = 1
  & exists t: TagIndex do tags[t].state = COMPLETE & ResponseFlits(t) = 2 end;

cover "skid buffer full"
  skid_count = SKID_DEPTH;

cover "late flit for a tag being read"
  exists t: TagIndex do
    tags[t].state = SELECTED & tags[t].timed_out
    & !isundefined(input.tag) & input.tag = t
  end;

cover "quarantined tag"
  exists t: TagIndex do tags[t].state = QUARANTINED end;

cover "error flit replaced a held flit"
  exists t: TagIndex do
    tags[t].state = COMPLETE & tags[t].error_arrived & tags[t].arrived = 1
  end;
