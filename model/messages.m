-- Messages between the scheduler, the PHY read path and one tansy-ecc lane.
--
-- The lane is taken one message at a time, with no pipeline timing. Corrected
-- sectors are folded into clean ones because they take the same path, and data
-- is tracked only as the allocation it belongs to and whether a write has
-- overtaken it. The PHY returns sectors in any order and sends no strays, so a
-- sector that the lane does not expect is an error. The scheduler holds back a
-- write only while a first read of its address is on the way to the south pins.

const
  SLOTS: 3;
  ENTRIES: 2;
  ADDRESSES: 2;

type
  Slot: 0..SLOTS-1;
  Count: 0..SLOTS;
  Entry: 0..ENTRIES-1;
  Address: 0..ADDRESSES-1;
  SlotState: enum { FREE, WAIT, RETRY, DONE };
  EntryState: enum { IDLE, REQUEST, SENT, CANCELLED };
  Outcome: enum { GOOD, BAD };
  Class: enum { CLEAN, POISONED };

  RetryEntry: record
    state: EntryState;
    slot: Slot;
    address: Address;
    accepted: boolean;
    generation: boolean;
  end;

  Request: record
    valid: boolean;
    entry: Entry;
    slot: Slot;
    address: Address;
    generation: boolean;
  end;

  Read: record
    valid: boolean;
    reread: boolean;
    address: Address;
    generation: boolean;
    stale: boolean;
  end;

var
  -- lane
  slot_state: array[Slot] of SlotState;
  poison_all: array[Slot] of boolean;
  slot_address: array[Slot] of Address;
  stored_class: array[Slot] of Class;
  stored_generation: array[Slot] of boolean;
  stored_stale: array[Slot] of boolean;
  head: Slot;
  tail: Slot;
  entries: array[Entry] of RetryEntry;
  port: Request;

  -- scheduler and PHY
  accepted: array[Slot] of Read;
  flight: array[Slot] of Read;

  -- checking state
  generation: array[Slot] of boolean;
  written: array[Slot] of boolean;
  order: array[Slot] of Slot;
  outstanding: Count;

function next_slot(s: Slot): Slot;
begin
  if s = SLOTS - 1 then
    return 0;
  end;
  return s + 1;
end;

function held(s: Slot): boolean;
begin
  for e: Entry do
    if entries[e].state != IDLE then
      if entries[e].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_entry(e: Entry);
begin
  entries[e].state := IDLE;
  undefine entries[e].slot;
  undefine entries[e].address;
  undefine entries[e].accepted;
  undefine entries[e].generation;
end;

procedure store(s: Slot; class: Class; read: Read);
begin
  stored_class[s] := class;
  stored_generation[s] := read.generation;
  stored_stale[s] := read.stale;
end;

-- Sector at the south pins
procedure sector(s: Slot; read: Read; outcome: Outcome);
var
  free: Entry;
  found: boolean;
begin
  for e: Entry do
    if entries[e].state = CANCELLED then
      if entries[e].slot = s then
        cover slot_state[s] = FREE "reread of a cancelled entry after its slot retired";
        free_entry(e);
        return;
      end;
    end;
  end;

  for e: Entry do
    if entries[e].state = SENT then
      if entries[e].slot = s & entries[e].accepted then
        assert slot_state[s] = RETRY "reread of a slot that is not waiting for it";
        slot_state[s] := DONE;
        if outcome = GOOD then
          store(s, CLEAN, read);
        else
          store(s, POISONED, read);
        end;
        free_entry(e);
        return;
      end;
    end;
  end;

  if slot_state[s] != WAIT | held(s) then
    error "sector for a slot that expects none";
  end;

  if outcome = GOOD then
    slot_state[s] := DONE;
    store(s, CLEAN, read);
    return;
  end;

  store(s, POISONED, read);
  found := false;
  for e: Entry do
    if !found & entries[e].state = IDLE then
      found := true;
      free := e;
    end;
  end;
  if found then
    slot_state[s] := RETRY;
    entries[free].state := REQUEST;
    entries[free].slot := s;
    entries[free].address := slot_address[s];
    entries[free].accepted := false;
    entries[free].generation := generation[s];
  else
    cover true "overflow";
    slot_state[s] := DONE;
  end;
end;

-- Allocate and issue a read
ruleset a: Address do
  rule "allocate"
    slot_state[tail] = FREE & !held(tail)
  ==>
  begin
    assert !flight[tail].valid & !accepted[tail].valid "slot allocated while a read for it is outstanding";
    assert !(port.valid & port.slot = tail) "slot allocated while its retry request is on the port";
    slot_state[tail] := WAIT;
    poison_all[tail] := false;
    slot_address[tail] := a;
    generation[tail] := !generation[tail];
    written[tail] := false;
    flight[tail].valid := true;
    flight[tail].reread := false;
    flight[tail].address := a;
    flight[tail].generation := generation[tail];
    flight[tail].stale := false;
    order[outstanding] := tail;
    outstanding := outstanding + 1;
    tail := next_slot(tail);
  end;
end;

-- Sector returned by the PHY
ruleset s: Slot; outcome: Outcome do
  rule "sector"
    flight[s].valid
  ==>
  var
    read: Read;
  begin
    read := flight[s];
    if read.reread & read.generation = generation[s] & slot_state[s] != FREE then
      read.stale := written[s];
    end;
    undefine flight[s];
    flight[s].valid := false;
    sector(s, read, outcome);
  end;
end;

-- Retry request loaded onto the port
rule "load request"
  !port.valid & exists e: Entry do entries[e].state = REQUEST endexists
==>
var
  found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & entries[e].state = REQUEST then
      found := true;
      entries[e].state := SENT;
      port.valid := true;
      port.entry := e;
      port.slot := entries[e].slot;
      port.address := entries[e].address;
      port.generation := entries[e].generation;
    end;
  end;
end;

rule "accept request"
  port.valid
==>
begin
  assert !accepted[port.slot].valid "second retry request for a slot";
  if entries[port.entry].state != IDLE then
    entries[port.entry].accepted := true;
  end;
  accepted[port.slot].valid := true;
  accepted[port.slot].reread := true;
  accepted[port.slot].address := port.address;
  accepted[port.slot].generation := port.generation;
  accepted[port.slot].stale := false;
  undefine port;
  port.valid := false;
end;

-- Reread issued to the PHY
ruleset s: Slot do
  rule "reread"
    accepted[s].valid
  ==>
  begin
    assert !flight[s].valid "slot serves two reads at once";
    flight[s] := accepted[s];
    undefine accepted[s];
    accepted[s].valid := false;
  end;
end;

-- Write issued by the scheduler and snooped by the lane
ruleset a: Address do
  rule "write"
    forall s: Slot do !(flight[s].valid & !flight[s].reread & flight[s].address = a) endforall
  ==>
  var
    cancels: 0..ENTRIES;
  begin
    cancels := 0;
    for s: Slot do
      if slot_state[s] = RETRY | slot_state[s] = DONE then
        if slot_address[s] = a then
          written[s] := true;
        end;
      end;
    end;

    for e: Entry do
      if entries[e].state = REQUEST | entries[e].state = SENT then
        if entries[e].address = a then
          cover entries[e].state = REQUEST "cancel of a request not yet loaded";
          cover entries[e].state = SENT & !entries[e].accepted "cancel of a request on the port";
          cover entries[e].state = SENT & entries[e].accepted "cancel of an accepted request";
          cancels := cancels + 1;
          slot_state[entries[e].slot] := DONE;
          poison_all[entries[e].slot] := true;
          if entries[e].state = REQUEST then
            free_entry(e);
          else
            entries[e].state := CANCELLED;
          end;
        end;
      end;
    end;
    cover cancels = ENTRIES "one write cancels every entry";
  end;
end;

-- Retire to the L2
rule "retire"
  slot_state[head] = DONE
==>
begin
  assert outstanding > 0 & order[0] = head "retire out of allocation order";
  if !poison_all[head] & stored_class[head] = CLEAN then
    assert stored_generation[head] = generation[head] "clean sector carries another read's data";
    assert !stored_stale[head] "clean sector carries data overwritten by a later write";
  end;

  for i: Slot do
    if i + 1 < outstanding then
      order[i] := order[i + 1];
    end;
  end;
  outstanding := outstanding - 1;
  undefine order[outstanding];

  slot_state[head] := FREE;
  undefine poison_all[head];
  undefine slot_address[head];
  undefine stored_class[head];
  undefine stored_generation[head];
  undefine stored_stale[head];
  undefine written[head];
  head := next_slot(head);
end;

startstate
begin
  for s: Slot do
    slot_state[s] := FREE;
    undefine poison_all[s];
    undefine slot_address[s];
    undefine stored_class[s];
    undefine stored_generation[s];
    undefine stored_stale[s];
    undefine written[s];
    generation[s] := false;
    undefine accepted[s];
    accepted[s].valid := false;
    undefine flight[s];
    flight[s].valid := false;
    undefine order[s];
  end;
  for e: Entry do
    free_entry(e);
  end;
  undefine port;
  port.valid := false;
  head := 0;
  tail := 0;
  outstanding := 0;
end;

-- Ownership
invariant "one entry per slot"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state != IDLE & entries[f].state != IDLE) -> entries[e].slot != entries[f].slot
  endforall endforall;

invariant "entries belong to retrying or finished slots"
  forall e: Entry do
    (entries[e].state = REQUEST | entries[e].state = SENT) -> slot_state[entries[e].slot] = RETRY
  endforall;

-- Progress
liveness "lane drains"
  outstanding = 0 & forall e: Entry do entries[e].state = IDLE endforall;
