==========================================
Ilex-L1D Interface Specification
==========================================

This document gives every port of the top level ``ilex_l1d`` and of the
bank-pair partition ``ilex_bank_pair``, the ring registers, and the outcome
wherever two requests meet on one address or resource. Sizes and codes are
those of ``ilex_pkg``. ``MISS_ENTRIES`` is a parameter of the top (24 by
default, 12 to 24 allowed) and sets the L2 tag width
T = clog2(MISS_ENTRIES) + 4, which is 9 by default.

1. Conventions
==============

1.1 Clocks and resets
---------------------

Every port is sampled and driven on the rising edge of its clock. All
registers reset synchronously.

=================  ==========  ===========================================================
Signal             Active      Behaviour
=================  ==========  ===========================================================
``clk``            rising      Core clock, 1.176 ns in ``func``, 10 ns in ``shift``
``ring_clk``       rising      Ring clock, 10 ns, asynchronous to ``clk``
``rst_n``          low         Core reset. Synchronized in the top by two flops, then
                               registered once more at each partition boundary
``ring_rst_n``     low         Ring reset. Synchronized in the top by two flops, then
                               registered once more at each partition boundary
=================  ==========  ===========================================================

1.2 Handshakes
--------------

The outside ports use valid/ready. A transfer happens in a cycle in which
both are high. Once raised, ``valid`` and the payload stay unchanged until
the transfer, except that ``l2_req_valid`` and ``l2_wb_valid`` fall when the
core reset is asserted. Ready may depend on valid only on the receiving side
of the cache's own ports, never the other way round.

Inside the block, between the top and a partition, three handshakes are used.

* **Credit.** The sender holds a count of free places at the receiver and
  sends only with a credit. The receiver returns one credit per freed place
  as a one-cycle pulse. Used by ``req_`` (queue places) and ``fill_``
  (fill slots).
* **Offer and take.** The partition offers an item for exactly one cycle from
  an output register (``*_valid`` high). The top may take it in that cycle.
  The top registers its decision and drives ``*_take`` high in the next
  cycle if, and only if, it took the item. An item that was not taken is
  offered again later. The partition does not offer an item again while the
  answer to its last offer is outstanding. Used by ``rsp_``, ``miss_`` and
  ``evict_``.
* **Answer.** ``grant_`` comes in the same cycle as ``miss_take`` and gives
  the tracker's answer to the miss that was taken.

Every partition input is captured by a register before any logic, and every
partition output leaves from a register. A take therefore reaches the bank
logic two cycles after the offer.

2. Top-level ports
==================

2.1 Load-store ports (south edge, ``clk``)
------------------------------------------

The three request ports accept one element each per cycle. ``ready`` comes
from a register and does not depend on ``valid``.

====================  =====  =====  ======================================================
Port                  Dir    Width  Description
====================  =====  =====  ======================================================
``ls_ld0_valid``      in     1      Load request valid
``ls_ld0_ready``      out    1      Port buffer has a free entry
``ls_ld0_addr``       in     37     Word address, physical address bits 39:3
``ls_ld0_id``         in     8      Element ID, returned with the response
``ls_ld1_*``          \      \      Same as ``ls_ld0_*``
``ls_st_valid``       in     1      Store request valid
``ls_st_ready``       out    1      Port buffer has a free entry
``ls_st_addr``        in     37     Word address, physical address bits 39:3
``ls_st_be``          in     8      Byte enables. All ones is a full-word store. Zero is
                                    not allowed
``ls_st_data``        in     64     Store data, byte i on bits 8i+7:8i
``ls_st_id``          in     8      Element ID. Stores get no response. The ID travels
                                    with the store to its bank, and on a miss to the
                                    tracker on ``miss_id``, which drops it. It reaches
                                    no output of the block
``ls_rsp0_valid``     out    1      Load response valid, one cycle per response
``ls_rsp0_data``      out    64     Loaded word
``ls_rsp0_id``        out    8      Element ID of the load
``ls_rsp1_*``         \      \      Same as ``ls_rsp0_*``
====================  =====  =====  ======================================================

Responses have no ready. Every accepted load gets exactly one response, on
either response port, in any order relative to other loads. Stores get no
response.

2.2 L2 ports (north edge, ``clk``)
----------------------------------

=====================  =====  =====  =====================================================
Port                   Dir    Width  Description
=====================  =====  =====  =====================================================
``l2_req_valid``       out    1      Word read request
``l2_req_ready``       in     1      L2 accepts the request
``l2_req_addr``        out    37     Word address, bits 39:3
``l2_req_tag``         out    T      {epoch, entry, word}, returned with the fill. The
                                     epoch bit is 0 after a core reset that overlaps
                                     a ring reset, and toggles at each core reset
                                     alone. Overlap is taken after the
                                     synchronizers, so resets whose pins overlap by
                                     less than two ``clk`` cycles give either
``l2_req_idle``        in     1      L2 holds no read of this cache that it has yet to
                                     return on ``l2_fill_``
``l2_fill_valid``      in     1      Fill beat
``l2_fill_ready``      out    1      Cache accepts the fill
``l2_fill_tag``        in     T      Tag of the request that this fill answers
``l2_fill_data``       in     128    The aligned 16 bytes that hold the requested word
``l2_fill_error``      in     1      L2 could not supply good data
``l2_wb_valid``        out    1      Write-back beat
``l2_wb_ready``        in     1      L2 accepts the beat
``l2_wb_addr``         out    36     16-byte address, bits 39:4
``l2_wb_data``         out    128    One word in its half of the 16 bytes
``l2_wb_mask``         out    16     Byte mask, eight bits set for the written half
=====================  =====  =====  =====================================================

The L2 must keep this order: a read accepted on ``l2_req_`` after a
write-back beat to the same word was accepted on ``l2_wb_`` returns the data
of that beat. The cache does not request a word while it still holds the
word in its write-back buffer.

2.3 Ring ports (west edge, ``ring_clk``)
----------------------------------------

================================  =====  =====  ===========================================
Port                              Dir    Width  Description
================================  =====  =====  ===========================================
``ring_in_valid``                 in     1      Frame from the ring master
``ring_in_ready``                 out    1      Low until every station has left ring reset
``ring_in_frame``                 in     41     {command[1:0], hop[2:0], register[3:0],
                                                data[31:0]}
``ring_out_valid``                out    1      Frame back to the ring master
``ring_out_ready``                in     1      Master accepts the frame
``ring_out_frame``                out    41     Same format
================================  =====  =====  ===========================================

2.4 Scan and clocks
-------------------

=================  =====  =====  ==========================================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================================
``clk``            in     1      Core clock
``rst_n``          in     1      Core reset
``ring_clk``       in     1      Ring clock
``ring_rst_n``     in     1      Ring reset
``scan_en``        in     1      Scan shift enable, 0 in ``func``
``scan_in``        in     60     Chain inputs. Bits 12k+11:12k go to partition
                                 ``u_pair<k>``, bits 59:48 to the top's own chains
``scan_out``       out    60     Chain outputs, same order
=================  =====  =====  ==========================================================

3. Partition ports
==================

The partition ``ilex_bank_pair`` holds two banks, local bank 0 and 1. In
placement ``u_pair<k>`` they are banks 2k and 2k+1. Every per-bank signal is
a packed array indexed by local bank, for example ``req_st_valid[1:0]``. The
bank address is {tag[24:0], set[5:0], word[2:0]} (34 bits). All signals are
on ``clk`` except the ring ports.

3.1 Requests and queue credits
------------------------------

Up to three requests per bank per cycle: one from each load port and one
from the store port. Each needs a queue credit. The top starts with zero
credits after a core reset. Each bank returns its four credits, one per
cycle, when its tag sweep ends.

=====================  =====  ==========  =================================================
Port                   Dir    Width       Description
=====================  =====  ==========  =================================================
``req_ld_valid``       in     [1:0][1:0]  [bank][load port] request valid
``req_ld_addr``        in     [1:0][1:0]  Bank address, 34 bits each
``req_ld_id``          in     [1:0][1:0]  Element ID, 8 bits each
``req_st_valid``       in     [1:0]       Store request valid
``req_st_addr``        in     [1:0]       Bank address, 34 bits
``req_st_be``          in     [1:0]       Byte enables, 8 bits
``req_st_data``        in     [1:0]       Store data, 64 bits
``req_st_id``          in     [1:0]       Element ID, 8 bits
``credit``             out    [1:0]       One queue place freed
=====================  =====  ==========  =================================================

Requests of one cycle to one bank enter its queue in the order load port 0,
load port 1, store.

3.2 Hit results
---------------

===================  =====  ======  ========================================================
Port                 Dir    Width   Description
===================  =====  ======  ========================================================
``rsp_valid``        out    [1:0]   Offer of a load result
``rsp_data``         out    [1:0]   Loaded word, 64 bits
``rsp_id``           out    [1:0]   Element ID, 8 bits
``rsp_take``         in     [1:0]   The offer of the previous cycle was taken
===================  =====  ======  ========================================================

A bank holds up to four results (result register and three buffer places)
and issues a load only when a place is free for its result.

3.3 Misses and tracker answers
------------------------------

======================  =====  ======  =====================================================
Port                    Dir    Width   Description
======================  =====  ======  =====================================================
``miss_valid``          out    [1:0]   Offer of a miss
``miss_kind``           out    [1:0]   0 load, 1 sub-word store, 2 full-word store (2 bits)
``miss_replace``        out    [1:0]   Sector miss: the set holds another or no sector
``miss_tag``            out    [1:0]   Tag of the request, 25 bits
``miss_set``            out    [1:0]   Set, 6 bits
``miss_word``           out    [1:0]   Word, 3 bits
``miss_id``             out    [1:0]   Element ID, 8 bits
``miss_victim_valid``   out    [1:0]   With ``miss_replace``: the set holds a valid sector
``miss_victim_tag``     out    [1:0]   Its tag, 25 bits
``miss_take``           in     [1:0]   The offer of the previous cycle was taken
``grant_accept``        in     [1:0]   With ``miss_take``: the miss is accepted. Low means
                                       refused, and the request retries its lookup
``grant_lock``          in     [1:0]   With an accepted miss: the entry has pending words,
                                       so the set stays locked until a fill with
                                       ``fill_last``. A replaced set also stays locked
                                       until its victim's last word is taken
======================  =====  ======  =====================================================

A full-word store never misses on a word of a sector that is present. A
full-word store that misses on its sector is accepted with ``grant_lock``
low. The bank then replaces the sector and writes the store.

3.4 Fills
---------

Each half of each bank has one fill slot, so the top starts with one credit
per half (four per partition) after a core reset.

===================  =====  ======  ========================================================
Port                 Dir    Width   Description
===================  =====  ======  ========================================================
``fill_valid``       in     [1:0]   Fill of one word
``fill_set``         in     [1:0]   Set, 6 bits
``fill_word``        in     [1:0]   Word, 3 bits. Bit 2 selects the half
``fill_data``        in     [1:0]   Word, 64 bits
``fill_error``       in     [1:0]   Do not install the word
``fill_last``        in     [1:0]   Last pending word of the entry: unlock the set
``fill_credit``      out    [1:0]   [bank][half], 2 bits each: that half's slot is free
===================  =====  ======  ========================================================

For one bank and set, a grant with ``grant_lock`` for a new entry reaches
the partition no earlier than the ``fill_last`` of the set's previous entry.
A lock and an unlock of one set in the same cycle leave it locked.

3.5 Victim words
----------------

======================  =====  ======  =====================================================
Port                    Dir    Width   Description
======================  =====  ======  =====================================================
``evict_valid``         out    [1:0]   Offer of a victim word
``evict_word``          out    [1:0]   Word, 3 bits
``evict_data``          out    [1:0]   Word, 64 bits
``evict_last``          out    [1:0]   Last word of this victim
``evict_none``          out    [1:0]   The victim had no dirty word. Comes with
                                       ``evict_last``, data is ignored
``evict_take``          in     [1:0]   The offer of the previous cycle was taken, and the
                                       word is in the write-back buffer
======================  =====  ======  =====================================================

After each accepted miss with ``miss_replace`` and ``miss_victim_valid``, the
bank offers exactly one victim, ending with ``evict_last``. A bank drains one
victim at a time.

3.6 Ring, scan, clocks
----------------------

Ring ports as in 2.3, with the same names. ``scan_en``, ``scan_in[11:0]``,
``scan_out[11:0]``, ``clk``, ``rst_n``, ``ring_clk`` and ``ring_rst_n``
complete the list.

4. Ring registers
=================

A frame with command read or write passes station after station, starting
with the top (hop 0) and then ``u_pair0`` to ``u_pair3`` (hops 1 to 4). A
station that receives a frame with hop count 0 executes it, puts the read
data into the data field of a read, leaves the data field of a write as
sent, and sets the command to done (3). Any other station decrements a
nonzero hop count and passes the frame. Idle and done frames pass
unchanged. A frame addressed beyond the last station leaves with its
command unchanged.

4.1 Top station
---------------

The registers of the top station are given in the table below. Fields
reset to 0 unless the table gives another value. Unlisted registers, and
bits outside the listed fields, read as zero and ignore writes.

=====  ==============  ======  ==================================================================
Reg    Name            Access  Fields
=====  ==============  ======  ==================================================================
0      ``INFO``        RO      [7:0] MISS_ENTRIES, [15:8] write-back slots per half,
                               [23:16] version: 8'h01, 8'h02 with ECO 1 of Release 1.3, or
                               8'h03 with ECO 2 of Release 1.4
1      ``CONTROL``     RW      [0] log stale fills (reset 1). With ECO 1 of Release 1.3:
                               [1] log fill errors (reset 1)
2      ``STATUS``      W1C     [0] fill error, [1] stale fill dropped, sticky
3      ``ERR_INFO``    RO      First logged error since STATUS was clear: [7:0] element
                               ID, [10:8] bank, [16:11] set, [19:17] word, [20] stale
4      ``ERR_COUNT``   RO      Errors logged, saturating at 16'hFFFF, cleared by a write
                               to STATUS
=====  ==============  ======  ==================================================================

A write to ``STATUS`` clears ``ERR_COUNT`` whatever its data, also in the
ring cycle in which a batch of errors arrives. That batch is counted after
the clear, so ``ERR_COUNT`` then holds its count and ``STATUS`` its flags,
and ``ERR_INFO`` takes its fields when the write left ``STATUS`` clear.

ECO 1 of Release 1.3 changes the top station alone. In the base design and
in Releases 1.1 and 1.2, ``INFO[23:16]`` reads 8'h01, ``CONTROL[1]`` reads 0
and writes to it are ignored. With ECO 1, ``INFO[23:16]`` reads 8'h02 and a
write to ``CONTROL`` sets ``CONTROL[0]`` from data bit 0 and ``CONTROL[1]``
from data bit 1. ``CONTROL[1]`` enables the logging of fill errors:

* While ``CONTROL[1]`` is 1, fill errors are logged as in the base.
* While ``CONTROL[1]`` is 0, an error on a current fill, one that matches a
  pending word, is not logged: ``STATUS[0]``, ``ERR_INFO`` and
  ``ERR_COUNT`` keep their values for it. The fill is otherwise unchanged.
  Its word stays invalid and the waiting load, if any, gets its response
  with the fill's data.
* A stale fill is logged under ``CONTROL[0]`` alone, with or without
  ``l2_fill_error``, whatever ``CONTROL[1]``, as in the base.
* The ring reset sets ``CONTROL[1]`` to 1, and its copy in the ``clk``
  domain with it. A core reset alone keeps both.
* ``CONTROL[1]`` reaches ``clk`` through its own two-flop synchronizer. The
  top station executes a write at the ``ring_clk`` edge at which it takes
  the frame from ``ring_in``, and the ``clk`` domain sees the new value
  within three ``clk`` cycles after that edge. A fill error that reaches
  the log within that delay may be logged or not. Either way nothing else
  changes, and a logged error is logged in full.
* A fill error whose beat is accepted on ``l2_fill_`` after the done frame
  of the write has left on ``ring_out`` follows the new value. A fill error
  whose load response has left on ``ls_rsp*_`` before the write frame is
  taken on ``ring_in`` follows the old value.
* Any other fill error may follow either value.

ECO 2 of Release 1.4 is made on ECO 1 and changes the error crossing of
the top station alone. ``INFO[23:16]`` reads 8'h03, ``CONTROL[1]`` behaves
as with ECO 1, and the crossing's ``clk`` half follows the ring reset in
place of the core reset ("Ilex-L1D Specification", Section 10.6). The
outcome of each reset for the error log is given in Section 5.

4.2 Partition station
---------------------

The registers of each partition station are given in the table below, with
reset values and unlisted bits as in section 4.1.

=====  ==============  ======  ==================================================================
Reg    Name            Access  Fields
=====  ==============  ======  ==================================================================
0      ``INFO``        RO      [7:0] 8'h02 (pair station), [15:8] banks (2)
1      ``CONTROL``     RW      [1:0] tag parity check enable per bank (reset 2'b11)
2      ``STATUS``      W1C     [1:0] tag parity error per bank, sticky
3      ``ERR_INFO``    RO      First parity error since STATUS was clear: [0] bank,
                               [6:1] set
4      ``ERR_COUNT``   RO      Parity errors, saturating, cleared by a write to STATUS
=====  ==============  ======  ==================================================================

5. Requests that meet
=====================

The table gives the outcome wherever two requests meet on one word, set,
bank or resource, and at each reset. "Order" means acceptance order at the
ports. Requests accepted in the same cycle on different ports have no
defined order among them.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
Two ports offer requests in one cycle           Both are accepted if each port buffer has
                                                room. Their order is free
Load after store to one word, different         The load returns the store's data. A head
cycles                                          request waits while any older buffered
                                                request goes to its bank
Store after load to one word                    The load returns the old data
Two stores to one word, different cycles        The younger store's bytes win
Sub-word stores to one word on consecutive      Both merge. The second reads the first
cycles                                          through the pending-write register
Load or store behind a miss to its word         Waits in the bank queue until the tracker
                                                answers. A load then misses and merges into
                                                the entry. A sub-word store waits at the
                                                queue head until the word is filled
Request to another sector in a locked set       Waits at the queue head until the set is
                                                unlocked and its victim is fully taken
Fill against a store that made the word valid   The fill does not install. The waiting load
                                                still gets the fill's data, since it is older
Two load misses to one pending word             The first records its ID. The second is
                                                refused and retries
Write-back against a new read of the same word  The read waits while the word is in the
                                                write-back buffer, then goes to L2, which
                                                must return the written data
Refused miss                                    The request stays at its queue head and
                                                retries its lookup
Tracker full, write-back buffer full            The miss is refused
Fill for a word that is not pending, or of the  Accepted and dropped, and logged as stale
other epoch
Fill with ``l2_fill_error``                     The word stays invalid. The load gets a
                                                response with the fill's data, and the error
                                                is logged (with ECO 1 of Release 1.3, while
                                                ``CONTROL[1]`` is 1)
Fill with ``l2_fill_error`` for a pending       ECO 1 of Release 1.3 only. The error is not
word while ``CONTROL[1]`` is 0                  logged: ``STATUS[0]``, ``ERR_INFO`` and
                                                ``ERR_COUNT`` keep their values. The word
                                                stays invalid. The load gets a response with
                                                the fill's data
Stale fill, with or without ``l2_fill_error``   ECO 1 of Release 1.3, as in the base. Dropped,
                                                and logged as stale when ``CONTROL[0]`` is 1,
                                                whatever ``CONTROL[1]``
Write to ``CONTROL[1]`` and a fill error        ECO 1 of Release 1.3 only. The error is
within the synchronizer's delay (section 4.1)   logged or not. Nothing else changes
Tag parity error at a lookup                    Logged. The sector is taken as invalid: the
                                                lookup misses with no victim
Core reset                                      Core-clock state clears, except the copies of
                                                ``CONTROL`` and, with ECO 2 of Release 1.4, the
                                                batch sent and the toggles of the top's error
                                                crossing. Ready stays low through the tag sweep
                                                and until ``l2_req_idle`` is high. Fills are
                                                accepted and dropped during that time. Ring
                                                registers keep their values
Ring reset                                      Ring registers return to reset values,
                                                ``ring_in_ready`` falls. Core traffic is not
                                                affected. With ECO 2 of Release 1.4 the
                                                ``clk`` half of the top's error crossing
                                                clears as well
Core reset alone while a batch of errors is     Errors not yet sent are lost. Releases 1.1 to
on its way (sent, not yet acknowledged in       1.3: the batch is logged once or not at all.
``clk``)                                        ECO 2 of Release 1.4: the batch is logged once
Core reset alone shorter than four ring         Releases 1.1 to 1.3, erratum: the first batch
cycles, with the send toggle in the ring        after the release can be logged twice. While
side's synchronizer, and errors after the       errors keep coming about once per ring cycle, a
release                                         later batch can be logged up to three times or
                                                be lost. ECO 2 of Release 1.4: every batch is
                                                logged once
Both resets falling together, the core reset    Releases 1.1 to 1.3, erratum: as for a short
shorter than four ring cycles                   core reset alone. ECO 2 of Release 1.4: the
                                                log is cleared, and the errors of the core's
                                                restart are logged once after the ring reset
Ring reset alone after an odd number of         Releases 1.1 to 1.3, erratum: a few ring
batches since the last reset of the ``clk``     cycles after the reset the last batch, already
half                                            logged before it, is added to ``STATUS``,
                                                ``ERR_INFO`` and ``ERR_COUNT`` again. ECO 2 of
                                                Release 1.4: no batch logged before the reset
                                                is logged again
Ring reset alone while a batch of errors is     Every release: the batch is logged once after
on its way                                      the reset or not at all
Errors detected during a ring reset alone       Every release: gathered and logged once after
                                                the reset
Ring reset alone shorter than four ring         ECO 2 of Release 1.4: not allowed. The halves
cycles                                          of the top's error crossing can be left out of
                                                step, and a batch logged twice or lost
Write to ``STATUS`` in the ring cycle in        The write takes effect first, and the batch
which a batch of errors arrives                 is then logged. ``ERR_COUNT`` holds the
                                                batch's count (section 4.1)
==============================================  ===============================================
