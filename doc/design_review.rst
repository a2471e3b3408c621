==========================================
Ilex-L1D Design Review
==========================================

The plan of Ilex-L1D was reviewed before design work by working concrete
cases through it, from the requirements and the plan alone. Every fault in
the tables below was shown with a failing case, and the plan and
"Ilex-L1D Specification" carry the fix. High severity means wrong data, a
hang or a missed target. Medium means a fault that would have surfaced late,
in the ring's use or at placement. The covers name the testbench runs by
their ``+test`` argument.

1. First Review
===============

The faults of the first review are given in the table below.

===  ============================================  ========  ============================================  ============================
ID   Failing case                                  Severity  Fix                                           Cover
===  ============================================  ========  ============================================  ============================
R1   A miss is acted on three cycles after its     High      The bank squashes the request issued behind   ``+test=miss`` (a
     lookup. Set 5 of bank 0 holds a clean sector            a missing lookup and issues nothing until     store and a second tag right
     with tag 0. A load of tag 1 misses, and a               the tracker answers. A queue entry stays      behind a sector miss, a
     full-word store to tag 0 issued right behind            until its lookup is final, and the victim's   refused load followed by a
     it hits and marks its word dirty. The                   dirty mask is read when the answer arrives.   store to its word), and the
     replacement then clears the dirty bit and                                                             pipeline model
     the store is lost. A second miss to the set
     before the lock exists opens a second entry,
     and a store behind a refused load can
     overtake it.
R2   A full-word store that misses its sector      High      An entry whose pending mask is empty is       ``+test=miss``
     fetches nothing, so no fill ever frees its              freed and its set unlocked at once, at        (full-word store misses to
     entry or unlocks the set. A later load to               allocation included. Such a store is          20 sectors, then loads to
     that set waits forever, and sixteen such                accepted with no entry and without            the same sets)
     stores fill the tracker.                                ``grant_lock``.
R3   Sub-word stores to 0x1000 (byte enables       High      Every write to a data half passes the         ``+test=miss`` (4-byte
     0x0F) and 0x1004 (0xF0) on consecutive                  pending-write register, which forwards to     scatters to one word on
     cycles both read the old word, and the                  every later read of the word, merge reads     consecutive cycles, then
     second write puts back the first store's old            included. A read of a word with a merge in    loads)
     bytes. A load right behind reads the old                flight waits one cycle.
     word.
R4   A bank sees a take two cycles after its       High      Three places behind the result register, and  ``+test=workload``
     offer, so a result register with two places             a load issues only when a place is free for   (throughput figure, with
     behind it makes the bank skip every fourth              its result.                                   fill responses competing for
     load. Loads at a 64-byte stride in banks 0                                                            the response ports)
     and 1 with stores to bank 2 give 2.5
     requests per cycle instead of 3.
R5   Each write-back macro has one write port for  High      Victim words leave on a registered            ``+test=evict`` (dirty
     the four banks of two partitions, and victim            ``evict_take``, the write port is shared      evictions from both
     words had no take. Two dirty victims of                 round robin, and the set takes no write       partitions of one half at
     eight words in one half in the same cycle               until its last victim word has been read.     once, checked word by word
     lose eight words.                                                                                     at the L2 model)
R6   The L2 tag held only entry and word. After a  High      An epoch bit in the L2 tag toggles at every   ``+test=core_reset`` (reset
     core reset in mid-traffic a new miss reuses             core reset. A fill of the other epoch or for  with reads outstanding,
     a tag, and the fill of an old read lands in             a word that is not pending is dropped and     stale fills after it, an
     the new sector under a new load's ID. A fill            logged. ``l2_req_valid`` and ``l2_wb_valid``  access in the first cycle
     for a word that is not pending is written as            may fall at a core reset.                     after it)
     well.
R7   The valid and dirty flops sit behind per-set  High      The reset forces every clock-gate enable. A   ``+test=workload`` (no
     clock gates, so the synchronous reset does              64-cycle sweep writes every tag word invalid  write-back and no parity
     not clear them. Nearly every set would start            with good parity while ready stays low. The   error after power-up), the
     with random dirty words that are written                lock is held in flops.                        four-state reset simulation,
     back over memory the cache never owned.                                                               gate-level runs from random
     Random tag words fail parity at their first                                                           starts
     lookup, and a random lock bit in a macro
     would stall a bank.
R8   ``ring_in`` had no ready, and the stations    Medium    ``ring_in_ready`` and ``ring_out_ready`` are  ``+test=ring`` (ring reset
     leave reset 20 to 30 ns after the pin. A                added, and ``ring_in_ready`` stays low until  in mid-traffic, a frame in
     frame in the first ring cycle after a ring              every station has left reset.                 the first cycle after it)
     reset is lost and its read never returns.
R9   The partition outline of 112 x 74 um left     Medium    Utilization is the standard-cell area over    The cell and area count at
     out the 2 um macro halos. With 3,500 scan               the core less the macros and halos. The       first synthesis, and the
     flops and about 16,500 other cells the                  first outline is about 120 x 78 um in a die   project's floorplan check
     utilization came to 55 to 65% instead of                near 290 x 180 um.                            script at placement
     53%.
===  ============================================  ========  ============================================  ============================

2. Second Review
================

A second review of the plan, with the fixes of the first in place, found
the cases in the table below.

===  ============================================  ========  ============================================  ============================
ID   Failing case                                  Severity  Fix                                           Cover
===  ============================================  ========  ============================================  ============================
S1   A full-word store that misses its sector      High      The set stays locked until the victim's last  ``+test=evict``
     frees its entry at once, and the old rule               word has been taken into the write-back
     unlocked the set with it. A load of the                 buffer, also when the entry has no pending
     victim sector could then miss and read L2               word.
     while a dirty victim word was still in the
     bank on its way to the write-back buffer,
     and get stale data.
S2   A store held at the head of the store buffer  High      The acceptance order is recorded across all   ``+test=conflict``
     by a bank without credits also holds the                six port-buffer entries. A head request
     store behind it. A younger load to the word             waits while any older buffered request goes
     of that second store, in another bank, went             to the same bank.
     first and read the old data, because only
     head requests were compared.
S3   A fill could not be held back when its bank   High      Each half of each bank has one fill slot      ``+test=evict`` and
     was unable to write it. Each half had one               with a credit, and the top holds a fill       ``+test=miss`` (sub-word)
     pending-write register and there was no fill            until its credit exists. Slot choice
     credit, so a fill arriving while the                    withholds reads of a half while its
     register was busy had nowhere to go. Three              pending-write register must drain for
     sub-word stores to one half overflowed the              another write.
     register too.
S4   Reads and write-backs travel on separate      High      The L2 interface states that a read accepted  The L2 model's ordering
     valid/ready channels, so L2 could serve a               after a write-back beat to the same word      assertion in every run, and
     read of a word before an earlier write-back             returns that beat's data. The cache never     the rule in "Ilex-L1D
     of the same word and return old data.                   requests a word that it still holds for       Interface Specification",
                                                             write-back.                                   Section 2.2
S5   The epoch is one bit, so a second core reset  High      After a core reset the request ports stay     ``+test=core_reset``
     brings it back to its old value. A fill for             not ready until L2 signals on
     a read sent before the first reset could                ``l2_req_idle`` that it holds no earlier
     then look current.                                      read. Fills accepted in that time are
                                                             dropped.
S6   With no power given to the partitions at the  Medium    The top's analysis carries each partition's   The top's sign-off ir check
     top, the top's IR-drop analysis would leave             full power, the 18 mW of its macros and its   with that power: 2.59% and
     out the current of all four partitions and              cells' power from its own sign-off run,       2.73% against 2% at first;
     pass a grid that is too weak.                           drawn at its supply pins. The top's M7        1.00% and 0.95% with the
                                                             straps over the partitions come five times    denser straps
                                                             as dense, and M8 twice, to carry it.          (top_route_14)
===  ============================================  ========  ============================================  ============================

3. Findings of the Protocol Models
==================================

The two models of "Ilex-L1D Protocol Models" found two further faults in
the written rules. Both are given in the table below.

===  ============================================  ========  ============================================  ============================
ID   Failing case                                  Severity  Fix                                           Cover
===  ============================================  ========  ============================================  ============================
M1   One word can sit in two write-back slots (a   High      Slots of one buffer drain in the order in     ``+test=evict`` (one word in
     sector evicted, fetched again, stored to and            which they became complete. A bank fills one  two write-back slots), and
     evicted again). With the order among                    victim at a time, so this is the age order    the L2 protocol model
     complete slots left free, the younger copy              of the copies.
     could reach L2 first and the older one
     overwrite it.
M2   With a one-bit set lock, a ``fill_last``      High      The tracker frees an entry in the cycle its   The bank pipeline model, and
     still on its way to the bank could unlock               last fill leaves for the bank and refuses a   the assertion
     the set after a new entry for the same                  miss to that entry in that cycle, so every    ``fill_last_before_later_``
     sector had been granted, and a later fill               later grant reaches the bank after the        ``grant`` on the partition
     could land in another sector.                           ``fill_last``. The bank clears the lock when  pins in every bench run; its
                                                             the fill arrives and sets it when a grant     bad case fires it
                                                             arrives, in arrival order.                    (``make assert-cases``)
===  ============================================  ========  ============================================  ============================

4. Review of the 950 MHz Speed Grade
====================================

The plan of the 950 MHz grade (1.053 ns at SS, everything else of the
specification unchanged) was reviewed before work on it, from the
requirements, the plan, the locked limits and the release's documents and
budget table. At 1.053 ns a cycle leaves 1,018 ps after the setup
uncertainty. Serious means a missed target of the grade, minor one that
would have surfaced late. The faults are given in the table below.

===  ============================================  ========  ============================================  ============================
ID   Failing case                                  Severity  Fix                                           Cover
===  ============================================  ========  ============================================  ============================
G1   The top's hold target at a partition input    Serious   The input hold slacks are read behind the     Flat reports of the grade at
     is the budget plus 15 ps as the view sees               budgets' driver, the outputs are held too,    SS and FF (top950_route_11:
     it, and about 10.6 ps is lost between the               and the measured gap that remained is added   least +42.4 and +22.1 ps),
     view and the flat netlist, so the release's             to the inputs' targets (30 ps). The max       and the grade's sign-off run
     least margin was 4.4 ps. A lower budget                 budgets are held too, so the extra hold
     lowers the target with it.                              delay cannot push a bus past its budget.
G2   A register stage on ``evict_valid`` (shares   Serious   Only the fill buses may take a register. At   Bench on the grade's
     of 1,102 ps against 1,018 ps) puts the take             1.053 ns none is needed: every bus keeps at   netlists (gate-level runs of
     more than two cycles after the offer and                least 37 ps after both shares.                the sign-off run), and the
     breaks the victim drain.                                                                              flat report
G3   Budgets derived before the steps that move    Serious   The top's chains were restitched by clock     top950_route_02 (trial),
     them: a top tree change of X ps moves every             leaf first (hold buffers 4,454 to 2,889)      top950_route_05 (first
     top share by X, and the release's SLVT                  without a tree change; the budgets came       closure), commits 89087cb
     re-placement moved early arrivals by 50 ps.             from the routed trial and were derived once   and e9c0126
                                                             more after the first closure.
G4   The FF-derived min delays pad SS setup: up    Minor     Exceptions hold per mode, and the flow runs   top950_route_05, section 3
     to 31 ps more than the budget on                        one mode with two corners, so per-corner      (cost bus by bus against a
     ``fill_data`` in the release, whose shares              delays are not possible. The setup cost is    control run without min
     are 29 ps over at 1.053 ns.                             given bus by bus, and max delays at every     delays); top950_route_11
                                                             partition pin keep each bus within its max    (least max budget margin
                                                             budget.                                       +24.6 ps at SS)
G5   The partition's shift SDC would source the    Minor     The grade's shift SDC sources the grade's     The grade's whole sign-off
     release's budget file.                                  budget file.                                  run, shift mode
G6   A pending row under the level's plain name    Minor     Rows of the grade are keyed by the variant's  Release runs of the 850 MHz
     opens every variant, the 850 MHz release's              name (``ilex_l1d-950:``); the grade needs     levels
     ``--release`` run included.                             none at present.
===  ============================================  ========  ============================================  ============================

5. Review of the Spare Cells and ECO 1
======================================

The plan of the spare-cell base and of ECO 1 was reviewed before work on
them, from the requirements, the plan, the released design's RTL, flow
scripts and sign-off configuration, and the sign-off command's account of
its structure, crossing, frozen and equivalence checks. It hunted faults of
the function, of reset, shift and crossing cases, and of the checks against
the spares. The faults are given in the table below.

===  ============================================  ========  ============================================  ============================
ID   Failing case                                  Severity  Fix                                           Cover
===  ============================================  ========  ============================================  ============================
E1   Spare scan flip-flops break the stitching     Serious   Spares carry the prefix ``spare_``, which     Floorplan and scan check of
     and the scan check: a tied clock stops the              the stitching at both levels and the check    the base (spare_cells item);
     stitching (no clock port), a clocked spare              skip; every spare flip-flop is clocked from   bad cases in CI (a spare put
     is stitched with SE low and cuts its chain,             the clock port's net before the tree, and     on a chain, a design
     and the check counts every scan flip-flop               the check fails a spare on a chain, off its   flip-flop off its chain);
     on no chain.                                            clock port or not fixed.                      scan shift of the base
E2   No spare flip-flop on ``ring_clk``: a clk     Serious   The clusters by each ring station take        The ECO's sign-off run
     spare for CONTROL[1] puts a ring-to-core                their flip-flops from ``ring_clk``, the       (eco1_route_04: slack,
     path at one core period and two unlisted                others from ``clk``, each from the clock      crossings with the new
     crossings; a synchronizer stage on a gated              port's own net, an ungated branch.            synchronizer listed, equiv)
     leaf follows the bit only while its entry
     is free.
E3   The ECO's new flip-flops would be outside     Serious   The ECO splices the register bit into the     Scan shift run of the ECO's
     full scan, so the write decode, read-back               top's ``ring_clk`` chain and the second       top (eco1_route_04): two
     and log gate are unobservable.                          synchronizer stage into the nearest ``clk``   chains one flip-flop longer
                                                             chain on its own clock leaf.
E4   With CONTROL at 2'b01 a stale fill with an    Minor     CONTROL[1] covers errors on fills that match  Bench run
     error is dropped and logged under bit 0,                a pending word; a dropped fill is logged      ``+test=eco1_log`` on the
     against "an error is not logged".                       under CONTROL[0] alone.                       patched bench
E5   "Under ten gates" is too few: three resets,   Minor     About fifteen gates and at least two          The ECO's cell counts
     the write select, read-back, version field              clusters in reach of the top station; the     (eco1_route_04: 21 gates and
     and log gate need 13 or more.                           base has two ``ring_clk`` clusters and seven  3 flip-flops from 4
                                                             more by the station and the log.              clusters, 0 cells added)
===  ============================================  ========  ============================================  ============================

6. Review of ECO 2
==================

The plan of ECO 2 was reviewed before work on it, from the requirements,
the plan, the released top and partition registers, ECO 1's patch, edit
script and configuration, and the specification's reset and error
sections. It hunted faults at resets, handshake phases, saturation and
mode changes, with ring edges 10 ns apart. The faults are given in the
table below.

===  ============================================  ========  ============================================  ============================
ID   Failing case                                  Severity  Fix                                           Cover
===  ============================================  ========  ============================================  ============================
F1   A short core reset loses or doubles a batch:  Serious   The whole crossing takes the ring reset       Bench runs
     with the toggle in the ring's first                     (the core half through ``ring_rst_clk_n``),   ``+test=core_reset,eco2_core``
     synchronizer stage, a four-cycle core reset             a core reset clears only the batch being      and ``+test=ring,eco2_ring``;
     makes the ring acknowledge twice, and a                 gathered, the core half sends nothing while   ``make eco2-erratum``: the
     stale fill logged right after the release               held in that reset, a ring reset alone lasts  core reset sweep fails on
     is logged twice. The first plan covered the             at least four ring cycles, and the erratum    ECO 1's RTL (both resets at
     ring reset alone.                                       of Releases 1.1 to 1.3 covers both cases.     minimum widths passes there)
F2   A batch without flags must still let a        Minor     The flag clear at the acknowledgement is      Bench run
     ``STATUS`` write clear the count, if a flag             not built, so every arrival takes the path    ``+test=errors,parity,eco2_log``
     clear is added on the count's load enable.              it took before.                               (``STATUS`` writes of 3 and 0
                                                                                                           meeting an arrival)
F3   Spares chosen by name would rewire ECO 1's    Minor     A spare is free only while every input sits   The edit's log of free and
     gates, since the gates nearest the station              on its cluster's tie nets and its output is   taken gates and the frozen
     are ECO 1's own on its database.                        open; ECO 1's gates are counted as taken.     check against ECO 1's top
                                                                                                           (eco2_route_02: 0 cells
                                                                                                           added, removed or moved)
===  ============================================  ========  ============================================  ============================

7. Checked Without Fault
========================

The first review also recomputed the following figures and found them sound:

* the address split and the macro sizes, against the reference
  organisation and the macro views,
* the five-cycle load hit, the four-cycle gather of eight elements and the
  four queue entries that cover the credit loop,
* the lookup stage, which needs about 650 ps of the 1,141 ps available at SS
  (an estimate, on typical-only SRAM views),
* the die-edge pin counts and the spine's vertical tracks,
* the split of the IR-drop budget into 1% inside a partition and 2% at the
  top.

The partition pin count has since risen with the port list to 1,107 signal
pins, which take 39% of the M4 and M6 tracks of the spine-facing edge
("Ilex-L1D Specification", Section 14.3).

The review of the grade found these sound: the interface budgets at
1.053 ns (598 ps inside for ``ls_*`` ports, 378 ps for ``l2_*``), the
crossings at one grade period within the locked 1.176 ns, the port
register window (52.7 ps against 25.0 and 10.8 ps measured), the IR drop
scaled by 950/850 (about 0.72% and 1.12%), the SLVT share, the estimate of
about 60 ps to find on the worst class, and the lookup stage's margin.

The review of ECO 2 found these sound: a ring reset alone in every
handshake phase and back-to-back ring resets with the crossing in one reset
domain, the crossing's qualification (the fields stand still from the
toggle until the acknowledgement returns), the saturation of both counters,
``CONTROL[1]`` at 0 or 1, the scan chains and the crossing list, which stay
as ECO 1 left them since no flip-flop is added, and the scan shift and the
return to function.
