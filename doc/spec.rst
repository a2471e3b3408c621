==========================================
Ilex-L1D Specification
==========================================

Ilex-L1D is the level-one data cache of a vector server core. It holds
32 KB in eight direct-mapped banks of 4 KB and serves up to three element
requests per cycle from the vector load-store pipe (two loads and one
store). Data moves at word granularity. A sector is eight 8-byte words under
one tag, and the words of a sector lie 64 bytes apart, so the eight words of
one 64-byte line fall into eight different banks and the elements of a
gather or scatter can be served in parallel. The organisation follows
"SecBCache: Evaluating Banked Interleaved Word-Granularity Sector Cache for
gather/scatter Operations on Sparse Data" (Section 3.1).

The cache is built in ASAP7 for 850 MHz (1.176 ns) at the SS corner (0.63 V,
100 C) with 5% OCV. It is made of four placements of one hardened bank-pair
partition around a spine of top logic, with about 98,000 cells and 26 SRAM
macros. Ports, ring registers and the outcome of colliding requests are given
in "Ilex-L1D Interface Specification". This document gives the design behind
them.

1. Organisation
===============

1.1 Address split
-----------------

Requests carry a word address, physical address bits 39:3. The fields are
shown in the table below.

=======  ==========  ======================================================
Bits     Field       Use
=======  ==========  ======================================================
2:0      byte        Byte enables of a store
5:3      bank        Bank pair = bits 5:4, bank in pair = bit 3
8:6      word        Word (subsector) in the sector. Bit 8 selects the data
                     half
14:9     set         64 sets per bank
39:15    tag         25 bits
=======  ==========  ======================================================

A sector is named by its tag, set and bank. A partition receives the bank
address {tag, set, word} (34 bits). For example, byte address 0x1048 is
word 1 of the sector with tag 0 in set 8 of bank 1.

1.2 Banks
---------

Each bank holds 64 sectors, one per set. Its data sit in two 256x64 macros,
one per half. Words 0 to 3 of every sector are in half 0 and words 4 to 7
in half 1. The tag macro holds one 28-bit word per set with the tag, a
2-bit state (00 invalid, 01 valid) and one parity bit. Parity is even over
all 28 bits, so an all-zero word is a valid encoding of an invalid sector.

Per-word valid and dirty bits are flops (512 x 2 per bank), clock gated per
set. The set lock (64 flops per bank) and the eviction state are flops too,
so no random macro content can hold a bank after power-up.

The macros are listed in the table below. Each stands behind a wrapper
(``ilex_data_ram``, ``ilex_tag_ram``, ``ilex_wb_ram``).

==================  ======================  ==============  =====  =======================  =================================
Use                 Macro                   Size (um)       Count  Address                  Word
==================  ======================  ==============  =====  =======================  =================================
Data half           ``fakeram_256x64``      16.72 x 42.00   16     {set, word[1:0]}         64-bit data word
Tag                 ``fakeram7_64x28``      14.63 x 6.00    8      set                      {tag[24:0], state[1:0], parity}
Write-back buffer   ``fakeregfile_128x64``  8.36 x 33.60    2      {slot[3:0], word[2:0]}   64-bit data word, 1R1W with write
                                                                                            mask
==================  ======================  ==============  =====  =======================  =================================

Every pin of these macros is on one vertical edge (M4), so a macro is placed
R0 or MY with that edge toward its logic. Their Liberty views are typical
only. Timing derates them by 10%, and every figure below that rests on them
is an estimate.

1.3 Hierarchy
-------------

The top level ``ilex_l1d`` holds the port buffers, both crossbars, the miss
tracker, the write-back buffer, the L2 interface and one ring station. Each
partition ``ilex_bank_pair`` holds two banks and one ring station. Placement
``u_pair<k>`` holds banks 2k and 2k+1. A partition has about 20,000 cells
and six macros, and the top about 18,000 cells and the two write-back
macros. These sizes are estimates until first synthesis.

The sizes that verification depends on are given in the table below. Those
shared with the RTL are constants of ``ilex_pkg``.

==========================  ========  ===================================================
Item                        Value     Note
==========================  ========  ===================================================
``MISS_ENTRIES``            24        Top parameter, 12 to 24 allowed
L2 tag width T              9         clog2(``MISS_ENTRIES``) + 4 (entry, word, epoch)
Port buffer                 2         Entries per request port
Bank queue                  4         Entries per bank
Bank output buffer          4         Result register and three places
Write-back slots            16        Per buffer, 8 words each
Fill slots                  1         Per half of each bank
==========================  ========  ===================================================

2. Pipeline
===========

2.1 Load hit
------------

A load hit without conflict takes five cycles from the cycle it is offered
on its port to the cycle its response is valid. The stages are shown in the
table below.

=====  =========  ===========================================================================
Cycle  Level      Work
=====  =========  ===========================================================================
0      port       Request offered on ``ls_ld*`` and captured in the port buffer
1      top        Bank decode, credit and order check, request crossbar to the partition pins
2      partition  Input register, queue bypass, slot choice, SRAM address and enable (tag
                  macro and one data half), valid and dirty bits of the set selected
3      partition  SRAM read, half select, tag compare, parity, word-valid check, forwarding
                  from the pending-write register, result register
4      top        Return crossbar choice among hit offers and fill responses, response
                  register
5      port       ``ls_rsp*_valid`` high
=====  =========  ===========================================================================

Every partition input is captured by a register and every partition output
leaves from one, with only buffers in between. Takes, credits and tracker
answers that go back to a partition also leave top registers. No path
crosses the partition boundary twice in one cycle, and a take reaches the
bank logic two cycles after the offer it answers.

2.2 Throughput
--------------

The cache accepts three requests per cycle when the heads of the three port
buffers go to different banks, and returns up to two load responses per
cycle. A sub-word store reads and rewrites its half, so a bank takes
back-to-back sub-word stores to different words of one half at one per two
cycles (section 4.1). Full-word stores, sub-word stores to one word and
sub-word stores that alternate halves keep one per cycle. A gather of eight
elements without bank conflict issues in four cycles on the two load ports.

Two loops set the depth of the bank buffers. A queue place is out of the
top's count from the cycle the request is sent (cycle 1) until the cycle its
returned credit can be spent (cycle 5). A result place is out of the bank's
count from the cycle the load is issued until the bank sees the take, two
cycles after the offer. Both loops are four cycles long, so four places let
a bank serve one request per cycle. The table below gives the steps.

=================  =======================================================  ======
Loop               Steps                                                    Places
=================  =======================================================  ======
Queue credit       Send (1), input register (2), lookup final (3), credit   4
                   pulse from the output register (4), spent again (5)
Result take        Issue (2), lookup (3), offer (4), take registered in     4
                   the top (5), take seen by the bank (6)
=================  =======================================================  ======

With one place fewer, a bank streaming loads skips every fourth cycle. Two
banks streaming loads next to a third bank taking stores would then give
2.5 requests per cycle instead of 3.

2.3 Lookup stage budget
-----------------------

The lookup stage (cycle 3) is the tightest path of the bank. The SRAM read
out, the tag compare, the parity tree and the word-valid check must settle
before the result register captures. The budget at SS is shown in the table
below. The logic delay assumes about ten gate levels at about 35 ps, which is
the delay of an RVT XOR2 at SS with a moderate load.

==================================================================  ========
Item                                                                ps
==================================================================  ========
Clock period                                                        1,176
Setup uncertainty                                                   -35
Available                                                           1,141
SRAM clock-to-output, 218 typical x 1.1 derate x 1.05 OCV           252
Logic, 10 levels x 35 x 1.05 OCV                                    368
Result register setup                                               25
Path total                                                          645
Margin for wire and the fanout of the hit signal                    496
==================================================================  ========

The path is an estimate, because it rests on the typical-only SRAM view.
Slot choice in cycle 2 ends at the SRAM address and enable pins, whose
setup time is 50 ps typical (55 ps derated), and is far shorter.

2.4 Interface budgets
---------------------

The ports at the die edge are registered in the spine, next to their edge.
The external delays leave the budgets in the table below for the wire and
buffers from the pin to the first register, or from the last register to
the pin.

==================  ==============  ==============================
Ports               External delay  Left inside the block
==================  ==============  ==============================
``ls_*``            420 ps          1,141 - 420 = 721 ps
``l2_*``            640 ps          1,141 - 640 = 501 ps
``ring_*``          5 ns            10 - 5 - 0.035 = 4.965 ns
==================  ==============  ==============================

3. Request Path
===============

3.1 Port buffers and order
--------------------------

Each request port has a buffer of two entries. Its ``ready`` comes from a
register and does not depend on ``valid``. Every accepted request records
its age across all six entries, and requests accepted in the same cycle have
equal age.

A request at the head of its buffer may go to its bank only when no older
request in any of the six entries goes to the same bank, whether at a head
or behind one. Requests to one bank therefore leave the port buffers in
acceptance order, and a bank serves its queue in order, so two requests to
one word take effect in the order they were accepted. Requests to different
banks may overtake each other. For example, a store held at the head of the
store buffer by a bank without credits holds a younger load to the same bank
on either load port, while a load to another bank goes ahead.

3.2 Request crossbar and credits
--------------------------------

In cycle 1 the top decodes the bank of each head request and routes up to
three requests to each bank, one from each port. Each request needs one
queue credit of its bank. The top holds four credits per bank in normal
operation and starts from zero after a core reset, when each bank returns
its four credits at the end of its tag sweep. When a bank has fewer credits
than requests, round robin among the ports chooses. The crossbar is logic
from the port-buffer registers to the partition pins, with no register in
between.

3.3 Bank queue
--------------

Each bank has a queue of four entries. It takes up to three requests per
cycle, in the order load port 0, load port 1, store, and issues one per
cycle in order. A request goes from the input register straight to slot
choice when the queue ahead of it is empty. An entry stays in the queue until
its lookup is final, that is, a load hit has its result, a miss has been
accepted, or a full-word store has been written. It then returns one credit.

4. Bank Pipeline
================

4.1 Slot choice
---------------

In cycle 2 slot choice starts one item into the bank's pipeline. The items
and their order of priority are given in the table below.

========  ================================  ==============================================
Priority  Item                              Access
========  ================================  ==============================================
1         Victim word read                  Read of one half
2         Fill from a fill slot             Write of one half, through the lookup stage
                                            and the half's pending-write register
3         Next queue request, or bypass     Tag read, and a read of the word's half for a
                                            load or sub-word store
========  ================================  ==============================================

A pending-write register drains in any cycle in which its half is not read.
When the write in the lookup stage (a store or a fill) needs a register that
holds another word, that register must drain, and slot choice starts no read
of its half in that cycle. A fill waits while its set has an unread victim
word.

A queue request does not issue when a load would find no free place in the
output buffer, when its word has a merge in flight (section 4.4), while the
bank waits for a tracker answer, or when it goes to another sector of a
locked set. A full-word store reads only the tag macro.

4.2 Lookup
----------

In cycle 3 the bank compares the tag, checks the state and the parity,
checks the word's valid bit and selects the word's half. The outcome for each
request is given in the table below.

==================  ============================  ============================  ==================
Request             Tag match, word valid         Tag match, word invalid       No tag match
==================  ============================  ============================  ==================
Load                Hit. Word to the result       Word miss                     Sector miss
                    register
Full-word store     Write. Word set valid and     Write, as for a valid word    Sector miss
                    dirty
Sub-word store      Merge (section 4.4)           Word miss                     Sector miss
==================  ============================  ============================  ==================

An invalid state counts as no tag match. A parity error, when the check is
enabled, is logged and the sector is taken as invalid, so the lookup is a
sector miss with no victim (section 10.2).

4.3 Pending-write register
--------------------------

Each half of each bank has one pending-write register holding a set, a word
and 64 data bits. Every write to a data half passes through it: full-word
stores, merge results and fills. The valid and dirty bits are updated when
the write enters the register. The register drains into its macro as given
in section 4.1, and a write to the word that it holds replaces it in place.

Every read of the half compares its set and word with the register and
takes the register's data on a match. This covers loads, the old-word read
of a merge and victim word reads. The register therefore makes a write
visible from the cycle after it enters, whether or not it has drained.

4.4 Merge
---------

A sub-word store that hits reads the old word in its lookup, replaces the
enabled bytes with the store's bytes and puts the result into the half's
pending-write register at the end of the lookup. A read of the same word one
cycle behind therefore takes the result from the register. A read that would
look up before the result is in the register is held by slot choice for one
cycle. For example, 4-byte stores to 0x1000 (byte enables 0x0F) and 0x1004
(byte enables 0xF0) on consecutive cycles go to one word. The second store
reads the first store's result from the register and keeps both halves.

4.5 Results
-----------

A load hit leaves its word in the result register. The result register and
three places behind it hold results that have not been taken, and the bank
offers one result per cycle on ``rsp_``. An offer that is not taken is made
again later.

Each cycle the return crossbar in the top puts at most two items onto
``ls_rsp0`` and ``ls_rsp1``. A fill response has first priority, and the hit
offers of the eight banks share the rest round robin. Responses of
different loads come back in any order.

5. Miss Handling
================

5.1 Miss and answer
-------------------

When a lookup misses, the bank squashes the request that slot choice issued
behind it and issues nothing more from its queue until the tracker answers.
No request can then act on a tag, valid bit or dirty bit that the miss is
about to change.

The miss is offered on ``miss_`` with its kind (load, sub-word store,
full-word store), the request's tag, set, word and element ID, and for a
sector miss the state and tag of the sector in the set. The tracker takes up
to three misses per cycle, chosen round robin among the eight banks. Its
answer comes with ``miss_take`` from a top register in the next cycle. With
a lookup in cycle 3, the offer is in cycle 4 and the bank sees the answer in
cycle 6. A refused request stays at the head of its queue and looks up
again. An accepted load leaves the queue.

5.2 Tracker entries
-------------------

The miss tracker in the top has ``MISS_ENTRIES`` entries. Each entry holds
one sector that has words on their way from L2, with the fields in the table
below.

==================  =======  ==========================================================
Field               Bits     Use
==================  =======  ==========================================================
Valid               1        Entry in use
Bank, set, tag      34       Sector
Pending mask        8        Words to be filled
Issued mask         8        Pending words already requested from L2
Return ID           8 x 8    Element ID of the load waiting for each word
ID valid            8        A load waits for the word
==================  =======  ==========================================================

5.3 Merge and allocation
------------------------

Each miss taken is compared with every entry in the cycle it is taken, and
the entry it merges into or allocates is visible to the misses of the next
cycle, so back-to-back misses to one sector merge. The misses of one cycle
come from different banks and never name the same sector. The outcome for
each kind of miss is given in the table below.

=================  ==============================================  ==============================================
Miss               Sector in an entry                              No entry for the sector
=================  ==============================================  ==============================================
Load               Merge. The word is set pending if it is not.    Allocate with the word pending and the load's
                   The load's ID is recorded, or the miss is       ID recorded. Answer with ``grant_lock``
                   refused when the word already has an ID.
                   Answer with ``grant_lock``
Sub-word store     Merge. The word is set pending if it is not.    Allocate with the word pending and no ID.
                   No ID is recorded and an existing ID does not   Answer with ``grant_lock``
                   refuse it. Answer with ``grant_lock``
Full-word store    Cannot occur, since the sector is in the bank   Accept without keeping an entry.
                   and a full-word store to it hits                ``grant_lock`` low
=================  ==============================================  ==============================================

For a sector miss whose set holds a valid victim, the tracker also reserves
a write-back slot in the buffer that serves the bank and records the
victim's sector in it (section 7.2). The tracker cannot see which victim
words are dirty, so a clean victim takes a slot too and frees it when the
bank reports that it has no dirty word. An entry whose pending mask is empty
is freed at once, at allocation included.

5.4 Refusal
-----------

The tracker refuses a miss in three cases:

* a load misses on a word that already has a recorded ID,
* the miss needs a new entry and no entry is free,
* the miss replaces a valid victim and the write-back buffer of its bank
  has no free slot.

The request then stays at the head of its queue and looks up again, so it
sees any fill or replacement that happened meanwhile.

5.5 Set lock
------------

A set is locked from an accepted answer with ``grant_lock`` until the fill
with ``fill_last`` for it. After a replacement with a valid victim the set
also stays locked until the victim's last word has been taken into the
write-back buffer (``evict_take`` for the offer with ``evict_last``), even
when the answer carried no ``grant_lock``. A request to another sector of a
locked set waits at the head of its queue. Requests to the sector that holds
the lock go on. Independent of the lock, a set takes no write until the last
victim word has been read from its macro.

The lock keeps the set's tag fixed while words are on their way, so a fill
needs only the set and word to find its place. It also keeps a load of a
victim word from reaching L2 before that word is in the write-back buffer.

5.6 L2 requests
---------------

The tracker sends one word request per cycle on ``l2_req_``, choosing round
robin among entries that have a pending word not yet issued. The request
carries the word address and the tag {epoch, entry, word}. A word is held
back while the write-back buffer still holds it (section 7.4).

6. Fill Handling
================

6.1 Fill register
-----------------

A beat accepted on ``l2_fill_`` goes into the fill register, and
``l2_fill_ready`` stays low while the register is full. The tag is decoded
into epoch, entry and word. The fill is current when its epoch is the
present one, the entry is valid and the word is pending and issued. Any other
fill is dropped, and logged as stale when ``CONTROL[0]`` of the top station
is set.

6.2 Fill to the bank
--------------------

A current fill takes the 64-bit half of the beat selected by address bit 3,
which is bit 0 of the bank number, and is sent on ``fill_`` with its set,
word and error flag. ``fill_last`` is set when the fill clears the entry's
last pending word, and the entry is then freed. Each half of each bank has
one fill slot, and the top sends a fill only with that half's credit. The
top holds one credit per half after a core reset and gets it back with
``fill_credit`` when the slot frees. A fill whose half has no credit waits in
the fill register.

6.3 Install rules
-----------------

A fill leaves its slot through slot choice (section 4.1) once the set has no
unread victim word, and enters the half's pending-write register after the
lookup stage. The word is installed, valid and clean,
unless it is valid already or the fill carries an error. A word that is
valid already was written by a store after the miss, and the store's data is
newer. ``fill_last`` releases the lock on the set, subject to the victim rule
of section 5.5. The slot frees and its credit returns in either case.

6.4 Load answers
----------------

When the word has a recorded ID, the top answers that load from the fill
register through the return crossbar, with first priority. The load gets the
fill's data even when the word is not installed, because the load is older
than the store that made the word valid. The fill register holds until both
the bank fill and the response have gone.

7. Eviction and Write-back
==========================

7.1 Victim drain
----------------

When a sector miss with a valid victim is accepted, the bank reads the
victim's dirty mask from its flops, writes the new tag as valid, clears the
set's valid and dirty bits, locks the set when the answer carries
``grant_lock`` and starts the drain of the victim. The dirty words are read
one at a time in free read slots of their half and offered on ``evict_``
with their word number. The last word carries ``evict_last``. A victim
without a dirty word gives one offer with ``evict_none`` and ``evict_last``.
An offer that is not taken is made again later.

A bank drains one victim at a time. A sector miss with a valid victim is not
offered to the tracker while the previous victim of its bank still has words
to be taken, and the request waits at the head of its queue.

7.2 Write-back buffer
---------------------

The write-back buffer has two halves, one per side of the floorplan.
Buffer 0 serves banks 0 to 3 (pairs 0 and 1) and buffer 1 serves banks 4 to
7 (pairs 2 and 3). Each is one 128x64 macro with 16 slots of eight words.
The tracker reserves a slot from a free-slot choice registered a cycle
ahead. It reserves as soon as a bank with a valid victim leads its half, and
cancels the reservation in the next cycle if the miss was refused, so a freed
slot can be chosen again one cycle later. The write port of each macro is
shared round robin by the victim offers of its four banks, and ``evict_take`` goes back from a register in the next
cycle, once the word is in the macro. The top records for each bank the slot
its present victim drains into. The states of a slot are given in the table
below.

==========  ===========================================  ===================================
State       Entered when                                 Left when
==========  ===========================================  ===================================
Free        Reset, last beat taken by L2, or             A miss with a valid victim is
            ``evict_none`` taken                         accepted
Reserved    The miss is accepted                         The first victim offer is taken
Filling     A victim word is taken                       The offer with ``evict_last`` is
                                                         taken
Complete    The last victim word is taken                Its last word has left on ``l2_wb_``
==========  ===========================================  ===================================

7.3 Drain to L2
---------------

A complete slot sends its words to L2 one per beat on ``l2_wb_``, and the
two buffers share the channel round robin. Within one buffer, slots drain in
the order in which they became complete. One word can sit in two slots (a
sector evicted, fetched again, stored to and evicted again), and a bank fills
one victim at a time, so this order puts the older copy into L2 first. A
beat carries the 16-byte address {tag, set, word, bank}[39:4]. The word goes
into the half of the 16 bytes given by bank bit 0 (address bit 3), and the
eight mask bits of that half are set. The beat leaves from an output register
with a skid register behind it, so ``l2_wb_ready`` only enables registers.
The slot becomes free one cycle after its last beat is taken.

7.4 Reads of buffered words
---------------------------

The tracker holds a word request while a slot that is not free holds the
same sector and that word has not yet left on ``l2_wb_``, or while the beat
sits in the output or skid register. A slot that is not
yet complete counts as holding all eight words. With the lock of section 5.5
a miss on a victim word can only reach the tracker once the victim is
complete, so the hold waits at most for the slot's drain.

7.5 L2 ordering rule
--------------------

The read and write-back channels are separate, so the cache relies on one
rule of the L2. A read accepted on ``l2_req_`` after a write-back beat to the
same word was accepted on ``l2_wb_`` returns that beat's data. Together with
the hold of section 7.4, every read of a word that the cache wrote back
returns the written data.

8. Store Handling
=================

8.1 Full-word stores
--------------------

A store with all eight byte enables set is a full-word store. When its tag
matches, it writes the word through the pending-write register and sets the
word valid and dirty, whether or not the word was valid. It reads no data
and never misses on a word. Stores get no response.

A full-word store that misses on its sector is accepted by the tracker with
``grant_lock`` low and no entry, and a write-back slot is reserved when the
victim is valid. The bank replaces the sector as in section 7.1, waits until
the victim's words have been read from the macro and then writes the store.
The set stays locked until the victim's last word has been taken.

8.2 Sub-word stores
-------------------

A store with some byte enables clear reads, merges and rewrites its word
(section 4.4). Consecutive sub-word stores to one word each see the result
of the one before.

8.3 Sub-word store misses
-------------------------

A sub-word store that misses on its word or its sector is sent to the
tracker like a load, but no ID is recorded for it. Once accepted, the store
stays at the head of its queue and looks up again after each fill that
passes the bank. Once its word is filled, it hits and merges. If the fill
carried an error, the word is still invalid, so the store misses again and
the word is fetched again.

A store can also meet a word on which an older load waits for L2. A
full-word store writes the word, and the later fill is not installed. A
sub-word store merges into the entry, waits for the fill and merges with the
filled data. In both cases the load returns the data from before the store,
and later loads see the store.

9. Reset
========

9.1 Core reset
--------------

The core reset ``rst_n`` resets every register of the ``clk`` domain
except those that follow the ring reset, which the table below lists as
unchanged. It reaches the top's logic two ``clk`` edges after the pin
falls, through a two-flop synchronizer, and the partitions one edge later.
Release takes the same path. While the reset is asserted every clock-gate
enable is forced high, so the valid and dirty flops behind their per-set
gates clear with the rest.

The state after a core reset alone is listed in the table below. Words
that were dirty in the banks or the write-back buffer are lost.

=========================================  ==========================================
Item                                       After a core reset alone
=========================================  ==========================================
Port buffers and their ages                Empty
Queue credits                              Zero until the bank's tag sweep ends
Fill credits                               One per half of each bank
Bank queues and output buffers             Empty
Pending-write registers and fill slots     Empty
Valid, dirty and lock flops                Clear
Victim state                               Idle
Tag macros                                 Swept to invalid (below)
Miss tracker entries and fill register     Empty
Write-back slots                           Free
Epoch                                      Toggled
Ring stations and their registers          Unchanged
``CONTROL`` as seen in ``clk``             Unchanged
Partition error crossings, ``clk`` half    Cleared (section 12.2)
Top error crossing, ``clk`` half,          Cleared (section 12.2)
Releases 1.1 to 1.3
Top error crossing, ``clk`` half, ECO 2    Batch being gathered cleared. Batch sent,
of Release 1.4                             send toggle and acknowledge synchronizer
                                           unchanged (section 12.2)
=========================================  ==========================================

After the release each bank writes every tag word to zero (tag 0, invalid,
good parity) in a sweep of 64 cycles, then returns its four queue credits,
one per cycle. The top keeps the load-store ports not ready until every bank
has returned its first credit and ``l2_req_idle`` has been seen high since
the release. Ready rises 71 cycles after the release, or two cycles after
``l2_req_idle`` is first seen high if that is later. Counting the first
``clk`` edge at which the ``rst_n`` pin is sampled high as edge 1, ready is
first sampled high at edge 71, so the first request can be taken at edge 71.
With ``l2_req_idle`` first sampled high at edge 81, the first request can be
taken at edge 83.
The first request offered with ready high is served normally.

The behaviour of each port is given in the table below.

====================  ===================  =====================================  ==========
Port                  Reset asserted       After release, before ready            Then
====================  ===================  =====================================  ==========
``ls_*_ready``        Low                  Low                                    Normal
``ls_rsp*_valid``     Low                  Low                                    Normal
``l2_req_valid``      Falls, stays low     Low                                    Normal
``l2_req_idle``       Ignored              Waited for                             Ignored
``l2_fill_ready``     Low                  High. Every fill is accepted, dropped  Normal
                                           and logged as stale
``l2_wb_valid``       Falls, stays low     Low                                    Normal
``ring_*``            Unaffected           Unaffected                             Unaffected
====================  ===================  =====================================  ==========

The epoch bit in the L2 tag toggles once at every core reset alone, so
fills of reads sent before the reset carry the other epoch. The epoch alone
is not enough, because two core resets bring it back to its old value while
a read from before the first may still be in L2. The wait for ``l2_req_idle``
closes that case. Once L2 holds no earlier read, none can come back after
ready rises, and fills accepted during the wait are dropped whatever their
tag.

9.2 Ring reset
--------------

The ring reset ``ring_rst_n`` resets every register of the ``ring_clk``
domain. It is synchronized in the top by two flops and registered once more
at each partition boundary. A ring reset alone returns the ring registers of
every station to their reset values, drops the frames in flight and holds
``ring_in_ready`` and ``ring_out_valid`` low. The top keeps ``ring_in_ready``
low for a few ring cycles after its own synchronized reset ends, so that
every partition station has left reset before a frame enters.

Core traffic goes on during a ring reset alone. The ``CONTROL`` reset values
(stale logging on, parity checks on) reach the ``clk`` domain through the
synchronizers a few cycles later. The epoch does not change, since reads in
flight carry it. The epoch bit is 0 after a core reset that overlaps a ring
reset, and toggles at each core reset alone. Overlap is taken after the
synchronizers, so resets whose pins overlap by less than two ``clk`` cycles
give either.

With ECO 2 of Release 1.4 the ring reset also clears the ``clk`` half of
the top's error crossing, through its copy synchronized into ``clk``
(section 12.2). Errors that the core detects while that copy is asserted
are gathered and logged after the reset. A ring reset alone must be held
for at least four ring cycles (40 ns), as at power-up. The ring half of the
crossing is cleared at the third ``ring_clk`` edge after the pin falls,
30 ns later at most, and the ``clk`` half sends again about two ``clk``
cycles after the pin rises, so a 40 ns reset always clears the ring half
before the ``clk`` half sends. A shorter pulse can miss the ring half and
leave the two halves out of step, and a batch can then be logged twice or
lost.

In Releases 1.1 to 1.3 a ring reset alone clears only the ring half of the
top's crossing, and the batch sent last before the reset can be logged a
second time (section 12.2).

9.3 Power-up
------------

At power-up both resets are asserted together, each for at least four cycles
of its running clock. Every register then holds a defined value, including
the valid, dirty and lock flops, the epoch and both halves of the error
crossings. The tag
sweep overwrites whatever the tag macros held, so no lookup sees a parity
error and no victim is written back after power-up. The data and
write-back macros keep random contents, which are never read before they are
written.

In Releases 1.1 to 1.3 both resets must be held together for at least four
ring cycles (40 ns). With the core reset at its minimum of four ``clk``
cycles, the ``clk`` half of the top's error crossing runs again about 8 ns
after the pins fall, before the ring half is reset, and a batch can be
logged twice (section 12.2). ECO 2 of Release 1.4 removes this case, so
its minimum widths are those given above.

10. Errors
==========

10.1 Fill errors
----------------

L2 sets ``l2_fill_error`` when it cannot supply good data. The fill is
treated as current, so the entry's word is no longer pending, but the bank
does not install the word and it stays invalid. A load waiting for the word
gets a response with the fill's data as received. The top logs a fill error
with the load's ID, or zero when no load waited, and the bank, set and word.

10.2 Tag parity
---------------

Each lookup checks the parity of the tag word when the bank's enable bit in
``CONTROL`` of its partition station is set. On an error the partition logs
the bank and set, and the sector is taken as invalid. The lookup is then a
sector miss with no victim, so the set is refilled and any dirty words of the
damaged sector are lost. With the check disabled the tag word is used as
read.

10.3 Stale fills
----------------

A fill of the other epoch, for an invalid entry, or for a word that is not
pending and issued is stale. It is accepted and dropped, and logged when
``CONTROL[0]`` of the top station is set. Stale fills are expected after a
core reset with reads outstanding.

10.4 Logging
------------

Errors are logged in the ring registers of the station that saw them. The
fields are given in the table below. The register layout is given in
"Ilex-L1D Interface Specification", Section 4.

===================  ===========  ===========  =============================================
Event                Station      STATUS bit   ERR_INFO fields
===================  ===========  ===========  =============================================
Fill error           Top          0            Load ID (0 without a load), bank, set, word
Fill error, ECO 1    Top          0            As above while ``CONTROL[1]`` is 1. Not
                                               logged while it is 0 (section 10.5)
Stale fill           Top          1            ID 0, bank and set of the named entry (0 when
                                               it is invalid), word, stale flag
Tag parity error     Partition    Bank         Bank, set
===================  ===========  ===========  =============================================

``STATUS`` bits are sticky and cleared by writing one. ``ERR_INFO`` holds
the first error logged since ``STATUS`` was last clear. ``ERR_COUNT``
counts every logged error up to 16'hFFFF and is cleared by any write to
``STATUS``. No error is lost or counted twice, however close together the
errors come. Only a reset can lose an error or log one twice, and section
12.2 gives the outcome of each reset in each release.

10.5 ECO 1 of Release 1.3
-------------------------

ECO 1 of Release 1.3 changes the top's ring station alone. It adds
``CONTROL[1]`` of the top station, which enables the logging of fill errors
and is set to 1 by the ring reset, and ``INFO[23:16]`` then reads 8'h02
instead of 8'h01. While the bit is 0, an error on a current fill is not
logged, and ``STATUS[0]``, ``ERR_INFO`` and ``ERR_COUNT`` keep their values
for it. The fill itself goes on as in section 10.1: the word stays invalid
and the waiting load gets the fill's data. A stale fill is logged under
``CONTROL[0]`` alone, with or without an error, as in section 10.3. The bit
is a ``ring_clk`` register and reaches ``clk`` through its own ``ilex_sync``
on an ungated ``clk`` branch. That synchronizer is reset by the ring reset,
as the one of ``CONTROL[0]`` is, so a core reset alone keeps the bit and its
copy in ``clk`` (section 9.1). A fill error that comes within the
synchronizer's delay of a write to the bit may be logged or not. The fields,
the bounds of that delay and the outcome of each case are given in
"Ilex-L1D Interface Specification", Sections 4.1 and 5.

10.6 ECO 2 of Release 1.4
-------------------------

ECO 2 of Release 1.4 changes the top's error crossing alone. It is made in
metal from spare cells on the routed top of Release 1.3 with ECO 1 made,
and the partition does not change. The ``clk`` half of the crossing holds
the batch sent (2 flag bits, 21 field bits and 16 count bits), the send
toggle and the two stages of the acknowledge synchronizer. With ECO 2 these
42 flip-flops are reset by the ring reset as synchronized into ``clk``, the
copy that also resets the ``CONTROL`` synchronizers, in place of the core
reset, and the half sends no batch while that copy is asserted. The batch
being gathered keeps the core reset. No flip-flop is added,
``INFO[23:16]`` reads 8'h03 and ``CONTROL[1]`` keeps the behaviour of
section 10.5. The outcome of each reset is given in section 12.2 and in
"Ilex-L1D Interface Specification", Section 5.

11. Register Ring
=================

Configuration and error status travel on a register ring clocked by
``ring_clk``. The ring enters at ``ring_in`` on the west edge, passes the
top station (hop 0) and then ``u_pair0`` to ``u_pair3`` (hops 1 to 4), and
leaves at ``ring_out`` on the west edge. A frame has 41 bits: command (2),
hop count (3), register (4) and data (32). The commands are idle (0),
read (1), write (2) and done (3).

Each station executes a read or write whose hop count is zero and passes
other frames on, as given in "Ilex-L1D Interface Specification", Section 4,
with the registers of each station. A frame that no station executed leaves
with its command unchanged. Every station registers the frame and passes it
with valid and ready, so a frame spends at least five ring cycles (50 ns) on
the ring.

12. Clocks and Modes
====================

12.1 Clocks and modes
---------------------

The block has two clocks, asynchronous to each other, and two modes. They
are given in the table below.

=======  ===========  ============  ============  ========================================
Mode     ``scan_en``  ``clk``       ``ring_clk``  Use
=======  ===========  ============  ============  ========================================
func     0            1.176 ns      10 ns         Normal operation
shift    1            10 ns         10 ns         Scan shift
=======  ===========  ============  ============  ========================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
35 ps setup uncertainty and 8 ps hold uncertainty. At most 35% of the cells
are SLVT.

The 950 MHz speed grade runs ``clk`` at 1.053 ns in func mode and bounds
the crossings of Section 12.2 to that period. Everything else in this
specification holds for it unchanged: the modes, the ring and shift clocks,
the uncertainties and OCV, the external delays, the cycle timing of every
channel, the latency and throughput in cycles, the SLVT share, the IR-drop
shares, the outline, the edges and the pin sides. Its partition budgets
are given in Section 14.9 beside the release's.

12.2 Clock-domain crossings
---------------------------

Every signal that passes between ``clk`` and ``ring_clk`` uses one of the
crossings in the table below. Synchronizers exist only as ``ilex_sync`` (two
flops) and ``ilex_reset_sync``.

==================  ============  ============  ===============================================
Signal              From          To            Crossing
==================  ============  ============  ===============================================
``rst_n``           pin           ``clk``       ``ilex_reset_sync`` in the top, one more
                                                register at each partition boundary
``ring_rst_n``      pin           ``ring_clk``  The same, on ``ring_clk``
``ring_rst_n``      pin           ``clk``       ``ilex_reset_sync`` on ``clk``, for the epoch
                                                and the top's ``CONTROL`` synchronizers. With
                                                ECO 2 of Release 1.4 also for the ``clk``
                                                half of the top's error crossing
``CONTROL`` bits    ``ring_clk``  ``clk``       ``ilex_sync``. The bits are quasi-static
Top ``CONTROL[1]``  ``ring_clk``  ``clk``       ECO 1 of Release 1.3: its own ``ilex_sync``,
                                                reset by the ring reset (section 10.5)
Error events        ``clk``       ``ring_clk``  Toggle with acknowledgement and a held count
Top error events    ``clk``       ``ring_clk``  ECO 2 of Release 1.4: the same, with the
                                                ``clk`` half reset by the ring reset
                                                (section 10.6)
==================  ============  ============  ===============================================

Each error source in the ``clk`` domain counts its events and holds the
fields of the first one. It signals the ring side by a toggle through
``ilex_sync``, and the count and fields stay unchanged until the ring side
sends the toggle back as an acknowledgement. The ring side adds the count to
``ERR_COUNT``, sets ``STATUS`` and takes ``ERR_INFO`` when ``STATUS`` was
clear. Events that come meanwhile add to the next count. A bare toggle per
event would lose errors, because two events one ``clk`` cycle apart change
the toggle twice between two ring samples and look like none. This happens
with stale fills after a core reset.

A reset of one half alone can leave the two toggles out of step with a
batch on its way. In the partitions, and in the top of Releases 1.1 to 1.3,
the ``clk`` half takes the core reset and the ring half the ring reset. A
core reset alone then clears the ``clk`` half with its count and fields,
and events that had not yet been acknowledged are lost. The partition's
crossing shows no fault in practice, because it empties a batch once it is
acknowledged and its tag sweep keeps parity errors away for 64 cycles
after a core reset. The top's crossing of those releases logs a batch twice
in the two cases below, an erratum that ECO 2 of Release 1.4 corrects.

* Ring reset alone. The ring half clears, and the ``clk`` half keeps its
  toggle and the fields of the last batch. When an odd number of batches
  has been sent, the ring half sees the toggle arrive a few ring cycles
  after the reset and adds the last batch, which it had already logged, to
  ``STATUS``, ``ERR_INFO`` and ``ERR_COUNT`` again.
* Core reset alone with a toggle in the ring half's synchronizer. The
  ``clk`` half sends batch B just before ring edge R0, at which the first
  synchronizer stage takes the toggle. A core reset of four cycles returns
  the toggle to 0 before R1, so the ring half acknowledges at R2 and again
  at R3. A stale fill logged just after the release (stale fills are logged
  from the third cycle after it) makes batch F, which is sent after R2
  while the acknowledge synchronizer still reads its reset value. The
  ``clk`` half then takes the acknowledge of R2 as that of F, and F is
  logged at R3 and again at R5. While errors keep coming about once per
  ring cycle the halves can stay out of step, and a later batch can be
  logged up to three times or be replaced before it is logged. Both resets
  falling together at their minimum widths give the same case, since the
  ``clk`` half runs again about 8 ns after the pins fall and the ring half
  is reset only at the third ring edge. A core reset of at least four ring
  cycles does not give it, because the ring half has then acknowledged the
  cleared toggle before the ``clk`` half runs again.

With ECO 2 of Release 1.4 the whole crossing of the top belongs to the
ring reset, with the outcomes below.

* A core reset alone clears only the batch that the ``clk`` half is still
  gathering. A batch already sent is logged once, and the crossing is not
  disturbed.
* A ring reset clears both halves, so no batch logged before it is logged
  again after it. A batch on its way when the reset comes (sent, and not
  yet acknowledged in ``clk``) is logged once after the reset or not at
  all.
* Errors detected while the ring reset holds the ``clk`` half are gathered
  and logged after the reset, since core traffic goes on meanwhile.
* In every case the handshake goes on, provided that a ring reset alone
  lasts at least four ring cycles (section 9.2).

13. Scan and Clock Gating
=========================

The block is fully scanned. The RTL has the scan ports at both levels and
drives the scan outputs low. Synthesis replaces the flops with scan flops and
the chains are stitched by placement. The chains are given in the table
below.

==========  ======  ===========================================  ===============
Level       Chains  Ports                                        Flops per chain
==========  ======  ===========================================  ===============
Partition   12      ``scan_in[11:0]``, ``scan_out[11:0]``        About 500
Top         12      ``scan_in[59:48]``, ``scan_out[59:48]``      About 520
==========  ======  ===========================================  ===============

Top bits 12k+11 to 12k go to ``u_pair<k>``. A partition holds about 5,500
flops of ``clk``, which need ten chains of at most 600, and a few dozen of
``ring_clk`` on chain 11. Eleven ``clk`` chains give about 500 flops each.
The top holds about 6,300 flops, on eleven ``clk`` chains and chain 59 of
``ring_clk``. A chain holds flops of one clock domain and at most 600 flops,
which load in 6 us at the 100 MHz shift clock. Each partition chain ends in a
lockup latch where it leaves the partition, and the top adds one rising-edge
flop on the chain's own clock next to the scan output, so a partition chain
is one bit longer at the top pins.

Clock gates exist only as ``ilex_clock_gate``, which holds the ASAP7 ICG
(``ICGx1_ASAP7_75t_R``) with its test enable on ``scan_en``. Every gated
flop is therefore clocked in shift mode. Each bank gates its valid and dirty
flops per set, with 64 gates per bank and 128 per partition, and the core
reset forces every gate enable high (section 9.1).

14. Floorplan and Clocking
==========================

14.1 Die
--------

The die is a rectangle near 290 x 180 um (1.61:1). The four partitions sit
two on each side of a vertical spine of top logic 45 um wide, with a channel
of 10 um between the two partitions of a side. The sizes add up as shown in
the table below.

=========  ===============================================================  =======
Direction  Parts (um)                                                       Total
=========  ===============================================================  =======
Width      120 partition + 45 spine + 120 partition + 2 x 2.5 edge          290
Height     78 partition + 10 channel + 78 partition + 2 x 7 supply ring     180
=========  ===============================================================  =======

One partition netlist is placed four times, mirrored so that its pins face
the spine and its macro row faces the north or south edge of the die. The
placements are given in the table below.

============  ==========  ===========  ======  ==================
Instance      Place       Orientation  Banks   Write-back buffer
============  ==========  ===========  ======  ==================
``u_pair0``   North-west  MX           0, 1    0
``u_pair1``   South-west  R0           2, 3    0
``u_pair2``   North-east  R180         4, 5    1
``u_pair3``   South-east  MY           6, 7    1
============  ==========  ===========  ======  ==================

The spine holds, from south to north, the port buffers and response
registers, the crossbars and miss tracker at the centre, and the two
write-back macros with the L2 interface. The west channel carries the ring,
and the east channel carries only power. Every partition pin lies within
about 90 um of the die's centre, and no crossbar wire crosses a partition or
a channel.

The spine has 8,100 um2, of which the two write-back macros with 2 um halos
(12.36 x 37.60 um each) take 929 um2. The top's 18,000 cells, at the
partition's mix of cells, need about 2,250 um2, or 31% of the rest. The room
left is for the repeaters of the crossbar wires. These figures are estimates
until first synthesis.

14.2 Partition outline
----------------------

Partition utilization is the standard-cell area, scan flops, clock gates
and buffers included and fill and tap cells excluded, over the core area
less the macros and their 2 um halos. It is 53% at RTL freeze, and that
figure then fixes the partition outline, from which the die follows. The
blocked area of the six macros is given in the table below.

==================  ====================  =====  ===========
Macro               With halos (um)       Count  Area (um2)
==================  ====================  =====  ===========
256x64 data half    20.72 x 46.00         4      3,812
64x28 tag           18.63 x 10.00         2      373
Total                                     6      4,185
==================  ====================  =====  ===========

A partition has about 3,500 flops and 16,500 other cells. As scan flops
(``SDFHx1``, 1.350 x 0.270 um) the flops take 1,276 um2, and the other cells
at an average of about 0.074 um2 take 1,221 um2, about 2,500 um2 in all. At
53% they need 2,500 / 0.53 = 4,717 um2, so the core needs 4,185 + 4,717 =
8,902 um2. An outline of 120 x 78 um with a 1 um core margin gives
118 x 76 = 8,968 um2. These figures are estimates. The outline is set again
from the synthesized area at RTL freeze.

Inside a partition the four data macros form one row along the die's north
or south edge, at the end away from the spine. The two halves of each bank
face each other across a logic channel with their pin edges inward, and the
bank's tag macro sits at the channel's mouth. The pair logic fills the strip
toward the die's centre line and the area next to the spine.

14.2.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen with the twelve-chain scan plan (see the README for the
commit). Its partition netlist has 16,507 cells, and 5,514 of them are
flops, far more than the 3,500 assumed above, but the cells are smaller on
average. The placed cells take 3,312 um2 of a free core of 6,230 um2
(10,121 um2 less 3,891 um2 of macros and halos), which is 53.2%. This fixes
the outline given in the table below.

==============  ======================  ===========
Item            Size (um)               Area (um2)
==============  ======================  ===========
Partition       120.042 x 88.020        10,566
Partition core  117.882 x 85.860        10,121
Spine           56.0 wide
Channel         8.0
Die             298.244 x 186.570       55,643
==============  ======================  ===========

The die width is two partitions, the spine and a core margin of 1.08 um on
each side. The height follows the 1.6:1 outline (298.244 / 1.6 = 186.40 um,
rounded up to whole rows of 0.27 um), which leaves room for the two
partition rows and the channel (2 x 88.02 + 8 + 2.16 = 186.20 um). The
outline is 1.599:1. The spine is wider than the 45 um first planned, because
a global route of the placed top overflowed on 7,509 edges at 45 um and on 4
at 56 um.

14.3 Partition pins
-------------------

Every partition pin is on the spine-facing edge. The signal pins, counted
from "Ilex-L1D Interface Specification", Section 3, are given in the table
below.

=============================================================  ========  =============
Group                                                          Per bank  Per partition
=============================================================  ========  =============
Requests, three slots (two of 43 bits, one of 115), credit     202       404
Hit results and takes                                          74        148
Misses and answers                                             75        150
Fills and fill credits                                         78        156
Victim words and takes                                         71        142
Ring in and out                                                          86
Scan                                                                     17
Clocks and resets                                                        4
Total                                                          500       1,107
=============================================================  ========  =============

The spine-facing edge is 78 um long. It has 1,625 horizontal tracks on M4
(48 nm pitch) and 1,218 on M6 (64 nm pitch), 2,843 in all. The 1,107 pins
take 39% of them, or 78% of the places when pins sit on every second track.

14.4 Die pins
-------------

Die pins sit on the spine's north and south edges and in the west channel.
They are given in the table below for the delivered block, with 24 tracker
entries (T = 9) and 60 scan chains, against the tracks of the planned 45 um
spine. Pins on the spine's edges use M5 (937 tracks in 45 um) and the free
two thirds of M7 (468 tracks).

=====  =========================================================  ====  ======  ===
Edge   Ports                                                      Pins  Tracks  Use
=====  =========================================================  ====  ======  ===
South  ``ls_*`` (359), ``scan_*`` (121), ``clk``, ``rst_n``       482   1,405   34%
North  ``l2_req_*`` (49), ``l2_fill_*`` (140), ``l2_wb_*`` (182)  371   1,405   26%
West   ``ring_*`` (86), ``ring_clk``, ``ring_rst_n``              88    364     24%
=====  =========================================================  ====  ======  ===

The west channel is 10 um wide and offers 208 tracks on M4 and 156 on M6.

14.5 Spine routing
------------------

The busiest cross-section of the spine is just north of the tracker. The
wires that cross it are estimated in the table below, with each bank's
request multiplexer placed beside its partition's pins, so that only the
three port-buffer heads run along the spine.

================================================================  =====
Group                                                             Wires
================================================================  =====
Port-buffer heads and request valids for pairs 0 and 2            210
Hit results and takes of four banks                               296
Misses and answers of four banks                                  300
Fills to four banks (shared data, valid and credits per bank)     88
Queue credits of four banks                                       4
Victim words of pairs 1 and 3 to the write-back macros            284
L2 requests and fills between the tracker and the north edge      187
Ring, scan, resets and other control                              50
Total                                                             1,419
================================================================  =====

The spine is 45 um wide and has 1,250 vertical tracks on M3, 937 on M5 and
468 free on M7, 2,655 in all, so the estimate uses 53% of them. If the
request multiplexers sat at the centre, each bank would take its own 201
request wires and the use would rise to about 76%.

14.6 Layers
-----------

Partitions route on M1 to M6 and carry their supply on M5 and M6. The top
routes signals up to M7 and puts its supply mesh on M8 and M9. The vector
core reserves one M7 track in three over the whole outline for its vector
register file buses. Routing blockages cover those tracks, 1,554 of the
4,660 M7 tracks across the 298.244 um width, and the M7 landing of every
power via stack avoids them.

The supply straps on M7 are one track wide and sit on the two free tracks
between reserved ones, a VSS and a VDD strap in one gap. Over each partition
there are five such pairs in every 42 tracks (one pair every 9 tracks at
most), and over the spine and the channels one pair in 42 tracks, so that
the spine keeps its M7 for the crossbars. M8 straps 1.6 um wide repeat
every 5.4 um for each rail and M9 straps every 10.8 um, and the M9 straps
are the block's supply pins.

14.7 Clocks
-----------

``clk`` enters at the south edge in the spine. The top's tree drives its own
registers and the clock pins of the four partitions, and it is balanced
against each partition's insertion delay as given by the partition's timing
view. Port registers at each level are balanced within the sign-off skew
window. ``ring_clk`` enters at the west edge and drives the five ring
stations and the ring side of the crossings.

14.8 Power and IR drop
----------------------

The static IR drop is at most 3% of the supply on each rail. Drops inside a
partition add to the drop of the top's grid that feeds it, so the budget is
split as given in the table below, at the 0.7 V nominal supply.

==========  =====  =======  ====================================================
Level       Share  Drop     Path
==========  =====  =======  ====================================================
Partition   1%     7 mV     Supply pins to every cell and macro of the partition
Top         2%     14 mV    Die supply to every partition supply pin and top cell
Block       3%     21 mV
==========  =====  =======  ====================================================

The macro powers are estimates, since the SRAM models carry no measured
power. They are given in the table below.

===================  ========  =====  =========
Macro                Power     Count  Total
===================  ========  =====  =========
256x64 data half     4 mW      16     64 mW
128x64 write-back    3 mW      2      6 mW
64x28 tag            1 mW      8      8 mW
All macros                     26     78 mW
===================  ========  =====  =========

A partition's macros draw 4 x 4 + 2 x 1 = 18 mW. The top's analysis must
carry each partition's full power, its macros' 18 mW and its cells' power
from the partition's own sign-off run, drawn at the partition's supply pins.
Leaving the partitions unloaded would hide most of the block's current from
the top's grid. The partition's own analysis covers the drop from its pins
inward.

Inside a partition the memories' rails run on M4 across their width, and
each memory gets M5 straps of its own at a 1.08 um pitch, joined to the M6
straps, since the core's M5 straps at 5.4 um crossed a tag memory only
twice.

14.9 Partition port budgets
---------------------------

Each core port of the partition is budgeted from the flat timing of the
routed top of run top_route_14 with the partition of pair_route_07, the
first closure run. For each bus the top's share is the latest
arrival at the partition pin after the mean clock arrival at the copy's
registers, or for an output the time from the pin to the top's capturing
register, worst over the four copies at SS. The partition's share is the
time from the input pin to its first register, or from the launching
register to the output pin, on the routed partition at SS. Both shares count
from the mean clock arrival and leave out the uncertainty, so together they
must fit in 1,141 ps (the period less 35 ps). The partition keeps its own
share and 25 ps of margin, and the top takes the rest, so the maximum delay
in the partition's constraints is 1,141 ps less the partition's share less
25 ps, rounded down to 5 ps. A partition's share moves little between its
runs, while the top's share of one bus moved by up to 147 ps between two
placements of the top (``req_ld_addr``, top_route_07 against
top_route_14). Where less than 50 ps is left, the two sides split it evenly, and
where the two shares do not fit, the top keeps its routed share and the
partition takes the rest.

The minimum delay is the top's earliest arrival at the pin (for an output,
the earliest time the top lets the pin change), at FF or SS whichever is
earlier, less 25 ps and rounded down to 5 ps. Like the shares, it leaves out
the uncertainty, which the partition's constraints apply on their own side.
The minimum is negative where the top's hold path is shorter than the
clock's spread. A bus with no early arrival in the flat report takes 0.

The top keeps to the minimum delays in its own layout. A partition's timing
view gives the top only the partition's real hold need at an input pin,
which lies below the pin's minimum delay by the partition's own hold slack
there; a later placement of the top moved the earliest arrivals by up to
50 ps, past that margin. After the clock tree the top's flow therefore adds
the partition's hold slack at FF to its hold requirement at each partition
input pin, so that its hold repair brings every input to its minimum delay
or later, while the table keeps the values derived above.

The budgets of the 39 core buses are given in the table below, in ps. Ring
and scan ports keep their own budgets. Left is what remains of 1,141 ps
after both shares.

.. port budgets: generated by scripts/port_budgets.py, begin

=====================  ===  ===  =========  ====  ===  ===
Bus                    Dir  Top  Partition  Left  Max  Min
=====================  ===  ===  =========  ====  ===  ===
``credit``             out  435  207        499   905  -5
``evict_data``         out  719  282        140   830  -40
``evict_last``         out  735  285        121   830  -15
``evict_none``         out  774  196        170   915  30
``evict_take``         in   438  219        484   895  25
``evict_valid``        out  935  168        39    955  -15
``evict_word``         out  755  247        139   865  20
``fill_credit``        out  166  309        666   805  -20
``fill_data``          in   809  238        94    875  35
``fill_error``         in   460  186        494   925  115
``fill_last``          in   584  230        327   885  110
``fill_set``           in   614  242        285   870  105
``fill_valid``         in   282  201        658   910  25
``fill_word``          in   739  209        193   905  85
``grant_accept``       in   339  193        609   920  45
``grant_lock``         in   331  240        570   875  30
``miss_id``            out  590  278        273   835  20
``miss_kind``          out  820  212        109   900  0
``miss_replace``       out  781  222        138   890  55
``miss_set``           out  887  196        58    920  25
``miss_tag``           out  512  374        255   740  15
``miss_take``          in   333  200        608   915  40
``miss_valid``         out  889  175        77    940  15
``miss_victim_tag``    out  409  323        409   790  -5
``miss_victim_valid``  out  782  218        141   895  50
``miss_word``          out  873  207        61    905  30
``req_ld_addr``        in   826  137        178   975  70
``req_ld_id``          in   675  127        339   985  85
``req_ld_valid``       in   861  160        120   955  55
``req_st_addr``        in   721  140        281   975  70
``req_st_be``          in   756  182        204   930  80
``req_st_data``        in   845  199        97    915  60
``req_st_id``          in   614  128        399   985  90
``req_st_valid``       in   857  158        126   955  65
``rsp_data``           out  471  321        348   790  -15
``rsp_id``             out  469  305        367   810  -10
``rsp_take``           in   324  174        644   940  30
``rsp_valid``          out  840  238        62    875  5
``rst_n``              in   465  160        516   955  70
=====================  ===  ===  =========  ====  ===  ===

The rows below carry a note.

* ``evict_valid``: Tight. A spine register stage on the offer would put the
  take two cycles after the offer it answers, which the write-back channel
  does not allow. Both sides hold their share as routed.
* ``fill_data``: The largest top share (fill data into u_pair3). If the
  partition cannot hold its 311 ps, a spine register stage on the fill bus
  is the move: fills run on credits with no fixed cycle, so the stage costs
  one cycle of fill latency only.
* ``miss_set``: Over by 21 ps. A spine register stage would delay the
  tracker's answer past the next cycle, which the miss channel does not
  allow, so no register moves. The partition must place the miss_set launch
  registers beside their pins to bring its share from 265 ps to 241 ps.
* ``miss_valid``: Tight. The miss channel takes no register stage, for the
  same reason as miss_set.
* ``miss_word``: Tight. The miss channel takes no register stage, for the
  same reason as miss_set.
* ``req_ld_valid``: Tight, on the load hit path, which takes no register
  stage. Both sides hold their share as routed.

.. port budgets: generated by scripts/port_budgets.py, end

The 950 MHz speed grade has budgets of its own, from the same rules at its
1.053 ns cycle, so that 1,018 ps remain after the setup uncertainty. They were
first derived from the flat timing of a routed trial of the grade's top
(top950_route_02), with its clock tree, restitched chains and hold repair
done, and the partition's shares from its first routed layout at 1.053 ns
(pair950_route_01). After the grade's first closure they were derived once
more, from the flat report of top950_route_05 and the port slack of
pair950_route_03, which gives the table below. An input's minimum does not fall below its value
in the table on which the trial's partition was built, since the top's flow
holds every input to its minimum and a lower one only moves hold buffers
into the partition: ``fill_data`` at 0 ps cost the partition 6.3 ps of setup
(pair950_route_02). The budgets are given in the table below, in ps, in the
same form. Left is what remains of 1,018 ps after both shares.

.. port budgets 950: generated by scripts/port_budgets.py, begin

=====================  ===  ===  =========  ====  ===  ===
Bus                    Dir  Top  Partition  Left  Max  Min
=====================  ===  ===  =========  ====  ===  ===
``credit``             out  573  130        316   860  30
``evict_data``         out  655  265        98    725  -40
``evict_last``         out  606  199        213   790  20
``evict_none``         out  671  157        190   835  30
``evict_take``         in   345  158        515   830  35
``evict_valid``        out  808  140        71    850  10
``evict_word``         out  731  175        112   815  30
``fill_credit``        out  209  200        609   790  0
``fill_data``          in   773  208        37    790  35
``fill_error``         in   698  110        210   880  145
``fill_last``          in   634  135        249   855  165
``fill_set``           in   745  154        119   835  130
``fill_valid``         in   285  156        576   835  25
``fill_word``          in   703  123        192   865  105
``grant_accept``       in   361  138        518   850  60
``grant_lock``         in   357  150        510   840  45
``miss_id``            out  646  177        195   815  25
``miss_kind``          out  697  180        141   810  10
``miss_replace``       out  714  167        138   825  45
``miss_set``           out  780  165        73    825  25
``miss_tag``           out  523  263        232   730  20
``miss_take``          in   362  121        536   870  50
``miss_valid``         out  795  148        75    845  45
``miss_victim_tag``    out  313  191        515   800  -10
``miss_victim_valid``  out  717  157        143   835  55
``miss_word``          out  798  165        55    825  65
``req_ld_addr``        in   769  111        139   880  70
``req_ld_id``          in   657  96         265   895  85
``req_ld_valid``       in   784  114        120   875  65
``req_st_addr``        in   710  108        200   885  85
``req_st_be``          in   664  110        244   880  90
``req_st_data``        in   773  131        114   860  60
``req_st_id``          in   656  91         271   900  110
``req_st_valid``       in   771  107        140   885  65
``rsp_data``           out  622  214        181   775  15
``rsp_id``             out  612  189        217   800  25
``rsp_take``           in   413  134        471   855  40
``rsp_valid``          out  731  170        117   820  30
``rst_n``              in   442  93         483   895  105
=====================  ===  ===  =========  ====  ===  ===

The rows below carry a note.

* ``evict_data``: Tight at 1.053 ns, on the write-back channel, which takes
  no register stage.
* ``evict_valid``: Tight at 1.053 ns. The take must reach the bank two
  cycles after the offer, so the write-back channel takes no register stage;
  both sides hold their share as routed.
* ``fill_data``: The fill buses are the only ones that may take a spine
  register stage, since fills run on credits with no fixed cycle; at 1.053
  ns none is needed. A min budget of 0 ps, as the trial gave, cost the
  partition 6.3 ps of setup on these inputs for hold buffers
  (pair950_route_02).
* ``miss_word``: Tight. The miss channel takes no register stage, since the
  tracker answers in the next cycle.
* ``rsp_valid``: Tight, on the load hit path, which takes no register stage.

.. port budgets 950: generated by scripts/port_budgets.py, end

The ring ports are budgeted on the 10 ns ring clock. Between stations each
side takes 3.0 ns. The exit of the last pair, ``ring_out``, takes 5.6 ns,
since the top adds the wire across the die (370 ps in the flat timing of
top_route_07) to its own 5 ns outside delay. In shift mode each core bus
keeps its minimum delay from the table, because the same top registers
launch it, and takes 5.0 ns, half the shift period, as its maximum.

14.10 Spare cells
-----------------

The spare-cell base of Release 1.3 carries spare cells at both levels, so
that a late change of function can be made in the metal layers alone
(section 10.5). A cluster holds the mix in the table below, of the base's
main threshold flavour (RVT), in one row 6.64 um long (1.79 um2). One
tie-low and one tie-high cell of the cluster hold every input, and every
output is open.

==================  =====  ==============================================
Cell                Count  Inputs
==================  =====  ==============================================
``SDFHx1``          2      D, SI and SE low; CLK on an ungated clock branch
``NAND2x1``         2      high
``NOR2x1``          2      low
``INVx1``           2      high
``AOI22x1``         1      high
``OAI22x1``         1      high
``XOR2x1``          1      low
``BUFx2``           1      low
``TIELOx1``         1
``TIEHIx1``         1
==================  =====  ==============================================

The pitch follows from the reach of a change. At 25 um every point of the
standard-cell area lies within 12.5 um in x and in y of a cluster, so a
gate that a change takes adds at most about 25 um of wire, some 10 ps at
SS on M2 and M3 besides the gate itself, where every path of the base
keeps at least 37.6 ps of setup slack in flat timing (top_sp_route_04). A change of about
fifteen gates and three flip-flops, such as ECO 1, needs two clusters, so
the regions where late changes are most likely (the ring stations, the
miss tracker's fill and log logic and the port buffers) take clusters at
10 to 20 um. The grid alone would give one cluster per 625 um2 of
standard-cell area, 10 in a partition (6,230 um2) and 16 in the top's
spine (about 9,770 um2), some 0.6% of the cells; the dense regions raise
that to about 1%. The leakage is the Liberty figure at SS, the mean over
input states.

The clusters are placed and fixed before the design's cells are placed,
each point of a region's grid moving to the nearest free span of a row
within half a pitch, and a point left out where no span is free or where a
cluster of a denser region lies within half a pitch. Every spare flip-flop
is clocked before the tree is built from the clock port's own net, which
the tree builder makes an ungated branch: the clusters by a ring station
from ``ring_clk``, the others from ``clk``. Spare flip-flops join no scan
chain. Spare cells carry the name prefix ``spare_`` and are counted apart
from the design's cells in every count that the flow and the project's
scripts report. The figures of the base (runs pair_sp_route_02 and
top_sp_route_04) are given in the table below.

==========  ========  =====  ==========  ================  ==============
Level       Clusters  Cells  Area (um2)  Leakage at SS     Share of cells
==========  ========  =====  ==========  ================  ==============
Partition   16        224    28.7        373 nW            1.05%
Top         26        364    46.6        606 nW            0.98%
==========  ========  =====  ==========  ================  ==============

In the partition two ``ring_clk`` clusters stand by the ring pins at the
south end of its east edge, four more along that edge by the port buffers,
and ten on the grid. In the top two ``ring_clk`` clusters stand by the ring
station at the spine's west side, seven by the error log just north of the
channel, three by the miss tracker's fill logic, four along each of the
spine's south and north edges, and six on the grid. The floorplan blocks
placement in the channels, so they hold no spares.

The nets at the ports of the top registers and the ring station, which
synthesis of the base keeps whole, keep their names through the flow, and
the nets that a change at the ring station cuts (the log event and bits 1,
16 and 17 of the read data) are left out of repair.

15. Protocol Models
===================

The L1 to L2 message protocol and the bank pipeline with the miss tracker
were model-checked before the RTL was written. What the models check, what
they found and what they leave out are given in "Ilex-L1D Protocol Models".
