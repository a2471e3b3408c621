-- ---------------------------------------------------------------------------
-- ilex_l2_protocol.m : L1 to L2 messages of Ilex-L1D
-- ---------------------------------------------------------------------------

const
  ENTRIES : 1;
  SLOTS   : 2;
  READS   : 2;
  RESETS  : 2;

  -- only this word carries data, every other word stays 0
  WATCH_TAG  : 0;
  WATCH_WORD : 0;

  -- rule switches, all false for the plan as fixed
  OLD_KEEP_EMPTY_ENTRY  : false;
  OLD_NO_EPOCH          : false;
  OLD_NO_IDLE_WAIT      : false;
  OLD_NO_WB_HOLD        : false;
  OLD_HOLD_TAKEN_ONLY   : false;
  OLD_MISS_DURING_DRAIN : false;
  OLD_INSTALL_ANY_FILL  : false;
  OLD_DRAIN_ANY_ORDER   : false;

  -- false lets a rule variant run on to the stale load it causes
  CHECK_LIVE_REQUEST    : true;

type
  Tag     : 0..1;
  Word    : 0..1;
  Value   : 0..1;
  EntryId : 0..ENTRIES-1;
  SlotId  : 0..SLOTS-1;
  ReadId  : 0..READS-1;
  Rank    : 0..SLOTS-1;

  SlotState : enum { SLOT_FREE, SLOT_FILLING, SLOT_COMPLETE };

  SetState : record
    present : boolean;
    tag     : Tag;
    valid   : array [Word] of boolean;
    dirty   : array [Word] of boolean;
    data    : array [Word] of Value;
    locked  : boolean;
  end;

  HeadStore : record
    busy : boolean;
    tag  : Tag;
    word : Word;
  end;

  Entry : record
    valid   : boolean;
    tag     : Tag;
    pending : array [Word] of boolean;
    issued  : array [Word] of boolean;
    waiter  : array [Word] of boolean;
    expect  : array [Word] of Value;
  end;

  -- A filling slot's unread words are still in the bank's data SRAM.
  Slot : record
    state  : SlotState;
    tag    : Tag;
    rank   : Rank;
    unread : array [Word] of boolean;
    held   : array [Word] of boolean;
    data   : array [Word] of Value;
  end;

  Read : record
    valid : boolean;
    epoch : boolean;
    entry : EntryId;
    tag   : Tag;
    word  : Word;
    data  : Value;
  end;

  FillReg : record
    full  : boolean;
    epoch : boolean;
    entry : EntryId;
    word  : Word;
    data  : Value;
  end;

var
  cache       : SetState;
  head        : HeadStore;
  entry       : array [EntryId] of Entry;
  slot        : array [SlotId] of Slot;
  fill        : FillReg;
  epoch       : boolean;
  wait_idle   : boolean;
  resets_left : 0..RESETS;
  l2_read     : array [ReadId] of Read;
  l2_mem      : array [Tag] of array [Word] of Value;
  last_store  : array [Tag] of array [Word] of Value;

-- ---------------------------------------------------------------------------
-- Idle field cleanup
-- ---------------------------------------------------------------------------

procedure clear_set();
begin
  cache.present := false;
  undefine cache.tag;
  cache.locked := false;
  for w : Word do
    cache.valid[w] := false;
    cache.dirty[w] := false;
    undefine cache.data[w];
  end;
end;

procedure clear_head();
begin
  head.busy := false;
  undefine head.tag;
  undefine head.word;
end;

procedure clear_entry(e : EntryId);
begin
  entry[e].valid := false;
  undefine entry[e].tag;
  for w : Word do
    entry[e].pending[w] := false;
    entry[e].issued[w] := false;
    entry[e].waiter[w] := false;
    undefine entry[e].expect[w];
  end;
end;

procedure clear_slot(s : SlotId);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].tag;
  undefine slot[s].rank;
  for w : Word do
    slot[s].unread[w] := false;
    slot[s].held[w] := false;
    undefine slot[s].data[w];
  end;
end;

procedure release_slot(s : SlotId);
begin
  for o : SlotId do
    if o != s & slot[o].state != SLOT_FREE & slot[o].rank > slot[s].rank then
      slot[o].rank := slot[o].rank - 1;
    end;
  end;
  clear_slot(s);
end;

procedure clear_fill();
begin
  fill.full := false;
  undefine fill.epoch;
  undefine fill.entry;
  undefine fill.word;
  undefine fill.data;
end;

procedure clear_read(r : ReadId);
begin
  l2_read[r].valid := false;
  undefine l2_read[r].epoch;
  undefine l2_read[r].entry;
  undefine l2_read[r].tag;
  undefine l2_read[r].word;
  undefine l2_read[r].data;
end;

-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function sector_hit(t : Tag) : boolean;
begin
  return cache.present & cache.tag = t;
end;

function entry_of(t : Tag) : 0..ENTRIES;
begin
  for e : EntryId do
    if entry[e].valid & entry[e].tag = t then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : EntryId do
    if !entry[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_slot() : 0..SLOTS;
begin
  for s : SlotId do
    if slot[s].state = SLOT_FREE then
      return s;
    end;
  end;
  return SLOTS;
end;

function busy_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : SlotId do
    if slot[s].state != SLOT_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_read() : 0..READS;
begin
  for r : ReadId do
    if !l2_read[r].valid then
      return r;
    end;
  end;
  return READS;
end;

function l2_idle() : boolean;
begin
  return forall r : ReadId do !l2_read[r].valid endforall;
end;

-- The tracker holds a word request while this is true.
function wb_holds(t : Tag; w : Word) : boolean;
begin
  for s : SlotId do
    if slot[s].state != SLOT_FREE & slot[s].tag = t then
      if slot[s].held[w] then
        return true;
      end;
      if slot[s].state = SLOT_FILLING & !OLD_HOLD_TAKEN_ONLY then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_has(s : SlotId; t : Tag; w : Word) : boolean;
begin
  return slot[s].state != SLOT_FREE & slot[s].tag = t & (slot[s].unread[w] | slot[s].held[w]);
end;

-- Newest copy of a word outside the set: youngest slot, then L2.
function outside_value(t : Tag; w : Word) : Value;
var best : 0..SLOTS;
begin
  best := SLOTS;
  for s : SlotId do
    if slot_has(s, t, w) then
      if best = SLOTS then
        best := s;
      elsif slot[s].rank > slot[best].rank then
        best := s;
      end;
    end;
  end;
  if best != SLOTS then
    return slot[best].data[w];
  end;
  return l2_mem[t][w];
end;

function watched(t : Tag; w : Word) : boolean;
begin
  return t = WATCH_TAG & w = WATCH_WORD;
end;

-- Every store of the watched word changes it, so a stale copy shows.
function store_value(t : Tag; w : Word) : Value;
begin
  if watched(t, w) then
    return 1 - last_store[t][w];
  end;
  return 0;
end;

function draining() : boolean;
begin
  return exists s : SlotId do slot[s].state = SLOT_FILLING endexists;
end;

-- The set takes no write until its last victim word has been read.
function set_takes_write() : boolean;
begin
  return !draining();
end;

function ports_ready() : boolean;
begin
  return !wait_idle & !head.busy;
end;

-- ---------------------------------------------------------------------------
-- Miss handling in the tracker and the bank
-- ---------------------------------------------------------------------------

-- Sector miss: reserve a slot for a valid victim, replace, start the drain.
procedure replace(t : Tag);
var s : 0..SLOTS;
begin
  if cache.present then
    s := free_slot();
    assert s != SLOTS "replace without a free slot";
    slot[s].state := SLOT_FILLING;
    slot[s].tag := cache.tag;
    slot[s].rank := busy_slots() - 1;
    for w : Word do
      if cache.dirty[w] then
        slot[s].unread[w] := true;
        slot[s].data[w] := cache.data[w];
      end;
    end;
  end;
  clear_set();
  cache.present := true;
  cache.tag := t;
end;

function can_replace() : boolean;
begin
  if cache.locked then
    return false;
  end;
  if draining() & !OLD_MISS_DURING_DRAIN then
    return false;
  end;
  if cache.present then
    return free_slot() != SLOTS;
  end;
  return true;
end;

-- Word miss of a load (waiter) or a sub-word store; false when refused.
function word_miss_ok(t : Tag; w : Word; load : boolean) : boolean;
var e : 0..ENTRIES;
begin
  if !sector_hit(t) then
    return can_replace() & free_entry() != ENTRIES;
  end;
  e := entry_of(t);
  if e != ENTRIES then
    return !(load & entry[e].waiter[w]);
  end;
  return free_entry() != ENTRIES;
end;

procedure word_miss(t : Tag; w : Word; load : boolean);
var e : 0..ENTRIES;
begin
  if !sector_hit(t) then
    replace(t);
  end;
  e := entry_of(t);
  if e = ENTRIES then
    e := free_entry();
    entry[e].valid := true;
    entry[e].tag := t;
  end;
  entry[e].pending[w] := true;
  if load then
    entry[e].waiter[w] := true;
    entry[e].expect[w] := last_store[t][w];
  end;
  cache.locked := true;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "power up"
begin
  clear_set();
  clear_head();
  for e : EntryId do clear_entry(e); end;
  for s : SlotId do clear_slot(s); end;
  clear_fill();
  for r : ReadId do clear_read(r); end;
  epoch := false;
  wait_idle := false;
  resets_left := RESETS;
  for t : Tag do
    for w : Word do
      l2_mem[t][w] := 0;
      last_store[t][w] := 0;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Core requests, in order at the bank head
-- ---------------------------------------------------------------------------

ruleset t : Tag; w : Word do

  rule "load hit"
    ports_ready() & sector_hit(t) & cache.valid[w]
  ==>
  begin
    assert cache.data[w] = last_store[t][w] "load hit returns a stale word";
  end;

  rule "load miss"
    ports_ready() & !(sector_hit(t) & cache.valid[w]) & word_miss_ok(t, w, true)
  ==>
  begin
    word_miss(t, w, true);
  end;

    rule "full-word store"
      ports_ready() & set_takes_write() & (sector_hit(t) | can_replace())
      & (OLD_KEEP_EMPTY_ENTRY -> (sector_hit(t) | free_entry() != ENTRIES))
    ==>
    var e : 0..ENTRIES;
    begin
      if !sector_hit(t) then
        replace(t);
        if OLD_KEEP_EMPTY_ENTRY then
          e := free_entry();
          entry[e].valid := true;
          entry[e].tag := t;
          cache.locked := true;
        end;
      end;
      cache.valid[w] := true;
      cache.dirty[w] := true;
      cache.data[w] := store_value(t, w);
      last_store[t][w] := cache.data[w];
    end;

  -- A sub-word store inverts the watched word, so its result depends on
  -- the word it merges into.
  rule "sub-word store hit"
    ports_ready() & set_takes_write() & sector_hit(t) & cache.valid[w]
  ==>
  begin
    cache.data[w] := watched(t, w) ? 1 - cache.data[w] : 0;
    cache.dirty[w] := true;
    last_store[t][w] := cache.data[w];
  end;

  rule "sub-word store miss"
    ports_ready() & !(sector_hit(t) & cache.valid[w]) & word_miss_ok(t, w, false)
  ==>
  begin
    word_miss(t, w, false);
    head.busy := true;
    head.tag := t;
    head.word := w;
  end;

endruleset;

rule "sub-word store retry"
  head.busy & set_takes_write() & sector_hit(head.tag) & cache.valid[head.word]
==>
begin
  cache.data[head.word] := watched(head.tag, head.word) ? 1 - cache.data[head.word] : 0;
  cache.dirty[head.word] := true;
  last_store[head.tag][head.word] := cache.data[head.word];
  clear_head();
end;

-- ---------------------------------------------------------------------------
-- Victim words into the write-back buffer
-- ---------------------------------------------------------------------------

function oldest_filling(s : SlotId) : boolean;
begin
  return slot[s].state = SLOT_FILLING
    & !(exists o : SlotId do
          slot[o].state = SLOT_FILLING & slot[o].rank < slot[s].rank
        endexists);
end;

-- A clean victim is answered with evict_none, which frees its slot.
ruleset s : SlotId do
  rule "evict none"
    oldest_filling(s)
    & (forall x : Word do !slot[s].unread[x] & !slot[s].held[x] endforall)
  ==>
  begin
    release_slot(s);
  end;
endruleset;

-- The bank drains one victim at a time, oldest first.
ruleset s : SlotId; w : Word do
  rule "evict take"
    oldest_filling(s) & slot[s].unread[w]
  ==>
  begin
    slot[s].unread[w] := false;
    slot[s].held[w] := true;
    if forall x : Word do !slot[s].unread[x] endforall then
      slot[s].state := SLOT_COMPLETE;
    end;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Write-back beats
-- ---------------------------------------------------------------------------

ruleset s : SlotId; w : Word; refresh : boolean do
  rule "l2_wb beat"
    slot[s].state = SLOT_COMPLETE & slot[s].held[w]
    & (OLD_DRAIN_ANY_ORDER | slot[s].rank = 0)
  ==>
  var t : Tag;
  begin
    t := slot[s].tag;
    l2_mem[t][w] := slot[s].data[w];

    -- L2 may serve an earlier read of the word before or after this beat
    if refresh then
      for r : ReadId do
        if l2_read[r].valid & l2_read[r].tag = t & l2_read[r].word = w then
          l2_read[r].data := slot[s].data[w];
        end;
      end;
    end;

    slot[s].held[w] := false;
    undefine slot[s].data[w];
    if forall x : Word do !slot[s].held[x] endforall then
      release_slot(s);
    end;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Word requests and fills
-- ---------------------------------------------------------------------------

ruleset e : EntryId; w : Word do
  rule "l2_req word"
    entry[e].valid & entry[e].pending[w] & !entry[e].issued[w]
    & free_read() != READS
    & (OLD_NO_WB_HOLD | !wb_holds(entry[e].tag, w))
  ==>
  var r : ReadId;
  begin
    r := free_read();
    l2_read[r].valid := true;
    l2_read[r].epoch := OLD_NO_EPOCH | epoch;
    l2_read[r].entry := e;
    l2_read[r].tag := entry[e].tag;
    l2_read[r].word := w;
    l2_read[r].data := l2_mem[entry[e].tag][w];
    entry[e].issued[w] := true;
  end;
endruleset;

ruleset r : ReadId do
  rule "l2_fill beat"
    l2_read[r].valid & !fill.full
  ==>
  begin
    -- fills accepted while the ports wait for l2_req_idle are dropped
    if !wait_idle then
      fill.full := true;
      fill.epoch := l2_read[r].epoch;
      fill.entry := l2_read[r].entry;
      fill.word := l2_read[r].word;
      fill.data := l2_read[r].data;
    end;
    clear_read(r);
  end;
endruleset;

rule "fill dropped"
  fill.full
  & !(fill.epoch = (OLD_NO_EPOCH | epoch)
      & entry[fill.entry].valid
      & (OLD_INSTALL_ANY_FILL | entry[fill.entry].pending[fill.word] & entry[fill.entry].issued[fill.word]))
==>
begin
  clear_fill();
end;

rule "fill to bank"
  fill.full & set_takes_write()
  & fill.epoch = (OLD_NO_EPOCH | epoch)
  & entry[fill.entry].valid
  & (OLD_INSTALL_ANY_FILL | entry[fill.entry].pending[fill.word] & entry[fill.entry].issued[fill.word])
==>
var e : EntryId;
var w : Word;
begin
  e := fill.entry;
  w := fill.word;
  assert sector_hit(entry[e].tag) & cache.locked "fill for a sector the set does not hold";

  if !cache.valid[w] then
    cache.valid[w] := true;
    cache.dirty[w] := false;
    cache.data[w] := fill.data;
  end;

  if entry[e].waiter[w] then
    assert fill.data = entry[e].expect[w] "load miss returns a stale word";
  end;

  entry[e].pending[w] := false;
  entry[e].issued[w] := false;
  entry[e].waiter[w] := false;
  undefine entry[e].expect[w];
  if forall x : Word do !entry[e].pending[x] endforall then
    clear_entry(e);
    cache.locked := false;
  end;
  clear_fill();
end;

-- ---------------------------------------------------------------------------
-- Core reset
-- ---------------------------------------------------------------------------

-- Every core-clock register clears and dirty data is lost, so the last
-- stored value of every word falls back to what L2 holds.
rule "core reset"
  resets_left > 0
==>
begin
  clear_set();
  clear_head();
  for e : EntryId do clear_entry(e); end;
  for s : SlotId do clear_slot(s); end;
  clear_fill();
  epoch := !epoch;
  wait_idle := !OLD_NO_IDLE_WAIT;
  resets_left := resets_left - 1;
  for t : Tag do
    for w : Word do
      last_store[t][w] := l2_mem[t][w];
    end;
  end;
end;

rule "l2_req_idle seen"
  wait_idle & l2_idle()
==>
begin
  wait_idle := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "data: a valid word holds the last stored value"
  cache.present ->
    forall w : Word do
      cache.valid[w] -> cache.data[w] = last_store[cache.tag][w]
    endforall;

invariant "ownership: the newest value of an absent word is where the tracker reads it"
  forall t : Tag do forall w : Word do
    !(sector_hit(t) & cache.valid[w]) -> outside_value(t, w) = last_store[t][w]
  endforall endforall;

invariant "ownership: no live word request while the write-back path holds the word"
  CHECK_LIVE_REQUEST -> forall e : EntryId do forall w : Word do
    (entry[e].valid & entry[e].issued[w]) ->
      !(exists s : SlotId do slot_has(s, entry[e].tag, w) endexists)
  endforall endforall;

invariant "ordering: a locked set holds the sector of a live entry"
  forall e : EntryId do
    entry[e].valid -> (cache.locked & sector_hit(entry[e].tag))
  endforall;

liveness "no deadlock: the cache can always drain to idle"
  !head.busy & !fill.full & !wait_idle & l2_idle()
  & (forall e : EntryId do !entry[e].valid endforall)
  & (forall s : SlotId do slot[s].state = SLOT_FREE endforall);
