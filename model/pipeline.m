-- Samarskite-PMU table bank and its two lookup pipes, one clock per rule

const
  -- 0 is the design, the other values are the broken variants of make broken
  VARIANT : 0;

  -- 1 counts latency with stalling ports and one kind of snoop,
  -- 0 follows line states with every snoop and ports always ready
  TIMING : 1;

  SKID_DEPTH : 2;
  RESPONSE_DEPTH : 3;
  -- a port is ready only while its pipe holds at most ITEM_LIMIT requests
  ITEM_LIMIT : 3;
  BUFFER_DEPTH : 2;
  -- the data run waits less for writes, which traffic already places anywhere
  WRITE_PATIENCE : TIMING * 6 + 2;
  WRITE_LIMIT : WRITE_PATIENCE + 3;
  BOUND : 5;

type
  Pipe : enum { L2Pipe, SnoopPipe };
  PageId : enum { PageP, PageR };
  Line : 0 .. 1;
  Target : enum { TargetP0, TargetP1, TargetR0 };
  Op : enum { Lookup, Read, Own, Release };
  SnoopOp : enum { SnoopRead, SnoopOwn, SnoopRelease };
  Age : 0 .. BOUND;
  LineState : enum { Device, Shared, Owned };
  PageState : enum { Host, Migrating, Remapped };
  Word : array [Line] of LineState;
  Write : enum { NoWrite, CommitWrite, ReleaseWrite, WriteBack };
  Event : enum { Quiet, Allocate, Complete, ReleaseRequest };
  Slot : 0 .. BUFFER_DEPTH - 1;
  SkidIndex : 0 .. SKID_DEPTH - 1;
  ResponseIndex : 0 .. RESPONSE_DEPTH - 1;

  Request : record
    page : PageId;
    line : Line;
    op : Op;
    waited : boolean;
    age : Age;
  end;

  BufferEntry : record
    valid : boolean;
    page : PageId;
    word : Word;
  end;

var
  -- request inputs, skid buffers with registered ready
  input_ready : array [Pipe] of boolean;
  skid : array [Pipe] of array [SkidIndex] of Request;
  skid_count : array [Pipe] of 0 .. SKID_DEPTH;
  -- lost arbitration, used by variant 6 only
  lost : array [Pipe] of boolean;
  conflict_before : boolean;

  -- read issued last cycle, matched this cycle
  reading_valid : array [Pipe] of boolean;
  reading : array [Pipe] of Request;

  -- match register, only in the four-register variant
  matched_valid : array [Pipe] of boolean;
  matched_age : array [Pipe] of Age;

  -- response buffers, head drives the port
  responses : array [Pipe] of array [ResponseIndex] of Age;
  response_count : array [Pipe] of 0 .. RESPONSE_DEPTH;

  -- table bank: page P's remap and line-state words, page R always remapped
  remapped : boolean;
  table_word : Word;
  table_word_r : Word;

  -- tracker entry of page P
  tracker_valid : boolean;
  host_copy : array [Line] of boolean;

  -- writes waiting for the bank
  commit_pending : boolean;
  release_pending : boolean;
  write_wait : 0 .. WRITE_LIMIT;
  inputs_closed : boolean;

  commit_register_valid : boolean;
  commit_register_word : Word;

  -- registered snoop update and line-state write buffer
  update_valid : boolean;
  update_page : PageId;
  update_word : Word;
  buffer : array [Slot] of BufferEntry;

  -- checker state, not in the design
  reference_word : Word;
  reference_word_r : Word;
  reference_host_copy : array [Line] of boolean;

-- Page state and line-state word as a match stage sees them

function page_state(page : PageId) : PageState;
begin
  if page = PageR then
    return Remapped;
  end;
  if tracker_valid then
    return Migrating;
  end;
  if commit_register_valid | remapped then
    return Remapped;
  end;
  return Host;
end;

function view_word(page : PageId; bypass : boolean) : Word;
var word : Word;
begin
  if page = PageP & commit_register_valid then
    return commit_register_word;
  end;
  if page = PageP then
    word := table_word;
  else
    word := table_word_r;
  end;
  for s : Slot do
    if buffer[s].valid then
      if buffer[s].page = page then
        word := buffer[s].word;
      end;
    end;
  end;
  -- bypass from the registered update, newest of all
  if update_valid & bypass then
    if update_page = page then
      word := update_word;
    end;
  end;
  return word;
end;

function occupancy(p : Pipe) : 0 .. RESPONSE_DEPTH + 2;
var count : 0 .. RESPONSE_DEPTH + 2;
begin
  count := response_count[p];
  if reading_valid[p] then
    count := count + 1;
  end;
  if matched_valid[p] then
    count := count + 1;
  end;
  return count;
end;

-- requests of a pipe from its skid buffer to its response port
function items(p : Pipe) : 0 .. SKID_DEPTH + RESPONSE_DEPTH + 2;
begin
  return skid_count[p] + occupancy(p);
end;

function buffer_slot(page : PageId) : 0 .. BUFFER_DEPTH;
begin
  for s : Slot do
    if buffer[s].valid then
      if buffer[s].page = page then
        return s;
      end;
    end;
  end;
  return BUFFER_DEPTH;
end;

function free_slots() : 0 .. BUFFER_DEPTH;
var count : 0 .. BUFFER_DEPTH;
begin
  count := 0;
  for s : Slot do
    if !buffer[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function view_line(page : PageId; line : Line) : LineState;
var word : Word;
begin
  word := view_word(page, true);
  return word[line];
end;

function reference_line(page : PageId; line : Line) : LineState;
begin
  if page = PageP then
    return reference_word[line];
  end;
  return reference_word_r[line];
end;

-- A snoop in flight to a page with no buffer entry may need a new entry.
function snoop_in_flight(page : PageId) : boolean;
begin
  if buffer_slot(page) < BUFFER_DEPTH then
    return false;
  end;
  if update_valid then
    if update_page = page then
      return true;
    end;
  end;
  if reading_valid[SnoopPipe] then
    if reading[SnoopPipe].page = page then
      return true;
    end;
  end;
  for i : SkidIndex do
    if i < skid_count[SnoopPipe] then
      if skid[SnoopPipe][i].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function apply_snoop(state : LineState; op : Op) : LineState;
begin
  switch op
  case Read:
    if state = Device then
      return Shared;
    end;
    return state;
  case Own:
    return Owned;
  case Release:
    return Device;
  else
    error "lookup applied as a snoop";
  end;
end;

procedure bump(var age : Age);
begin
  if TIMING = 1 then
    assert age < BOUND "response later than the bound";
    age := age + 1;
  end;
end;

-- Start

startstate "after reset"
begin
  for p : Pipe do
    input_ready[p] := true;
    undefine skid[p];
    skid_count[p] := 0;
    lost[p] := false;
    reading_valid[p] := false;
    undefine reading[p];
    matched_valid[p] := false;
    undefine matched_age[p];
    undefine responses[p];
    response_count[p] := 0;
  end;
  conflict_before := false;

  remapped := false;
  undefine table_word;
  for l : Line do
    table_word_r[l] := Device;
  end;
  tracker_valid := false;
  undefine host_copy;

  commit_pending := false;
  release_pending := false;
  write_wait := 0;
  inputs_closed := false;
  commit_register_valid := false;
  undefine commit_register_word;

  update_valid := false;
  undefine update_page;
  undefine update_word;
  for s : Slot do
    buffer[s].valid := false;
    undefine buffer[s].page;
    undefine buffer[s].word;
  end;

  undefine reference_word;
  reference_word_r := table_word_r;
  undefine reference_host_copy;
end;

-- One clock

ruleset lookup_valid : boolean;
        snoop_valid : boolean; snoop_target : Target; snoop_op : SnoopOp;
        lookup_ready : boolean; snoop_ready : boolean; event : Event do
rule "clock"
  (snoop_valid | (snoop_target = TargetP0 & snoop_op = SnoopRead))
  & (TIMING = 0 | (snoop_target = TargetP0 & snoop_op = SnoopRead))
  & (snoop_target != TargetR0 | snoop_op = SnoopRead)
  & (snoop_target != TargetP0 | snoop_op != SnoopOwn)
  & (snoop_target != TargetP1 | snoop_op != SnoopRead)
  & (TIMING = 1 | (lookup_ready & snoop_ready))
  & (event != Allocate | (!tracker_valid & !remapped & !commit_pending & !release_pending))
  & (event != Complete | (tracker_valid & !commit_pending))
  & (event != ReleaseRequest | (remapped & !release_pending))
==>
var
  candidate : array [Pipe] of boolean;
  grant : array [Pipe] of boolean;
  conflict : boolean;
  winner : Pipe;
  write : Write;
  write_slot : Slot;
  stalled : array [Pipe] of boolean;
  leaving : array [Pipe] of boolean;
  state : PageState;
  word : Word;
  request : Request;
  snoop_update : boolean;
  snoop_update_page : PageId;
  snoop_update_word : Word;
  copy_update : boolean;
  copy_line : Line;
  copy_value : boolean;
  committed_word : Word;
  merged : boolean;
  slot : 0 .. BUFFER_DEPTH;
  pending : 0 .. SKID_DEPTH + 2;
  arriving : array [Pipe] of boolean;
  arrival : array [Pipe] of Request;
begin
  -- Bank arbitration
  for p : Pipe do
    candidate[p] := skid_count[p] > 0 & occupancy(p) < RESPONSE_DEPTH;
    -- variant 6 takes the bubble here: only the loser goes next cycle
    if conflict_before & VARIANT = 6 then
      candidate[p] := candidate[p] & lost[p];
    end;
    grant[p] := false;
  end;
  conflict := candidate[L2Pipe] & candidate[SnoopPipe];
  if conflict then
    -- a request that has waited wins, the snoop on a tie
    if skid[L2Pipe][0].waited & !skid[SnoopPipe][0].waited then
      winner := L2Pipe;
    else
      winner := SnoopPipe;
    end;
    grant[winner] := true;
  else
    for p : Pipe do
      grant[p] := candidate[p];
    end;
  end;

  write := NoWrite;
  undefine write_slot;
  if !grant[L2Pipe] & !grant[SnoopPipe] then
    if commit_pending then
      write := CommitWrite;
    elsif release_pending then
      write := ReleaseWrite;
    else
      for s : Slot do
        if write = NoWrite & buffer[s].valid then
          write := WriteBack;
          write_slot := s;
        end;
      end;
    end;
  end;

  -- Response ports
  stalled[L2Pipe] := response_count[L2Pipe] > 0 & !lookup_ready;
  leaving[L2Pipe] := response_count[L2Pipe] > 0 & lookup_ready;
  stalled[SnoopPipe] := response_count[SnoopPipe] > 0 & !snoop_ready;
  leaving[SnoopPipe] := response_count[SnoopPipe] > 0 & snoop_ready;

  -- Match stages
  snoop_update := false;
  undefine snoop_update_page;
  undefine snoop_update_word;
  copy_update := false;
  undefine copy_line;
  undefine copy_value;
  for p : Pipe do
    if reading_valid[p] then
      request := reading[p];
      state := page_state(request.page);
      if state = Remapped then
        cover update_valid & update_page = request.page & VARIANT != 2
          "match takes the registered update";
        word := view_word(request.page, VARIANT != 2);
        assert word[request.line] = reference_line(request.page, request.line)
          "match sees a line state other than the last one written";
      end;
      if p = SnoopPipe then
        switch state
        case Host:
        case Migrating:
          if request.op = Read then
            copy_update := true;
            copy_line := request.line;
            copy_value := true;
          elsif request.op = Release then
            copy_update := true;
            copy_line := request.line;
            copy_value := false;
          end;
        case Remapped:
          snoop_update := true;
          snoop_update_page := request.page;
          snoop_update_word := word;
          snoop_update_word[request.line] := apply_snoop(word[request.line], request.op);
        end;
      end;
    end;
  end;

  -- Reference, in match order
  if copy_update then
    reference_host_copy[copy_line] := copy_value;
  end;
  if snoop_update then
    if snoop_update_page = PageP then
      reference_word := snoop_update_word;
    else
      reference_word_r := snoop_update_word;
    end;
  end;

  -- Bank writes
  commit_register_valid := false;
  undefine commit_register_word;
  switch write
  case CommitWrite:
    cover copy_update "snoop changes a host-copy bit in the commit cycle";
    for l : Line do
      if copy_update & copy_line = l & VARIANT != 1 then
        committed_word[l] := copy_value ? Shared : Device;
      else
        committed_word[l] := host_copy[l] ? Shared : Device;
      end;
    end;
    remapped := true;
    table_word := committed_word;
    tracker_valid := false;
    undefine host_copy;
    commit_pending := false;
    commit_register_valid := true;
    commit_register_word := committed_word;
    for l : Line do
      reference_word[l] := reference_host_copy[l] ? Shared : Device;
    end;
    undefine reference_host_copy;
    copy_update := false;
  case ReleaseWrite:
    remapped := false;
    undefine table_word;
    release_pending := false;
    slot := buffer_slot(PageP);
    if slot < BUFFER_DEPTH then
      buffer[slot].valid := false;
      undefine buffer[slot].page;
      undefine buffer[slot].word;
    end;
    -- updates of the page still in the pipe die with it
    if VARIANT != 4 then
      if update_valid then
        if update_page = PageP then
          cover true "release drops the registered update";
          update_valid := false;
          undefine update_page;
          undefine update_word;
        end;
      end;
      if snoop_update then
        if snoop_update_page = PageP then
          snoop_update := false;
        end;
      end;
    end;
    undefine reference_word;
  case WriteBack:
    merged := update_valid;
    if merged then
      merged := update_page = buffer[write_slot].page;
    end;
    if buffer[write_slot].page = PageP then
      table_word := buffer[write_slot].word;
    else
      table_word_r := buffer[write_slot].word;
    end;
    -- An entry that takes an update in its own write-back cycle stays valid
    -- with the new word, so the update is written back later.
    cover merged "update merges in the write-back cycle";
    if !merged then
      buffer[write_slot].valid := false;
      undefine buffer[write_slot].page;
      undefine buffer[write_slot].word;
    end;
  end;

  -- Registered update into the write buffer
  if update_valid then
    slot := buffer_slot(update_page);
    if slot < BUFFER_DEPTH then
      buffer[slot].word := update_word;
      if VARIANT = 3 & write = WriteBack then
        if slot = write_slot then
          buffer[slot].valid := false;
          undefine buffer[slot].page;
          undefine buffer[slot].word;
        end;
      end;
    else
      assert free_slots() > 0 "line-state write buffer overflow";
      for s : Slot do
        if slot = BUFFER_DEPTH & !buffer[s].valid then
          slot := s;
        end;
      end;
      buffer[slot].valid := true;
      buffer[slot].page := update_page;
      buffer[slot].word := update_word;
    end;
  end;
  update_valid := snoop_update;
  if snoop_update then
    update_page := snoop_update_page;
    update_word := snoop_update_word;
  else
    undefine update_page;
    undefine update_word;
  end;

  -- Tracker host-copy bits
  if copy_update then
    host_copy[copy_line] := copy_value;
  end;

  -- Completions and release requests
  switch event
  case Allocate:
    tracker_valid := true;
    for l : Line do
      host_copy[l] := true;
      reference_host_copy[l] := true;
    end;
  case Complete:
    commit_pending := true;
  case ReleaseRequest:
    release_pending := true;
  end;

  -- Arrivals at the request inputs
  arriving[L2Pipe] := input_ready[L2Pipe] & lookup_valid;
  arriving[SnoopPipe] := input_ready[SnoopPipe] & snoop_valid;
  undefine arrival;
  if arriving[L2Pipe] then
    arrival[L2Pipe].page := PageP;
    arrival[L2Pipe].line := 0;
    arrival[L2Pipe].op := Lookup;
    arrival[L2Pipe].waited := false;
    arrival[L2Pipe].age := 0;
  end;
  if arriving[SnoopPipe] then
    switch snoop_target
    case TargetP0:
      arrival[SnoopPipe].page := PageP;
      arrival[SnoopPipe].line := 0;
    case TargetP1:
      arrival[SnoopPipe].page := PageP;
      arrival[SnoopPipe].line := 1;
    case TargetR0:
      arrival[SnoopPipe].page := PageR;
      arrival[SnoopPipe].line := 0;
    end;
    switch snoop_op
    case SnoopRead:
      arrival[SnoopPipe].op := Read;
    case SnoopOwn:
      arrival[SnoopPipe].op := Own;
    case SnoopRelease:
      arrival[SnoopPipe].op := Release;
    end;
    arrival[SnoopPipe].waited := false;
    arrival[SnoopPipe].age := 0;
  end;

  -- Pipeline advance and latency, counted only in cycles with no stall
  for p : Pipe do
    if leaving[p] then
      assert responses[p][0] < BOUND "response later than the bound";
      cover TIMING = 0 | responses[p][0] = BOUND - 1 "response leaves at the bound";
      for i : ResponseIndex do
        if i + 1 < response_count[p] then
          responses[p][i] := responses[p][i + 1];
        end;
      end;
      response_count[p] := response_count[p] - 1;
      undefine responses[p][response_count[p]];
    end;

    if !stalled[p] then
      for i : ResponseIndex do
        if i < response_count[p] then
          bump(responses[p][i]);
        end;
      end;
      if matched_valid[p] then
        bump(matched_age[p]);
      end;
      if reading_valid[p] then
        bump(reading[p].age);
      end;
      for i : SkidIndex do
        if i < skid_count[p] then
          bump(skid[p][i].age);
        end;
      end;
    end;

    if VARIANT = 5 then
      -- match register and then a response register at the port
      if matched_valid[p] then
        assert response_count[p] < RESPONSE_DEPTH "response buffer overflow";
        responses[p][response_count[p]] := matched_age[p];
        response_count[p] := response_count[p] + 1;
      end;
      matched_valid[p] := reading_valid[p];
      if reading_valid[p] then
        matched_age[p] := reading[p].age;
      else
        undefine matched_age[p];
      end;
    elsif reading_valid[p] then
      assert response_count[p] < RESPONSE_DEPTH "response buffer overflow";
      responses[p][response_count[p]] := reading[p].age;
      response_count[p] := response_count[p] + 1;
    end;

    reading_valid[p] := grant[p];
    if grant[p] then
      reading[p] := skid[p][0];
      for i : SkidIndex do
        if i + 1 < skid_count[p] then
          skid[p][i] := skid[p][i + 1];
        end;
      end;
      skid_count[p] := skid_count[p] - 1;
      undefine skid[p][skid_count[p]];
    else
      undefine reading[p];
    end;
    for i : SkidIndex do
      if i < skid_count[p] then
        skid[p][i].waited := true;
      end;
    end;

    if arriving[p] then
      assert skid_count[p] < SKID_DEPTH "skid buffer overflow";
      skid[p][skid_count[p]] := arrival[p];
      skid_count[p] := skid_count[p] + 1;
    end;

    lost[p] := VARIANT = 6 & candidate[p] & !grant[p];
  end;
  conflict_before := VARIANT = 6 & conflict;

  -- Write wait, closing both inputs after WRITE_PATIENCE cycles
  if write = NoWrite & (commit_pending | release_pending | free_slots() < BUFFER_DEPTH) then
    assert write_wait < WRITE_LIMIT "bank write starved";
    write_wait := write_wait + 1;
  else
    write_wait := 0;
  end;
  inputs_closed := write_wait >= WRITE_PATIENCE;

  -- Ready for the next cycle
  input_ready[L2Pipe] := skid_count[L2Pipe] < SKID_DEPTH & !inputs_closed
                         & (items(L2Pipe) <= ITEM_LIMIT | VARIANT = 7);
  pending := 0;
  for page : PageId do
    if snoop_in_flight(page) then
      pending := pending + 1;
    end;
  end;
  input_ready[SnoopPipe] := skid_count[SnoopPipe] < SKID_DEPTH & !inputs_closed
                            & (items(SnoopPipe) <= ITEM_LIMIT | VARIANT = 7)
                            & free_slots() > pending;
  -- A conflict takes a one-cycle bubble at both inputs, so requests arrive no
  -- faster than one bank serves them.
  if VARIANT != 6 & conflict then
    input_ready[L2Pipe] := false;
    input_ready[SnoopPipe] := false;
  end;
end;
end;

-- Cases reached

cover "waiting write closes both inputs"
  inputs_closed;

cover "request waits for a response credit"
  TIMING = 0 | exists p : Pipe do skid_count[p] > 0 & occupancy(p) = RESPONSE_DEPTH end;

cover "full write buffer holds the snoop input"
  TIMING = 1 | (!input_ready[SnoopPipe] & free_slots() = 0);

-- Tables

invariant "line state seen equals the last one written"
  (!remapped | forall l : Line do view_line(PageP, l) = reference_word[l] end)
  & forall l : Line do view_line(PageR, l) = reference_word_r[l] end;

invariant "write buffer holds remapped pages only"
  forall s : Slot do
    !buffer[s].valid | buffer[s].page = PageR | remapped
  end;

invariant "registered update of a remapped page only"
  !update_valid | update_page = PageR | remapped;

invariant "commit register agrees with the table"
  !commit_register_valid | (remapped & commit_register_word = table_word);


-- Progress

-- The timing run bounds every response and write by assertion instead.
liveness "pipes drain and writes finish"
  TIMING = 1
  | forall p : Pipe do skid_count[p] = 0 & !reading_valid[p] & response_count[p] = 0 end
  & !commit_pending & !release_pending & free_slots() = BUFFER_DEPTH;
