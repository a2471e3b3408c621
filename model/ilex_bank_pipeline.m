-- ---------------------------------------------------------------------------
-- ilex_bank_pipeline.m : bank pipeline and miss tracker, cycle by cycle
-- ---------------------------------------------------------------------------

const
  QUEUE    : 2;
  REQUESTS : 3;

  WATCH_TAG  : 0;
  WATCH_WORD : 0;

  -- rule switches, all false for the plan as fixed
  OLD_NO_AGE_ORDER       : false;
  OLD_NO_SQUASH          : false;
  OLD_NO_MERGE_WAIT      : false;
  OLD_NO_DRAIN_WITHHOLD  : false;
  OLD_WRITE_DURING_DRAIN : false;
  OLD_LOCK_BIT           : false;

type
  Tag   : 0..1;
  Word  : 0..1;
  Value : 0..1;
  Index : 0..QUEUE-1;
  Count : 0..QUEUE;

  Kind  : enum { LOAD, STORE_FULL, STORE_SUB };
  Op    : enum { OP_NONE, OP_REQUEST, OP_VICTIM, OP_FILL };
  Input : enum { IN_NONE, IN_LOAD, IN_STORE_FULL, IN_STORE_SUB };

  Request : record
    kind   : Kind;
    tag    : Tag;
    word   : Word;
    expect : Value;
    data   : Value;
    issued : boolean;
  end;

  Stage : record
    op     : Op;
    slot   : Index;
    kind   : Kind;
    tag    : Tag;
    word   : Word;
    data   : Value;
    expect : Value;
    write  : boolean;
  end;

var
  -- port buffers (one entry per port, the store port's age bit)
  ld_buf      : record valid : boolean; tag : Tag; word : Word; expect : Value; end;
  st_buf      : record valid : boolean; kind : Kind; tag : Tag; word : Word; data : Value;
                       expect : Value; end;
  st_older    : boolean;

  queue       : array [Index] of Request;
  count       : Count;

  s3          : Stage;
  s4          : Stage;

  -- set state
  present     : boolean;
  set_tag     : Tag;
  valid       : array [Word] of boolean;
  dirty       : array [Word] of boolean;
  sram        : array [Word] of Value;
  locks       : 0..2;

  pw          : record valid : boolean; word : Word; data : Value; end;

  -- miss offer and registered answer
  miss_wait   : 0..3;

  -- victim drain
  victim      : record active : boolean; tag : Tag; unread : array [Word] of boolean;
                       untaken : array [Word] of boolean; data : array [Word] of Value;
                       offer : 0..3; word : Word; end;

  -- tracker entry
  entry       : record valid : boolean; tag : Tag; pending : array [Word] of boolean;
                       waiter : array [Word] of boolean; expect : array [Word] of Value; end;

  fill_slot   : record valid : boolean; word : Word; data : Value; last : boolean; end;

  mem         : array [Tag] of array [Word] of Value;
  last_store  : array [Tag] of array [Word] of Value;
  budget      : 0..REQUESTS;

-- ---------------------------------------------------------------------------
-- Idle fields
-- ---------------------------------------------------------------------------

procedure clear_stage(var s : Stage);
begin
  s.op := OP_NONE;
  undefine s.slot;
  undefine s.kind;
  undefine s.tag;
  undefine s.word;
  undefine s.data;
  undefine s.expect;
  s.write := false;
end;

procedure clear_ld_buf();
begin
  ld_buf.valid := false;
  undefine ld_buf.tag;
  undefine ld_buf.word;
  undefine ld_buf.expect;
end;

procedure clear_st_buf();
begin
  st_buf.valid := false;
  undefine st_buf.kind;
  undefine st_buf.tag;
  undefine st_buf.word;
  undefine st_buf.data;
  undefine st_buf.expect;
  st_older := false;
end;

procedure clear_queue_entry(i : Index);
begin
  undefine queue[i];
end;

procedure clear_pw();
begin
  pw.valid := false;
  undefine pw.word;
  undefine pw.data;
end;

procedure clear_victim();
begin
  victim.active := false;
  undefine victim.tag;
  victim.offer := 0;
  undefine victim.word;
  for w : Word do
    victim.unread[w] := false;
    victim.untaken[w] := false;
    undefine victim.data[w];
  end;
end;

procedure clear_entry();
begin
  entry.valid := false;
  undefine entry.tag;
  for w : Word do
    entry.pending[w] := false;
    entry.waiter[w] := false;
    undefine entry.expect[w];
  end;
end;

procedure clear_fill_slot();
begin
  fill_slot.valid := false;
  undefine fill_slot.word;
  undefine fill_slot.data;
  undefine fill_slot.last;
end;

-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function watched(t : Tag; w : Word) : boolean;
begin
  return t = WATCH_TAG & w = WATCH_WORD;
end;

function sector_hit(t : Tag) : boolean;
begin
  return present & set_tag = t;
end;

-- Read of the data half with forwarding from the pending-write register.
function read_word(w : Word) : Value;
begin
  if pw.valid & pw.word = w then
    return pw.data;
  end;
  return sram[w];
end;

-- Accepted grants with grant_lock not yet closed by a fill with fill_last.
function locked() : boolean;
begin
  return locks > 0;
end;

function takes_write() : boolean;
begin
  return OLD_WRITE_DURING_DRAIN | !(exists w : Word do victim.unread[w] endexists);
end;

function first_unissued() : Count;
begin
  for i : Index do
    if i < count & !queue[i].issued then
      return i;
    end;
  end;
  return QUEUE;
end;

function reads_half(o : Op; k : Kind) : boolean;
begin
  return o = OP_VICTIM | (o = OP_REQUEST & k != STORE_FULL);
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "after tag sweep"
begin
  clear_ld_buf();
  clear_st_buf();
  for i : Index do clear_queue_entry(i); end;
  count := 0;
  clear_stage(s3);
  clear_stage(s4);
  present := false;
  undefine set_tag;
  for w : Word do
    valid[w] := false;
    dirty[w] := false;
    sram[w] := 0;
  end;
  locks := 0;
  clear_pw();
  miss_wait := 0;
  clear_victim();
  clear_entry();
  clear_fill_slot();
  for t : Tag do
    for w : Word do
      mem[t][w] := 0;
      last_store[t][w] := 0;
    end;
  end;
  budget := REQUESTS;
end;

-- ---------------------------------------------------------------------------
-- Queue
-- ---------------------------------------------------------------------------

procedure enqueue(k : Kind; t : Tag; w : Word; e : Value; d : Value);
begin
  queue[count].kind := k;
  queue[count].tag := t;
  queue[count].word := w;
  queue[count].expect := e;
  if k = STORE_FULL then
    queue[count].data := d;
  end;
  queue[count].issued := false;
  count := count + 1;
end;

procedure dequeue(i : Index);
begin
  for j : Index do
    if j >= i & j < count - 1 then
      queue[j] := queue[j + 1];
    end;
  end;
  clear_queue_entry(count - 1);
  count := count - 1;
  if s3.op = OP_REQUEST & s3.slot > i then
    s3.slot := s3.slot - 1;
  end;
end;

procedure unissue_all();
begin
  for i : Index do
    if i < count then
      queue[i].issued := false;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- in:     request offered on the ports this cycle
-- slot:   slot choice among the eligible kinds (any arbiter)
-- grant:  tracker accepts a miss that it could accept
-- take:   top takes the victim word on offer
-- send:   tracker sends a fill for a pending word
ruleset in : Input; it : Tag; iw : Word; slot : Op; grant : boolean; take : boolean; send : boolean do
rule "clock"
  -- the port only offers while its buffer has room
  (in = IN_NONE | (in = IN_LOAD & !ld_buf.valid) | (in != IN_LOAD & !st_buf.valid))
  & (in = IN_NONE -> (it = 0 & iw = 0))
  & (in != IN_NONE -> budget > 0)
==>
var n3 : Stage;
var n4 : Stage;
var missed : boolean;
var drained : boolean;
var read_now : boolean;
var i : Count;
var w : Word;
var v : Value;
var ld_go : boolean;
var st_go : boolean;
var free : Count;
begin
  clear_stage(n3);
  clear_stage(n4);
  missed := false;

  -- stage 3: lookup
  if s3.op = OP_REQUEST then
    i := s3.slot;
    w := s3.word;
    if !sector_hit(s3.tag) | !valid[w] then
      -- a full-word store hits any word of a present sector
      if s3.kind = STORE_FULL & sector_hit(s3.tag) then
        n4 := s3;
        n4.write := true;
        dequeue(i);
      else
        if miss_wait != 0 then
          error "second miss while a miss is outstanding";
        end;
        missed := true;
        miss_wait := 1;
      end;
    elsif s3.kind = LOAD then
      assert read_word(w) = queue[i].expect "load hit returns a stale word";
      dequeue(i);
    else
      n4 := s3;
      n4.write := true;
      if s3.kind = STORE_SUB then
        n4.data := read_word(w);
      end;
      dequeue(i);
    end;
  elsif s3.op = OP_VICTIM then
    victim.data[s3.word] := read_word(s3.word);
    victim.unread[s3.word] := false;
  elsif s3.op = OP_FILL then
    n4 := s3;
    n4.write := true;
  end;

  -- stage 2: slot choice, squashed behind a miss
  read_now := false;
  if missed & !OLD_NO_SQUASH then
    unissue_all();
  elsif slot = OP_REQUEST then
    i := first_unissued();
    if i != QUEUE & (miss_wait = 0 | OLD_NO_SQUASH) then
      w := queue[i].word;
      if (queue[i].kind = LOAD | takes_write())
         & !(locked() & !sector_hit(queue[i].tag))
         & !(victim.active & !sector_hit(queue[i].tag))
         & !(queue[i].kind = STORE_SUB & entry.valid & entry.tag = queue[i].tag
             & entry.pending[w])
         & !(!OLD_NO_MERGE_WAIT & n4.write & n4.word = w & queue[i].kind != STORE_FULL)
         & !(!OLD_NO_DRAIN_WITHHOLD & s4.write & pw.valid & pw.word != s4.word
             & queue[i].kind != STORE_FULL) then
        n3.op := OP_REQUEST;
        n3.slot := i;
        n3.kind := queue[i].kind;
        n3.tag := queue[i].tag;
        n3.word := w;
        n3.expect := queue[i].expect;
        if queue[i].kind = STORE_FULL then
          n3.data := queue[i].data;
        end;
        queue[i].issued := true;
        read_now := reads_half(OP_REQUEST, queue[i].kind);
      end;
    end;
  elsif slot = OP_VICTIM then
    if exists x : Word do victim.unread[x] endexists
       & !(!OLD_NO_DRAIN_WITHHOLD & s4.write & pw.valid & pw.word != s4.word) then
      w := 0;
      if !victim.unread[0] then w := 1; end;
      n3.op := OP_VICTIM;
      n3.word := w;
      read_now := true;
    end;
  elsif slot = OP_FILL then
    if fill_slot.valid & takes_write() then
      n3.op := OP_FILL;
      n3.word := fill_slot.word;
      n3.data := fill_slot.data;
      if fill_slot.last then
        locks := OLD_LOCK_BIT ? 0 : locks - 1;
      end;
      clear_fill_slot();
    end;
  end;

  -- pending-write register drains in a cycle that does not read the half
  if !read_now & pw.valid then
    sram[pw.word] := pw.data;
    clear_pw();
  end;

  -- stage 4: merge and write into the pending-write register
  -- a fill does not install over a word that a store made valid
  if s4.write & s4.op = OP_FILL & valid[s4.word] then
    s4.write := false;
  end;
  if s4.write then
    if pw.valid & pw.word != s4.word then
      -- the register drained this cycle only if slot choice left the half free
      error "pending-write register overwritten before it drained";
    end;
    pw.valid := true;
    pw.word := s4.word;
    if s4.op = OP_REQUEST & s4.kind = STORE_SUB then
      pw.data := watched(s4.tag, s4.word) ? 1 - s4.data : 0;
      if watched(s4.tag, s4.word) then
        assert pw.data = s4.expect "sub-word store merged into a stale word";
      end;
    else
      pw.data := s4.data;
    end;
    valid[s4.word] := true;
    dirty[s4.word] := s4.op = OP_REQUEST;
  end;

  -- miss offer, registered answer two cycles later
  if miss_wait = 3 then
    miss_wait := 0;
    i := 0;
    -- the missing request is the queue head
    w := queue[0].word;
    if grant & (!sector_hit(queue[0].tag) -> !victim.active)
       & !(entry.valid & entry.tag != queue[0].tag)
       & !(queue[0].kind = LOAD & entry.valid & entry.waiter[w]) then
      -- sector miss: read the dirty mask, write the new tag, start the drain
      if !sector_hit(queue[0].tag) then
        if present & exists x : Word do dirty[x] endexists then
          victim.active := true;
          victim.tag := set_tag;
          for x : Word do
            victim.unread[x] := dirty[x];
            victim.untaken[x] := dirty[x];
          end;
        end;
        present := true;
        set_tag := queue[0].tag;
        for x : Word do
          valid[x] := false;
          dirty[x] := false;
        end;
      end;
      if queue[0].kind != STORE_FULL then
        -- grant_lock only when the answer allocates the entry
        if !entry.valid then
          entry.valid := true;
          entry.tag := queue[0].tag;
          locks := OLD_LOCK_BIT ? 1 : locks + 1;
        end;
        entry.pending[w] := true;
        if queue[0].kind = LOAD then
          entry.waiter[w] := true;
          entry.expect[w] := queue[0].expect;
          dequeue(0);
          if n3.op = OP_REQUEST & n3.slot > 0 then
            n3.slot := n3.slot - 1;
          end;
        else
          queue[0].issued := false;
        end;
      else
        queue[0].issued := false;
      end;
    else
      queue[0].issued := false;
    end;
  elsif miss_wait > 0 & !missed then
    miss_wait := miss_wait + 1;
  end;

  -- victim word offer and registered take
  if victim.active & victim.offer = 0 then
    for x : Word do
      if victim.offer = 0 & victim.untaken[x] & !victim.unread[x] then
        victim.offer := 1;
        victim.word := x;
      end;
    end;
  elsif victim.offer = 1 then
    if take then
      victim.offer := 2;
    else
      victim.offer := 0;
      undefine victim.word;
    end;
  elsif victim.offer = 2 then
    mem[victim.tag][victim.word] := victim.data[victim.word];
    victim.untaken[victim.word] := false;
    undefine victim.data[victim.word];
    victim.offer := 0;
    undefine victim.word;
    if forall x : Word do !victim.untaken[x] endforall then
      clear_victim();
    end;
  end;

  -- tracker: fill of a pending word, held while its victim word is in the bank
  if send & entry.valid & !fill_slot.valid then
    for x : Word do
      if !fill_slot.valid & entry.pending[x]
         & !(victim.active & victim.tag = entry.tag) then
        fill_slot.valid := true;
        fill_slot.word := x;
        fill_slot.data := mem[entry.tag][x];
        if entry.waiter[x] then
          assert fill_slot.data = entry.expect[x] "load miss returns a stale word";
        end;
        entry.pending[x] := false;
        entry.waiter[x] := false;
        undefine entry.expect[x];
        fill_slot.last := forall y : Word do !entry.pending[y] endforall;
        if fill_slot.last then
          clear_entry();
        end;
      end;
    end;
  end;

  -- request crossbar: a head waits while an older request is buffered
  free := QUEUE - count;
  ld_go := ld_buf.valid & free > 0 & (OLD_NO_AGE_ORDER | !(st_buf.valid & st_older));
  st_go := st_buf.valid & free > (ld_go ? 1 : 0) & (OLD_NO_AGE_ORDER | !(ld_buf.valid & !st_older) | ld_go);
  if ld_go then
    enqueue(LOAD, ld_buf.tag, ld_buf.word, ld_buf.expect, 0);
    clear_ld_buf();
  end;
  if st_go then
    enqueue(st_buf.kind, st_buf.tag, st_buf.word, st_buf.expect, st_buf.data);
    clear_st_buf();
  end;

  -- ports: one request per cycle, stores update the program-order value
  if in != IN_NONE then
    budget := budget - 1;
  end;
  if in = IN_LOAD then
    ld_buf.valid := true;
    ld_buf.tag := it;
    ld_buf.word := iw;
    ld_buf.expect := last_store[it][iw];
    st_older := st_buf.valid;
  elsif in != IN_NONE then
    st_buf.valid := true;
    st_buf.kind := (in = IN_STORE_FULL) ? STORE_FULL : STORE_SUB;
    st_buf.tag := it;
    st_buf.word := iw;
    st_older := false;
    if watched(it, iw) then
      last_store[it][iw] := 1 - last_store[it][iw];
    end;
    st_buf.expect := last_store[it][iw];
    if in = IN_STORE_FULL then
      st_buf.data := last_store[it][iw];
    end;
  end;

  s3 := n3;
  s4 := n4;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "data: a valid word holds the last stored value once the bank is idle"
  (count = 0 & !ld_buf.valid & !st_buf.valid & s3.op = OP_NONE & !s4.write & present)
  -> forall w : Word do valid[w] -> read_word(w) = last_store[set_tag][w] endforall;

invariant "ownership: an absent word's newest value is in the victim or below"
  (count = 0 & !ld_buf.valid & !st_buf.valid & s3.op = OP_NONE & !s4.write)
  -> forall t : Tag do forall w : Word do
       !(sector_hit(t) & valid[w]) ->
         ((victim.active & victim.tag = t & victim.untaken[w])
            ? (victim.unread[w] ? read_word(w) : victim.data[w])
            : mem[t][w]) = last_store[t][w]
     endforall endforall;

invariant "ownership: a live entry's sector is the locked set's sector"
  entry.valid -> (locked() & sector_hit(entry.tag));

liveness "no deadlock: the bank can always drain to idle"
  count = 0 & !ld_buf.valid & !st_buf.valid & s3.op = OP_NONE & !s4.write
  & miss_wait = 0 & !victim.active & !entry.valid & !fill_slot.valid;
