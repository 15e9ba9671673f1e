-- Samarskite-PMU migration messages: one page on one remap slot

const
  -- 0 is the design, the other values are the broken variants of make broken
  VARIANT : 0;

  LINES : 2;
  ENTRIES : 2;
  QUEUE_DEPTH : 1;
  RESPONSE_DEPTH : 2;
  DUPLICATES : 1;

type
  PageId : enum { PageP, PageQ };
  Line : 0 .. LINES - 1;
  Entry : scalarset(ENTRIES);
  Generation : 0 .. 1;
  Count : 0 .. 2;
  PageState : enum { Host, Migrating, Remapped };
  LineState : enum { Device, Shared, Owned };
  Phase : enum { Free, Waiting, Draining, Copying };
  SnoopOp : enum { Read, Own, Release };
  SnoopStage : enum { SnoopIdle, SnoopAnswered };
  HostCopy : enum { NoCopy, SharedCopy, OwnedCopy };
  CacheLine : enum { Absent, HostLine, DeviceShared, DeviceWritable };
  Status : enum { Good, Failed };

  TrackerEntry : record
    phase : Phase;
    page : PageId;
    generation : Generation;
    issued : array [Line] of boolean;
    drained : array [Line] of boolean;
    host_copy : array [Line] of boolean;
  end;

  Response : record
    line : Line;
    page_state : PageState;
    line_state : LineState;
    install : boolean;
  end;

  DrainRegister : record
    valid : boolean;
    page : PageId;
    line : Line;
    entry : Entry;
    generation : Generation;
  end;

  CopyCommand : record
    valid : boolean;
    page : PageId;
  end;

var
  -- unit: remap slot shared by both pages
  remap_valid : boolean;
  remap_page : PageId;
  line_state : array [Line] of LineState;
  slot_busy : boolean;

  -- unit: hot-page queue and tracker
  queue : array [0 .. QUEUE_DEPTH - 1] of PageId;
  queue_count : 0 .. QUEUE_DEPTH;
  tracker : array [Entry] of TrackerEntry;

  -- unit: drain sequencer
  sequencer_busy : boolean;
  sequencer_entry : Entry;
  sequencer_line : Line;
  drain_register : DrainRegister;

  -- unit: lookup responses not yet left
  responses : array [0 .. RESPONSE_DEPTH - 1] of Response;
  response_count : 0 .. RESPONSE_DEPTH;

  -- returns from the neighbours, counted by entry, generation and line
  acks : array [Entry] of array [Generation] of array [Line] of Count;
  copy_commands : array [Entry] of array [Generation] of CopyCommand;
  completions : array [Entry] of array [Generation] of array [Status] of Count;
  duplicates_left : 0 .. DUPLICATES;

  -- L2 slice, lines of page P only
  cache : array [Line] of CacheLine;
  lookup_pending : array [Line] of boolean;

  -- host
  host : array [Line] of HostCopy;
  snoop_stage : SnoopStage;
  snoop_line : Line;
  snoop_op : SnoopOp;
  answer_state : PageState;
  answer_retry : boolean;

  -- checker state, not in the design
  drained_in_l2 : array [Line] of boolean;
  copy_made : boolean;

-- Page state at a match

function page_state(page : PageId) : PageState;
begin
  if remap_valid then
    if remap_page = page then
      return Remapped;
    end;
  end;
  for e : Entry do
    if tracker[e].phase != Free then
      if tracker[e].page = page then
        return Migrating;
      end;
    end;
  end;
  return Host;
end;

function migrating_entry(page : PageId) : Entry;
begin
  for e : Entry do
    if tracker[e].phase != Free then
      if tracker[e].page = page then
        return e;
      end;
    end;
  end;
  error "page has no tracker entry";
end;

function install_response_waiting(page : PageId; line : Line) : boolean;
begin
  if page != PageP then
    return false;
  end;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < response_count then
      if responses[i].line = line & responses[i].install then
        return true;
      end;
    end;
  end;
  return false;
end;

function is_device_line(c : CacheLine) : boolean;
begin
  return c = DeviceShared | c = DeviceWritable;
end;

procedure free_entry(e : Entry);
begin
  tracker[e].phase := Free;
  undefine tracker[e].page;
  undefine tracker[e].issued;
  undefine tracker[e].drained;
  undefine tracker[e].host_copy;
end;

-- Start

ruleset first : HostCopy; second : HostCopy do
startstate "host may hold copies from before"
begin
  remap_valid := false;
  undefine remap_page;
  undefine line_state;
  slot_busy := false;

  undefine queue;
  queue_count := 0;
  for e : Entry do
    tracker[e].generation := 0;
    free_entry(e);
  end;

  sequencer_busy := false;
  undefine sequencer_entry;
  undefine sequencer_line;
  drain_register.valid := false;
  undefine drain_register.page;
  undefine drain_register.line;
  undefine drain_register.entry;
  undefine drain_register.generation;

  undefine responses;
  response_count := 0;

  for e : Entry do
    for g : Generation do
      for l : Line do
        acks[e][g][l] := 0;
      end;
      copy_commands[e][g].valid := false;
      undefine copy_commands[e][g].page;
      for s : Status do
        completions[e][g][s] := 0;
      end;
    end;
  end;
  duplicates_left := DUPLICATES;

  for l : Line do
    cache[l] := Absent;
    lookup_pending[l] := false;
    drained_in_l2[l] := false;
  end;

  host[0] := first;
  host[1] := second;
  snoop_stage := SnoopIdle;
  undefine snoop_line;
  undefine snoop_op;
  undefine answer_state;
  undefine answer_retry;

  copy_made := false;
end;
end;

-- Nomination and allocation

ruleset page : PageId do
rule "page nominated"
  queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count] := page;
  queue_count := queue_count + 1;
end;
end;

ruleset e : Entry do
rule "tracker takes queue head"
  queue_count > 0 & tracker[e].phase = Free
==>
var page : PageId;
begin
  page := queue[0];
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  if slot_busy & VARIANT != 5 then
    cover remap_valid & remap_page != page "page refused for a slot held by the other page";
    cover page_state(page) = Migrating "page queued again while migrating";
  else
    tracker[e].phase := Waiting;
    tracker[e].page := page;
    tracker[e].generation := 1 - tracker[e].generation;
    for l : Line do
      tracker[e].issued[l] := false;
      tracker[e].drained[l] := false;
      tracker[e].host_copy[l] := true;
    end;
    slot_busy := true;

    -- A return may be at most one allocation late. Anything still in flight
    -- with the new generation is two allocations old and has, by the
    -- neighbours' contract, arrived before now.
    if VARIANT != 4 then
      for l : Line do
        acks[e][tracker[e].generation][l] := 0;
      end;
      for s : Status do
        completions[e][tracker[e].generation][s] := 0;
      end;
    end;
  end;
end;
end;

-- Drain sequencer

ruleset e : Entry do
rule "sequencer starts page"
  !sequencer_busy & tracker[e].phase = Waiting
==>
begin
  sequencer_busy := true;
  sequencer_entry := e;
  sequencer_line := 0;
  tracker[e].phase := Draining;
end;
end;

rule "sequencer issues line"
  sequencer_busy & !drain_register.valid
==>
begin
  alias entry : tracker[sequencer_entry] do
    entry.issued[sequencer_line] := true;
    drain_register.valid := true;
    drain_register.page := entry.page;
    drain_register.line := sequencer_line;
    drain_register.entry := sequencer_entry;
    drain_register.generation := entry.generation;
  end;
  if sequencer_line = LINES - 1 then
    sequencer_busy := false;
    undefine sequencer_entry;
    undefine sequencer_line;
  else
    sequencer_line := sequencer_line + 1;
  end;
end;

-- The L2 takes lookup responses and drain commands in the order they leave,
-- so each is applied to the cache as it leaves.
rule "drain command leaves"
  drain_register.valid
  & (VARIANT = 1 | !install_response_waiting(drain_register.page, drain_register.line))
==>
begin
  alias line : drain_register.line;
        entry : drain_register.entry;
        generation : drain_register.generation do
    if drain_register.page = PageP then
      if is_device_line(cache[line]) then
        error "drain of a line held at its device frame";
      end;
      cache[line] := Absent;
      drained_in_l2[line] := true;
    end;
    assert acks[entry][generation][line] < 2 "acknowledgement overflow";
    acks[entry][generation][line] := acks[entry][generation][line] + 1;
  end;
  drain_register.valid := false;
  undefine drain_register.page;
  undefine drain_register.line;
  undefine drain_register.entry;
  undefine drain_register.generation;
end;

ruleset e : Entry; g : Generation; l : Line do
rule "unit takes acknowledgement"
  acks[e][g][l] > 0
==>
begin
  acks[e][g][l] := acks[e][g][l] - 1;
  if tracker[e].phase != Free then
    if tracker[e].generation = g & tracker[e].issued[l] & !tracker[e].drained[l] then
      tracker[e].drained[l] := true;
    else
      cover tracker[e].generation != g "acknowledgement of the previous allocation dropped";
      cover tracker[e].generation = g & tracker[e].drained[l] "repeated acknowledgement dropped";
    end;
  end;
end;
end;

-- Copy and commit

ruleset e : Entry do
rule "copy command leaves"
  tracker[e].phase = Draining & forall l : Line do tracker[e].drained[l] end
==>
begin
  assert !copy_commands[e][tracker[e].generation].valid "second copy command in flight";
  copy_commands[e][tracker[e].generation].valid := true;
  copy_commands[e][tracker[e].generation].page := tracker[e].page;
  tracker[e].phase := Copying;
end;
end;

ruleset e : Entry; g : Generation; s : Status do
rule "unit takes completion"
  completions[e][g][s] > 0
==>
var page : PageId;
begin
  completions[e][g][s] := completions[e][g][s] - 1;
  if tracker[e].phase = Copying & tracker[e].generation = g then
    page := tracker[e].page;
    if s = Good then
      cover page = PageP & exists l : Line do tracker[e].host_copy[l] & host[l] != NoCopy end
        "host copy merged at commit";
      remap_valid := true;
      remap_page := page;
      for l : Line do
        if tracker[e].host_copy[l] & VARIANT != 2 then
          line_state[l] := Shared;
        else
          line_state[l] := Device;
        end;
      end;
    else
      cover page = PageP "migration ended by a copy error";
      slot_busy := false;
      if page = PageP then
        copy_made := false;
      end;
    end;
    if page = PageP then
      for l : Line do
        drained_in_l2[l] := false;
      end;
    end;
    free_entry(e);
  else
    cover tracker[e].phase = Copying "completion of the previous allocation dropped";
    cover tracker[e].phase != Copying "completion without a copy outstanding dropped";
  end;
end;
end;

-- Release by software

ruleset page : PageId do
rule "software releases page"
  remap_valid & remap_page = page
  & (page = PageQ
     | forall l : Line do !is_device_line(cache[l]) & (VARIANT = 6 | !lookup_pending[l]) end)
==>
begin
  remap_valid := false;
  undefine remap_page;
  undefine line_state;
  slot_busy := false;
  if page = PageP then
    copy_made := false;
  end;
end;
end;

-- Lookup, matched as the L2 sends it

ruleset line : Line do
rule "L2 looks up line"
  cache[line] = Absent & !lookup_pending[line] & response_count < RESPONSE_DEPTH
==>
var response : Response;
    state : PageState;
begin
  lookup_pending[line] := true;
  state := page_state(PageP);
  response.line := line;
  response.page_state := state;
  switch state
  case Host:
    response.line_state := Device;
    response.install := true;
  case Migrating:
    response.line_state := Device;
    response.install := !tracker[migrating_entry(PageP)].issued[line];
    cover !response.install "lookup answered install 0 after its drain issued";
  case Remapped:
    response.line_state := line_state[line];
    response.install := line_state[line] != Owned;
  end;
  responses[response_count] := response;
  response_count := response_count + 1;
end;
end;

rule "lookup response leaves"
  response_count > 0
==>
begin
  alias response : responses[0] do
    if !lookup_pending[response.line] then
      error "lookup response the L2 did not ask for";
    end;
    lookup_pending[response.line] := false;
    if response.install then
      assert cache[response.line] = Absent "install over a present line";
      if response.page_state = Remapped then
        if response.line_state = Device then
          cache[response.line] := DeviceWritable;
        else
          cache[response.line] := DeviceShared;
        end;
      else
        assert !drained_in_l2[response.line] "line installed in the L2 after its drain";
        cache[response.line] := HostLine;
      end;
    elsif response.page_state = Migrating & VARIANT = 3 then
      -- uncached write to host memory on install 0
      assert !copy_made "GPU write to host memory after the copy was made";
    end;
  end;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- Snoop, matched as the host sends it

ruleset l : Line; op : SnoopOp do
rule "host sends snoop"
  snoop_stage = SnoopIdle
  & ((op = Read & host[l] = NoCopy)
     | (op = Own & host[l] != OwnedCopy)
     | (op = Release & host[l] != NoCopy))
==>
var state : PageState;
    e : Entry;
begin
  if op = Release then
    host[l] := NoCopy;
  end;
  snoop_line := l;
  snoop_op := op;

  state := page_state(PageP);
  answer_state := state;
  answer_retry := false;
  switch state
  case Host:
  case Migrating:
    e := migrating_entry(PageP);
    switch snoop_op
    case Read:
      cover !tracker[e].host_copy[snoop_line] "read snoop sets a cleared host-copy bit";
      tracker[e].host_copy[snoop_line] := true;
    case Own:
      answer_retry := true;
    case Release:
      tracker[e].host_copy[snoop_line] := false;
    end;
  case Remapped:
    switch snoop_op
    case Read:
      if line_state[snoop_line] = Device then
        line_state[snoop_line] := Shared;
      end;
    case Own:
      line_state[snoop_line] := Owned;
    case Release:
      line_state[snoop_line] := Device;
    end;
  end;
  snoop_stage := SnoopAnswered;
end;
end;

-- L2 slice

ruleset l : Line do
rule "L2 evicts line"
  cache[l] != Absent
==>
begin
  cache[l] := Absent;
end;
end;

ruleset e : Entry; g : Generation; l : Line do
rule "L2 repeats acknowledgement"
  duplicates_left > 0 & acks[e][g][l] = 1
==>
begin
  acks[e][g][l] := 2;
  duplicates_left := duplicates_left - 1;
end;
end;

-- Copy engine

ruleset e : Entry; g : Generation; s : Status do
rule "copy engine copies page"
  copy_commands[e][g].valid & (VARIANT = 8 | snoop_stage != SnoopAnswered) & completions[e][g][s] < 2
==>
begin
  if copy_commands[e][g].page = PageP then
    for l : Line do
      assert cache[l] != HostLine "line left in the L2 when the copy is made";
      -- coherent read of the host's caches
      if host[l] = OwnedCopy then
        host[l] := SharedCopy;
      end;
    end;
    copy_made := true;
  end;
  copy_commands[e][g].valid := false;
  undefine copy_commands[e][g].page;
  completions[e][g][s] := completions[e][g][s] + 1;
end;

rule "copy engine repeats completion"
  duplicates_left > 0 & completions[e][g][s] = 1
==>
begin
  completions[e][g][s] := 2;
  duplicates_left := duplicates_left - 1;
end;
end;

-- Host

-- The host link holds its recall of an L2 line while the L2 has a lookup of
-- that line outstanding, as an L2 does for any fill in flight.
rule "host takes snoop response"
  snoop_stage = SnoopAnswered & (VARIANT = 7 | !lookup_pending[snoop_line])
==>
begin
  switch snoop_op
  case Read:
    if answer_retry then
      error "read snoop answered with retry";
    end;
    host[snoop_line] := SharedCopy;
    if cache[snoop_line] = DeviceWritable then
      cache[snoop_line] := DeviceShared;
    end;
  case Own:
    if answer_retry then
      if answer_state != Migrating then
        error "own snoop refused outside migration";
      end;
    else
      host[snoop_line] := OwnedCopy;
      cache[snoop_line] := Absent;
    end;
  case Release:
    if answer_retry then
      error "release snoop answered with retry";
    end;
  end;
  snoop_stage := SnoopIdle;
  undefine snoop_line;
  undefine snoop_op;
  undefine answer_state;
  undefine answer_retry;
end;

-- Ownership

invariant "one page per remap slot"
  !(page_state(PageP) != Host & page_state(PageQ) != Host);

invariant "page in one tracker entry at most"
  forall a : Entry do forall b : Entry do
    a = b | tracker[a].phase = Free | tracker[b].phase = Free | tracker[a].page != tracker[b].page
  end end;

invariant "slot vector matches slot"
  slot_busy = (remap_valid | exists e : Entry do tracker[e].phase != Free end);

invariant "host holds no copy of a line the GPU may write"
  forall l : Line do cache[l] != DeviceWritable | host[l] = NoCopy end;

invariant "host copy never recorded device"
  page_state(PageP) != Remapped
  | forall l : Line do host[l] = NoCopy | line_state[l] != Device end;

invariant "host owns only a line recorded owned"
  page_state(PageP) != Remapped
  | forall l : Line do host[l] != OwnedCopy | line_state[l] = Owned end;

-- Data

invariant "no host-address line of a remapped page in the L2"
  page_state(PageP) != Remapped | forall l : Line do cache[l] != HostLine end;

invariant "device line only while remapped"
  page_state(PageP) = Remapped | forall l : Line do !is_device_line(cache[l]) end;

-- Races reached

cover "drain command waits for an install-1 response"
  drain_register.valid & install_response_waiting(drain_register.page, drain_register.line);

cover "recall waits for a lookup in flight"
  snoop_stage = SnoopAnswered & lookup_pending[snoop_line];

cover "copy waits for a snoop the unit has answered"
  snoop_stage = SnoopAnswered
  & exists e : Entry do exists g : Generation do copy_commands[e][g].valid end end;

-- Progress

liveness "every migration finishes or ends in error"
  forall e : Entry do tracker[e].phase = Free end;

liveness "every lookup is answered"
  forall l : Line do !lookup_pending[l] end;

liveness "every snoop is answered"
  snoop_stage = SnoopIdle;
