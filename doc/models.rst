==========================================
Ilex-L1D Protocol Models
==========================================

Two Murphi models check the rules by which Ilex-L1D keeps data, order and
ownership between its banks, the miss tracker, the write-back buffer and L2.
The first covers the messages between L1 and L2. The second covers one bank
pipeline and the tracker cycle by cycle. Both are checked by Rumur, whose
generated C is compiled with ``-O2 -mcx16`` and run on two threads. Each
model runs in under two minutes, against a limit of five.

Both models carry a switch for each rule that the plan replaced or that the
models added. With every switch off a model describes the design as
specified in "Ilex-L1D Specification" and must pass. A variant turns one
switch on, and ``make model`` requires it to fail with the counterexample
given in this document. The scenario of every counterexample is a testbench
case.

1. Running the Models
=====================

``make model`` in the repository root calls ``make -C model``, which builds
and runs both models and all variants. Outputs (generated Murphi, C,
binaries and logs) go to ``build/model/``. The targets are listed below.

==========================  ===================================================
Target                      Runs
==========================  ===================================================
``all``                     Every target below
``l2_protocol``             The L1 to L2 model as specified, must pass
``bank_pipeline``           The bank pipeline model as specified, must pass
``l2_protocol_variants``    Six old-rule variants, each must fail as listed
``bank_pipeline_variants``  Six old-rule variants, each must fail as listed
==========================  ===================================================

A run that finds no error when one is expected, or that takes more than five
minutes, fails. The whole of ``make model`` takes about four and a half
minutes on two threads.

2. L1 to L2 Message Model
=========================

2.1 What it represents
----------------------

The model (``model/ilex_l2_protocol.m``) holds one set of one bank, the miss
tracker, the write-back buffer, the L2 and the core reset. A lookup is one
atomic step here, since the pipeline has its own model. The messages are the
word request on ``l2_req_`` with its tag {epoch, entry, word}, the fill on
``l2_fill_``, the victim word on ``evict_`` with its take, and the beat on
``l2_wb_``. A fill that no state expects is either dropped as the
specification says or stops the run with an error.

The L2 accepts a read when it has a free place and returns reads in any
order. A read takes the data that L2 holds when it is accepted. A beat of
the same word that is accepted later may or may not change what the read
returns, so the L2 reorders its two channels as far as the stated rule
allows: a read accepted after a beat of the same word returns that beat's
data. ``l2_req_idle`` is high when L2 holds no read.

The model's size is given in the table below.

=========================  =======  ===============================================
Item                       Size     Reason
=========================  =======  ===============================================
Banks, sets                1, 1     Every hazard here lies within one set
Sectors (tags)             2        Smallest that replaces
Words per sector           2        Two words give merge and partial eviction
Tracker entries            1        A set holds one live entry at a time
Write-back slots           2        A sector can be in two slots at once
Reads held by L2           2        One stale read and one live read
Core resets                2        Epoch wraps after two
Words carrying data        1        Tag 0, word 0; every other word stays 0
=========================  =======  ===============================================

Every store to the watched word inverts it, so any stale copy differs from
the newest value. A sub-word store is modelled as inverting the word it
merges into, so its result depends on the word that it read.

2.2 What it checks
------------------

The properties are given in the table below.

================  ===================================================================
Property          Check
================  ===================================================================
Data              A valid word holds the last stored value. A load hit returns it,
                  and a fill answers a load miss with the value that was last stored
                  before the load
Ownership         A word that is not valid in the set has its newest value in the
                  youngest write-back slot that holds it, or else in L2. No word
                  request is live while a slot holds that word
Ordering          A live entry belongs to the sector of the locked set, so a fill
                  lands in its own sector
Deadlock          From every state the cache can reach idle: no entry, no slot,
                  no fill, no read at L2 and the ports ready (Rumur liveness)
================  ===================================================================

2.3 Results
-----------

The run of the model as specified is shown in the table below.

==================  ===========  ============  =========  =========================
Model               States       Rules fired   Time       Result
==================  ===========  ============  =========  =========================
``l2_protocol``     288,951      1,820,299     12 s       No error
==================  ===========  ============  =========  =========================

2.4 Decisions
-------------

The plan left the following open, and the model fixes them as stated. The
specification takes each one.

* A slot that is reserved or filling counts as holding every word of its
  sector for the tracker's hold, since the dirty mask is not known to the top
  until the last victim word is taken.
* A fill accepted while the ports wait for ``l2_req_idle`` after a core reset
  is dropped when it is accepted, not when it is decoded. Otherwise a fill
  taken into the fill register just before ``l2_req_idle`` is seen would be
  decoded against the new state.
* A clean victim reserves a slot and frees it with ``evict_none``, as for the
  full design.
* Write-back slots of one half drain in the order in which they were
  reserved (counterexample C5 below).

2.5 Counterexamples
-------------------

Each old rule was put back and the model run again. The results are shown in
the table below. Variant names are those of the ``make`` target.

===  ======================  ===========================================
ID   Variant                 Property that failed
===  ======================  ===========================================
C1   ``l2p_empty_entry``     Deadlock (liveness)
C2   ``l2p_two_resets``      Load miss returns a stale word
C3   ``l2p_no_epoch``        Load miss returns a stale word
C4   ``l2p_read_overtake``   Load miss returns a stale word
C5   ``l2p_drain_order``     Newest value of an absent word
C6   ``l2p_victim_word``     Load miss returns a stale word
===  ======================  ===========================================

Every variant fails within ten seconds. The search runs on two threads and
stops at the first error, so the state count at that point changes from run
to run.

**C1. Full-word store sector miss keeps an empty entry (design review R2).**
The set holds sector A. A full-word store to sector B misses, and the old
rule allocates an entry with an empty pending mask and locks the set. No
fill ever comes, so the lock never falls and a later load to sector A waits
for ever. Rule: an entry with an empty pending mask is freed at once and the
answer carries no ``grant_lock``. Bench case: a full-word store miss to a
set, then a load to the sector that it replaced, which must return.

**C2. Two core resets while a fill is outstanding.** The model shows that
the epoch bit alone does not stop a stale fill. A load misses on tag 0,
word 0 and its request leaves with tag {epoch 0, entry 0, word 0}. Two core
resets follow while L2 still holds the read, and the epoch is 0 again. A
store writes word 0, a miss to the other sector evicts it, and its beat
reaches L2. A new load miss of tag 0, word 0 then issues a request with the
same tag {0, 0, 0}. L2 returns the old read first, the cache takes it as
current and the load gets the value from before the store. Rule: after every
core reset the ports stay not ready until ``l2_req_idle`` is high, and every
fill accepted before that is dropped. With that rule the model passes even
without the epoch bit, so the epoch is a second guard. Bench case: hold one
fill in the L2 model across two core resets with ``l2_req_idle`` low,
return it after the second reset, and check that no port is ready before
``l2_req_idle`` rises, that the fill is dropped and logged stale, and that a
load in the first ready cycle returns L2's data.

**C3. Core reset with no epoch and no idle wait (design review R6).** With
neither rule one reset is enough: the old fill of entry 0 lands on the new
entry 0 and answers a new load with old data. Bench case: the R6 run, a core
reset with reads outstanding and the stale fills returned after it.

**C4. L2 read overtaking the write-back of the same word.** Sector A holds a
dirty word 0. A full-word store to sector B evicts A into slot 0 and the word
is taken. A load of A, word 0 evicts B into slot 1 and allocates an entry.
Without the hold, the tracker issues the read of A, word 0 while slot 0
still holds the word. L2 accepts the read before the beat and returns the
old data to the load. Rule: the tracker holds a word request while a slot
that is not free holds the sector and that word has not left on
``l2_wb_``. Bench case: keep ``l2_wb_ready`` low, store, evict and load
the same word back, and check that ``l2_req_valid`` for the word does not
rise before its beat is taken and that the load returns the stored value.

**C5. Write-back slots drained out of order (fault in the specification).**
"Ilex-L1D Specification", section 7.3, says that the order among complete
slots is free. The model shows that it is not. The trace, for tag 0,
word 0 of one set, is as follows.

1. A full-word store writes value 1 to A, word 0.
2. A full-word store to B evicts A into slot 0, which completes.
3. A full-word store writes value 0 to A, word 0, which evicts B into slot 1.
4. Slot 1 drains and frees.
5. A load of B evicts A (value 0) into slot 1, which completes.
6. Slot 1 drains first and L2 holds 0. Slot 0 drains after it and L2 holds
   the older value 1, while the cache no longer holds the word.

Rule: the slots of one write-back buffer drain in the order in which they
were reserved. Bench case: with ``l2_wb_ready`` low, make one word of one
set dirty, evict it, store it again and evict it again so that two slots of
the same half hold it, then raise ``l2_wb_ready`` and check that L2 ends
with the second value and a later load returns it.

**C6. Load of a victim's word before that word reaches the write-back
buffer.** Sector A holds a dirty word 0. A full-word store to sector B
replaces A (no lock, since it fetches nothing), and the victim word is still
in the data macro. The old rules let a load of A miss at once and the
tracker counts only taken words as held, so the read of A, word 0 reaches L2
before the victim word is in the buffer and the load gets the old data.
Either of two rules closes it, and the specification keeps both: the set
stays locked until the last victim word has been taken (section 5.5), and a
slot that is not yet complete holds all eight words (section 7.4). Bench
case: a full-word store miss that evicts a dirty sector, then at once a load
of the victim's dirty word, with ``evict_take`` delayed.

The check that a fill must be for a pending word of its entry (design
review R6) gives no counterexample while the idle wait holds. It stays as a
second guard.

3. Bank Pipeline Model
======================

3.1 What it represents
----------------------

The model (``model/ilex_bank_pipeline.m``) holds one bank and the tracker,
and one rule advances every stage by one clock cycle. The inputs of each
cycle are chosen freely: the request on the ports, the slot choice among the
eligible kinds (so every arbiter is covered), whether the tracker accepts a
miss that it may accept, whether the top takes the victim word on offer, and
whether the tracker sends a fill.

The stages and tables in the model are listed below.

==========================  ======================================================
Part                        Modelled as
==========================  ======================================================
Port buffers                One load port and the store port, one entry each,
                            with the age of the store against the load
Request crossbar            A head goes only if no older request is buffered.
                            Requests of one cycle enter the queue load first
Bank queue                  Two entries, in order, an entry kept until its
                            lookup is final
Slot choice (cycle 2)       Next request, victim word read or fill, or nothing
Lookup (cycle 3)            Tag compare, word valid, read with forwarding from
                            the pending-write register
Merge (cycle 4)             Sub-word merge, every write enters the pending-write
                            register
Pending-write register      One per half, drains in a cycle that does not read
                            the half
Miss and answer             Offer in the cycle after the lookup, answer three
                            cycles after the lookup, squash behind the miss
Tracker                     One entry with pending mask and return IDs
Set lock and victim drain   Lock count, dirty mask read at the answer, words read
                            in free slots and taken by a registered
                            ``evict_take``
Fill slot                   One per half, with its credit
==========================  ======================================================

Both words lie in one data half, so every write and every read of the model
meets at the one pending-write register. The size is given in the table
below.

=========================  =======  ===============================================
Item                       Size     Reason
=========================  =======  ===============================================
Banks, sets, halves        1, 1, 1  Smallest where requests collide
Sectors (tags)             2        Smallest that replaces
Words                      2        One half, two words
Queue entries              2        Still collides behind a miss
Tracker entries            1        A set holds one live entry at a time
Requests per run           3        Four for the age variant (section 3.5)
Words carrying data        1        Tag 0, word 0
=========================  =======  ===============================================

3.2 What it checks
------------------

The properties are given in the table below.

================  ===================================================================
Property          Check
================  ===================================================================
Data              A load hit and a load miss return the value last stored before
                  the load in port order. A merge reads the newest word. With the
                  bank idle every valid word holds the last stored value
Ordering          Loads and stores take effect in port order, and the pending-write
                  register is never overwritten before it drains
Ownership         With the bank idle the newest value of an absent word is in the
                  victim (macro or taken data) or below. A live entry belongs to the
                  sector of the locked set. No second miss arrives while one waits
                  for its answer
Deadlock          From every state the bank can reach idle (Rumur liveness)
================  ===================================================================

3.3 Results
-----------

The run of the model as specified is shown in the table below.

==================  ===========  ============  =========  =========================
Model               States       Rules fired   Time       Result
==================  ===========  ============  =========  =========================
``bank_pipeline``   159,347      8,261,088     107 s      No error
==================  ===========  ============  =========  =========================

3.4 Decisions
-------------

The plan left the following open, and the model fixes them as stated.

* Every write (full-word store, merge result, fill) enters the pending-write
  register in the merge stage, so the register has one write point. A read
  of a word with any write in flight waits one cycle, not only one with a
  merge in flight.
* A fill checks the word's valid bit when it writes, in the merge stage, so
  a store one cycle ahead of it stops the install.
* A full-word store reads only the tag macro, so it leaves the data half
  free for a drain.
* The set lock is a count of open grants, and ``grant_lock`` is raised only
  by an answer that allocates the entry (counterexample P6).
* A queue credit is usable in the cycle after the entry leaves. The real
  credit loop is longer, which only delays requests.

3.5 Counterexamples
-------------------

The results of the old-rule variants are shown in the table below.

===  ==========================  ===========================================
ID   Variant                     Property that failed
===  ==========================  ===========================================
P1   ``bpp_load_passes_store``   Load miss returns a stale word
P2   ``bpp_no_squash``           Second miss while a miss is outstanding
P3   ``bpp_merge_in_flight``     Load hit returns a stale word
P4   ``bpp_fill_pw_busy``        Pending-write register overwritten
P5   ``bpp_write_in_drain``      Newest value of an absent word
P6   ``bpp_lock_bit``            Live entry outside the locked sector
===  ==========================  ===========================================

Every variant fails within 25 seconds, P1 being the longest since it needs
four requests.

**P1. Load passing an older store in the port buffers.** Two requests fill
the queue. A full-word store to tag 0, word 0 is accepted and waits in its
port buffer for a credit, and a load of the same word is accepted in the
next cycle. When a credit returns, both heads go in one cycle and the load
enters the queue ahead of the store, so it returns the old value. Rule: a
head request goes to its bank only if no older buffered request goes to the
same bank. Bench case: fill a bank's queue, offer a store and then a load to
one word of that bank while the queue is full, and check the load's data.

**P2. No squash behind a missing lookup (design review R1).** A load of
tag 1 misses and the full-word store to tag 0 issued behind it runs its
lookup, which misses too, while the first miss waits for its answer. Rule:
the bank squashes the request issued behind a missing lookup and issues
nothing until the answer. Bench case: the R1 run.

**P3. Read of a word with its merge in flight (design review R3).** A
sub-word store to tag 0, word 0 misses, is filled and retries, and a load of
the same word issues in the next cycle. The load's lookup runs while the
merge is in the merge stage, reads the word before the merge and returns
the old value. Rule: a read of a word with a write in flight waits one
cycle. Bench case: a sub-word store and a load of the same word on
consecutive cycles, both after a fill, and the R3 scatter run.

**P4. Fill arriving when the half's pending-write register is busy.** A load
of tag 1, word 0 misses. A full-word store to word 1 of the same sector sits
in the pending-write register when the fill of word 0 reaches the merge
stage, and a load issued in that cycle reads the half, so the register
cannot drain and the fill would overwrite it. Rule: slot choice withholds a
read of a half in a cycle in which the merge stage writes the half and its
pending-write register holds another word. Bench case: a load miss, then a
full-word store to another word of the same half, then loads to that half
every cycle while the fill returns, and a final load of both words.

**P5. Write to a set before its last victim word is read.** Sector 1 holds a
dirty word 0. A full-word store to sector 0, word 0 misses, is accepted and
writes its word before the victim's word 0 has been read from the macro,
so the victim carries the new sector's data and the old value is lost.
Rule: a set takes no write until the last victim word has been read. Bench
case: a dirty sector evicted by a full-word store to the same word of
another sector, with the victim read delayed by loads to the half, then a
load of the evicted word.

**P6. Lock released by a fill in flight (fault in the interface).** The set
holds sector 1 with a dirty word. A load of tag 0, word 0 misses, replaces
sector 1 and its entry locks the set. A second load of the same word follows
and misses. The tracker sends the fill with ``fill_last`` and frees the
entry, and the answer to the second miss, one cycle later, finds no entry
and allocates a new one with ``grant_lock``. The first fill's ``fill_last`` then unlocks the set while the
new entry still has a word pending, so a miss to another sector could
replace the sector and the next fill would land in the wrong sector.
"Ilex-L1D Interface Specification", section 3.3, defines ``grant_lock`` as
"the entry has pending words", which a lock bit cannot follow. Rule: the
bank keeps a two-bit lock count per set, ``grant_lock`` is raised only by an
answer that allocates an entry, and every ``fill_last`` lowers the count.
Bench case: two loads of one word back to back with the fill returned at the
earliest cycle, the second load's retry timed to be accepted between the
tracker sending the fill and the bank writing it, then a load of the other
sector to the same set before the second fill.

4. What the Models Leave Out
============================

The models leave out the following. The testbench covers them.

* More than one bank, set or port of each kind, and the round robin of the
  crossbars and of the write-back write port (design review R5).
* The bank output buffer and ``rsp_take``, which limit throughput but not
  data (design review R4).
* Fill errors, tag parity errors and the tag sweep after a core reset
  (design review R7). The pipeline model has no core reset. The message
  model clears the set at once.
* The second data half, and word requests against a write-back buffer that
  serves four banks.
* The ring and its reset (design review R8).
* Runs longer than three requests in the pipeline model and two resets in
  the message model. Both bounds hold every counterexample above within
  them.
