-- One tansy-ecc lane cycle by cycle: I1, D2, D3 and the M4 merge, slot states,
-- retry entries, the retry output register and the W1/W2 write snoop.
--
-- Each firing of "cycle" is one clock. The south pins carry one sector or none,
-- and the west pins carry an allocation, a write and retry_ready. Corrected
-- sectors are folded into clean ones because they take the same path. Data is
-- tracked only as the allocation it belongs to and whether a write has
-- overtaken it.
--
-- Left out to stay under five minutes: a third slot (14 million states and over
-- nine minutes without the liveness check), so the overflow path, which needs
-- more slots than entries, is checked only in messages.m; the address write
-- queue (the address store is read as if every allocation write had landed,
-- which the queue bypass provides); the R5/R6 read pipeline and skid entries
-- (a DONE head slot retires in the next cycle, as with out_ready held high);
-- counters and the log.
--
-- The PHY returns reads in any order, one cycle or more after issue, and may
-- repeat the sector it put on the pins one or two cycles earlier. A repeated
-- sector must be classed as a stray or dropped.

const
  SLOTS: 2;
  ENTRIES: 2;
  ADDRESSES: 2;
  HISTORY: 3;

type
  Slot: 0..SLOTS-1;
  Count: 0..SLOTS;
  Entry: 0..ENTRIES-1;
  Address: 0..ADDRESSES-1;
  Depth: 0..HISTORY-1;
  SlotState: enum { FREE, WAIT, RETRY, DONE };
  EntryState: enum { IDLE, LOAD, REQUEST, SENT, RETURNED, CANCELLED };
  Kind: enum { FIRST, REREAD, DROPPED, STRAY };
  Outcome: enum { GOOD, BAD };
  Class: enum { CLEAN, POISONED };

  -- a slot's read, no sector, or a repeat of the sector in I1 or D2
  Source: 0..SLOTS+2;
  -- an address, or ADDRESSES for none
  Choice: 0..ADDRESSES;

  Sector: record
    valid: boolean;
    kind: Kind;
    slot: Slot;
    outcome: Outcome;
    entry: Entry;
    generation: boolean;
    stale: boolean;
    repeated: boolean;
  end;

  Write: record
    valid: boolean;
    address: Address;
  end;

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
  end;

var
  -- slot table and completion buffer
  slot_state: array[Slot] of SlotState;
  poison_all: array[Slot] of boolean;
  slot_address: array[Slot] of Address;
  stored_class: array[Slot] of Class;
  stored_generation: array[Slot] of boolean;
  stored_stale: array[Slot] of boolean;
  head: Slot;
  tail: Slot;

  -- retry table and port
  entries: array[Entry] of RetryEntry;
  port: Request;

  -- pipeline registers
  i1: Sector;
  d2: Sector;
  d3: Sector;
  w1: Write;
  history: array[Depth] of Write;

  -- scheduler and PHY
  flight: array[Slot] of Read;
  accepted: array[Slot] of Read;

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
    if entries[e].state != IDLE & entries[e].slot = s then
      return true;
    end;
  end;
  return false;
end;

function merging(s: Sector): boolean;
begin
  return s.valid & (s.kind = FIRST | s.kind = REREAD);
end;

function occupied(s: Sector): boolean;
begin
  return s.valid & s.kind != STRAY;
end;

function may_retry(s: Sector): boolean;
begin
  return s.valid & s.kind = FIRST & s.outcome = BAD;
end;

procedure clear_sector(var s: Sector);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := IDLE;
end;

procedure cancel_slot(s: Slot);
begin
  slot_state[s] := DONE;
  poison_all[s] := true;
end;

procedure store(s: Slot; class: Class; sector: Sector);
begin
  stored_class[s] := class;
  stored_generation[s] := sector.generation;
  stored_stale[s] := sector.stale;
end;

function source_ready(source: Source; outcome: Outcome): boolean;
begin
  if source < SLOTS then
    return flight[source].valid;
  end;
  if outcome != GOOD then
    return false;
  end;
  if source = SLOTS + 1 then
    return i1.valid & !i1.repeated;
  end;
  if source = SLOTS + 2 then
    return d2.valid & !d2.repeated;
  end;
  return true;
end;

-- The scheduler issues no write to an address whose first read is issued and
-- not yet at the south pins. The read that reaches the pins in this cycle is
-- exempt. Rereads are not covered, because the SENT compare catches those writes.
-- A write to an address that no allocated slot holds can match nothing before
-- it leaves the history, so it is left out as the same as no write.
function write_allowed(write: Choice; source: Source): boolean;
var
  relevant: boolean;
begin
  if write = ADDRESSES then
    return true;
  end;
  relevant := false;
  for s: Slot do
    if s != source & flight[s].valid & !flight[s].reread & flight[s].address = write then
      return false;
    end;
    if slot_state[s] != FREE & slot_address[s] = write then
      relevant := true;
    end;
  end;
  return relevant;
end;

function write_matches(w: Write; a: Address): boolean;
begin
  return w.valid & w.address = a;
end;

-- Scheduler reissues an accepted retry
ruleset s: Slot do
  rule "reread issue"
    accepted[s].valid
  ==>
  begin
    assert !flight[s].valid "slot serves two reads at once";
    flight[s] := accepted[s];
    undefine accepted[s];
    accepted[s].valid := false;
  end;
end;

ruleset source: Source; outcome: Outcome; allocation: Choice; write: Choice; ready: boolean do
  rule "cycle"
    source_ready(source, outcome)
    & write_allowed(write, source)
    & (allocation = ADDRESSES | (slot_state[tail] = FREE & !held(tail)))
    & (!ready | port.valid)
  ==>
  var
    pins: Sector;
    next_d2: Sector;
    next_d3: Sector;
    cancel: array[Entry] of boolean;
    w2_hit: array[Entry] of boolean;
    duplicate: boolean;
    history_hit: array[Entry] of boolean;
    returned: array[Entry] of boolean;
    dropped: array[Entry] of boolean;
    loading: boolean;
    load_entry: Entry;
    free_found: boolean;
    free: Entry;
    was_state: array[Slot] of SlotState;
    need_w1: boolean;
    need_h0: boolean;
    need_h1: boolean;
    need_h2: boolean;
    retire: boolean;
  begin
    retire := slot_state[head] = DONE;
    for s: Slot do
      was_state[s] := slot_state[s];
    end;
    for e: Entry do
      cancel[e] := false;
      returned[e] := false;
      dropped[e] := false;
    end;

    -- South pins
    clear_sector(pins);
    if source < SLOTS then
      pins.valid := true;
      pins.slot := source;
      pins.outcome := outcome;
      pins.generation := flight[source].generation;
      pins.stale := false;
      pins.repeated := false;
      if flight[source].reread & flight[source].generation = generation[source] & slot_state[source] != FREE then
        pins.stale := written[source];
      end;
      undefine flight[source];
      flight[source].valid := false;
    elsif source = SLOTS + 1 then
      pins := i1;
      pins.repeated := true;
    elsif source = SLOTS + 2 then
      pins.valid := true;
      pins.slot := d2.slot;
      pins.outcome := d2.outcome;
      pins.generation := d2.generation;
      pins.stale := d2.stale;
      pins.repeated := true;
    end;

    -- W2 compare
    for e: Entry do
      w2_hit[e] := false;
      history_hit[e] := false;
      if w1.valid then
        switch entries[e].state
        case LOAD:
          w2_hit[e] := w1.address = slot_address[entries[e].slot];
        case REQUEST, SENT:
          w2_hit[e] := w1.address = entries[e].address;
        end;
      end;
      if entries[e].state = LOAD then
        for k: Depth do
          if write_matches(history[k], slot_address[entries[e].slot]) then
            history_hit[e] := true;
          end;
        end;
      end;
      cancel[e] := w2_hit[e] | history_hit[e];
    end;

    -- I1 lookup, in the same cycle as W2
    clear_sector(next_d2);
    if i1.valid then
      next_d2 := i1;
      next_d2.kind := STRAY;
      duplicate := occupied(d2) & d2.slot = i1.slot | occupied(d3) & d3.slot = i1.slot;
      if !duplicate then
        for e: Entry do
          if entries[e].state = CANCELLED & entries[e].slot = i1.slot then
            next_d2.kind := DROPPED;
            dropped[e] := true;
          end;
          if entries[e].state = SENT & entries[e].slot = i1.slot & entries[e].accepted then
            next_d2.kind := REREAD;
            next_d2.entry := e;
            returned[e] := true;
            cancel[e] := false;
          end;
        end;
        if next_d2.kind = STRAY & slot_state[i1.slot] = WAIT & !held(i1.slot) then
          next_d2.kind := FIRST;
        end;
      end;
      assert !(i1.repeated & (next_d2.kind = FIRST | next_d2.kind = REREAD)) "a repeated sector is merged";
      assert i1.repeated | next_d2.kind != STRAY "a sector that the lane does not expect";
      if next_d2.kind = STRAY then
        clear_sector(next_d2);
      end;
    end;

    if i1.valid & i1.repeated then
      cover occupied(d2) & d2.slot = i1.slot "repeat of the sector in D2 is a stray";
      cover occupied(d3) & d3.slot = i1.slot "repeat of the sector in D3 is a stray";
      cover occupied(d3) & d3.slot = i1.slot & d3.kind = DROPPED "repeat of a dropped reread is a stray";
    end;

    -- D2 to D3
    next_d3 := d2;

    -- Retry output register
    if port.valid & ready then
      assert !accepted[port.slot].valid "second retry request for a slot";
      accepted[port.slot].valid := true;
      accepted[port.slot].reread := true;
      accepted[port.slot].address := port.address;
      accepted[port.slot].generation := port.generation;
      if entries[port.entry].state != IDLE then
        entries[port.entry].accepted := true;
      end;
      undefine port;
      port.valid := false;
    end;
    loading := false;
    if !port.valid then
      for e: Entry do
        if !loading & entries[e].state = REQUEST then
          loading := true;
          load_entry := e;
        end;
      end;
    end;

    -- Free entry for an M4 allocation, from the state at the start of the cycle
    free_found := false;
    for e: Entry do
      if !free_found & entries[e].state = IDLE then
        free_found := true;
        free := e;
      end;
    end;

    -- Writes overtaking data already read
    if write != ADDRESSES then
      for s: Slot do
        if was_state[s] != FREE & slot_address[s] = write then
          written[s] := true;
        end;
      end;
    end;

    -- Retry entries
    for e: Entry do
      cover returned[e] & w2_hit[e] "R2: reread in I1 while W2 matches its entry";
      cover entries[e].state = RETURNED & write_matches(w1, entries[e].address) "R2: write in W2 during the reread's D2 or D3";
      cover loading & load_entry = e & cancel[e] "R3: cancel at the edge the request is loaded";
      cover entries[e].state = LOAD & history_hit[e] & !w2_hit[e] "R5: LOAD entry cancelled by the write history";
      cover entries[e].state = LOAD & w2_hit[e] "R5: LOAD entry cancelled against the address store output";
      cover entries[e].state = REQUEST & cancel[e] & !(loading & load_entry = e) "cancel of a request not yet loaded";
      cover entries[e].state = SENT & !entries[e].accepted & cancel[e] "cancel of a request on the port";
      cover entries[e].state = SENT & entries[e].accepted & cancel[e] & !returned[e] "cancel of an accepted request";
      cover dropped[e] "reread of a cancelled entry dropped";
      switch entries[e].state
      case LOAD:
        if cancel[e] then
          cancel_slot(entries[e].slot);
          free_entry(e);
        else
          entries[e].state := REQUEST;
          entries[e].address := slot_address[entries[e].slot];
        end;
      case REQUEST:
        if loading & load_entry = e then
          port.valid := true;
          port.entry := e;
          port.slot := entries[e].slot;
          port.address := entries[e].address;
          port.generation := entries[e].generation;
          if cancel[e] then
            cancel_slot(entries[e].slot);
            entries[e].state := CANCELLED;
          else
            entries[e].state := SENT;
          end;
        elsif cancel[e] then
          cancel_slot(entries[e].slot);
          free_entry(e);
        end;
      case SENT:
        if returned[e] then
          entries[e].state := RETURNED;
        elsif cancel[e] then
          cancel_slot(entries[e].slot);
          entries[e].state := CANCELLED;
        end;
      case RETURNED:
        if d3.valid & d3.kind = REREAD & d3.entry = e then
          free_entry(e);
        end;
      case CANCELLED:
        if dropped[e] then
          free_entry(e);
        end;
      end;
    end;

    -- M4 merge
    if d3.valid & d3.kind = FIRST then
      assert was_state[d3.slot] = WAIT "first attempt merges into a slot that is not waiting";
      if d3.outcome = GOOD then
        slot_state[d3.slot] := DONE;
        store(d3.slot, CLEAN, d3);
      else
        store(d3.slot, POISONED, d3);
        if free_found then
          slot_state[d3.slot] := RETRY;
          entries[free].state := LOAD;
          entries[free].slot := d3.slot;
          entries[free].accepted := false;
          entries[free].generation := d3.generation;
        else
          slot_state[d3.slot] := DONE;
        end;
      end;
    elsif d3.valid & d3.kind = REREAD then
      assert was_state[d3.slot] = RETRY "reread merges into a slot that is not retrying";
      slot_state[d3.slot] := DONE;
      if d3.outcome = GOOD then
        store(d3.slot, CLEAN, d3);
      else
        store(d3.slot, POISONED, d3);
      end;
    end;

    -- Retire to the L2
    if retire then
      cover held(head) "slot retires while its cancelled entry waits";
      assert outstanding > 0 & order[0] = head "retire out of allocation order";
      assert was_state[head] = DONE & slot_state[head] = DONE "retiring slot changed in its retire cycle";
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

    -- Allocation and read issue
    if allocation != ADDRESSES then
      assert !flight[tail].valid & !accepted[tail].valid "slot allocated while a read for it is outstanding";
      assert !(port.valid & port.slot = tail) "slot allocated while its retry request is on the port";
      assert !(i1.valid & !i1.repeated & i1.slot = tail) "slot allocated while its sector is in I1";
      assert !(merging(d2) & d2.slot = tail) & !(merging(d3) & d3.slot = tail) "slot allocated while its sector is merging";
      slot_state[tail] := WAIT;
      poison_all[tail] := false;
      slot_address[tail] := allocation;
      generation[tail] := !generation[tail];
      written[tail] := false;
      flight[tail].valid := true;
      flight[tail].reread := false;
      flight[tail].address := allocation;
      flight[tail].generation := generation[tail];
      order[outstanding] := tail;
      outstanding := outstanding + 1;
      tail := next_slot(tail);
    end;

    -- Registers
    i1 := pins;
    d2 := next_d2;
    d3 := next_d3;
    history[2] := history[1];
    history[1] := history[0];
    history[0] := w1;
    clear_write(w1);
    if write != ADDRESSES then
      w1.valid := true;
      w1.address := write;
    end;

    -- Write addresses that nothing can be compared with any more are dropped.
    -- This only merges states, because the model never reads them again.
    need_h2 := exists e: Entry do entries[e].state = LOAD endexists;
    need_h1 := need_h2 | may_retry(d3);
    need_h0 := need_h1 | may_retry(d2);
    need_w1 := need_h0 | i1.valid
               | exists e: Entry do entries[e].state = REQUEST | entries[e].state = SENT endexists;
    if !need_h2 then clear_write(history[2]); end;
    if !need_h1 then clear_write(history[1]); end;
    if !need_h0 then clear_write(history[0]); end;
    if !need_w1 then clear_write(w1); end;
  end;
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
    undefine flight[s];
    flight[s].valid := false;
    undefine accepted[s];
    accepted[s].valid := false;
    undefine order[s];
  end;
  for e: Entry do
    free_entry(e);
  end;
  undefine port;
  port.valid := false;
  clear_sector(i1);
  clear_sector(d2);
  clear_sector(d3);
  clear_write(w1);
  for k: Depth do
    clear_write(history[k]);
  end;
  head := 0;
  tail := 0;
  outstanding := 0;
end;

-- Ownership
invariant "one entry per slot"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].state != IDLE & entries[f].state != IDLE) -> entries[e].slot != entries[f].slot
  endforall endforall;

invariant "compared entries belong to retrying slots"
  forall e: Entry do
    (entries[e].state = LOAD | entries[e].state = REQUEST | entries[e].state = SENT | entries[e].state = RETURNED)
      -> slot_state[entries[e].slot] = RETRY
  endforall;

-- Progress
liveness "lane drains"
  outstanding = 0
  & forall e: Entry do entries[e].state = IDLE endforall
  & forall s: Slot do !flight[s].valid & !accepted[s].valid endforall;
