# Ilex-L1D

Ilex-L1D is the L1 data cache of a vector server core: 32 KB in eight
direct-mapped 4 KB banks, word-interleaved on address bits 3 to 5, with
sectors of eight 8-byte words under one 25-bit tag. Three load-store ports
(two loads, one store) reach the banks through a request crossbar, a
24-entry word-miss tracker fetches single words from L2, and dirty victims
drain through a two-half write-back buffer. It is built in ASAP7 for
850 MHz (1.176 ns) at the SS corner as four placements of one hardened
bank-pair partition (`ilex_bank_pair`) around a spine of top logic
(`ilex_l1d`), with 26 SRAM macros and about 92,000 cells, in a 950 MHz
(1.053 ns) speed grade of the same design, outline and pin edges, and in a
new 850 MHz base with spare cells in both levels, on which one change of
function (ECO 1, at the top's ring station) is made in metal alone, and a
second (ECO 2, the reset of the top's error crossing) on top of it.

![Top level of the 850 MHz release, run top_route_18: partitions and macros outlined, spine cells as placed](doc/figures/ilex_l1d_layout.png)

Both levels of every release **sign off**, and so do ECO 1 and ECO 2: each ends a
whole sign-off run with `SIGNOFF PASS`, recorded in `runs/signoff.csv`,
and flat timing across both levels closes at SS and FF with every
partition bus copy within its max and its min budget.

* Release 1.1, 850 MHz, is commit `35ccef1` (partition `pair_route_11`,
  top `top_route_18`), built from a clean checkout by `make signoff`. Its
  flow rebuilt from later checkouts gives the same layouts
  (`release_rebuild_01` to `release_rebuild_03`), so its recorded figures
  stand; so do Release 1.2's and Release 1.3's (`release_rebuild_02`,
  `release_rebuild_03`).
* Release 1.2, the 950 MHz grade, is built from a clean checkout by `make
  signoff GRADE=950` at commit `dc6b9db` (partition `pair950_route_06`,
  top `top950_route_11`), with the grade's own configurations
  (`signoff/ilex_bank_pair-950.toml`, `signoff/ilex_l1d-950.toml`), which
  include the same locked limits, and its own port budgets
  ("Ilex-L1D Specification", Section 14.9). Its picture is
  `doc/figures/ilex_l1d-950_layout.png`.
* Release 1.3, 850 MHz, is the spare-cell base and ECO 1 on it, built from
  a clean checkout by `make signoff VARIANT=sp` at commit `4e54855`
  (partition `pair_sp_route_02`, base top `top_sp_route_04`, ECO 1
  `eco1_route_04`, made again after a fix of the edit, since
  `eco1_route_03` failed sign-off's electrical check), with configurations
  of their own
  (`signoff/ilex_bank_pair-sp.toml`, `signoff/ilex_l1d-sp.toml`,
  `signoff/ilex_l1d-eco1.toml`), which include the same locked limits.
  The base keeps Release 1.1's RTL, constraints, budgets, outline and pin
  order; ECO 1 is a script on the base's routed top
  (`flow/ilex_l1d-eco1/eco.tcl`) with its RTL and testbench changes as
  patches in `eco/eco1/`. The pictures of its levels are
  `doc/figures/ilex_bank_pair-sp_layout.png` and
  `doc/figures/ilex_l1d-eco1_layout.png`.
* Release 1.4, 850 MHz, is commit `16dac63`: Release 1.3's partition and
  top with ECO 1 and ECO 2 made, built from a clean checkout by the same
  `make signoff VARIANT=sp` (design inputs of commit `cd00bea`, built there
  and again at `16dac63` with the same figures; ECO 2 `eco2_route_02`), with its own
  configuration (`signoff/ilex_l1d-eco2.toml`), which includes the same
  locked limits. ECO 2 puts the whole error crossing of the top on the
  ring reset, which corrects an erratum of Releases 1.1 to 1.3 (a batch of
  errors logged twice after a ring reset alone or a short core reset),
  and `INFO` [23:16] reads 8'h03. It is a script on ECO 1's routed top
  (`flow/ilex_l1d-eco2/eco.tcl`) with its RTL and testbench changes as
  patches in `eco/eco2/`, which make applies after ECO 1's. Its picture,
  `doc/figures/ilex_l1d-eco2_layout.png`, marks the spare cells it took
  and the nets it touched.

The release notes ("Ilex-L1D Release Notes") give the state of each
release and the erratum of Releases 1.1 to 1.3, and the integration notes
("Ilex-L1D Integration Notes") what changes for the chip at 950 MHz and
with Releases 1.3 and 1.4, with the erratum's workaround. The flow's own
DRC deck over every window of the die finds no rule beyond a stock
block's, on Release 1.1 (`top_drc_02`) and on Release 1.4 (`top_drc_03`).
No item is open: the hand-off's equivalence proof of the flat block
netlist, which Release 1.3 had left undecided, now decides both Release
1.3's and Release 1.4's (`handoff_sp_02`). The RTL is frozen at
commit `e67d305` and is the same for both grades; assertions, the tag
macro model and the bench have changed since, and none of these changes
alters a synthesized netlist. The testbench is locked; the ECOs' changes to
the RTL and the testbench are patches on copies of them. The freeze netlist
fixes the partition outline at 120.042 x 88.020 um and the die at 298.244 x
186.570 um (55,643 um2, 1.6:1, 56 um spine), as the specification (Section
14.2.1) derives.

## Targets and results

Each figure names the run that made it (records in `runs/`, sign-off
figures in `runs/signoff.csv`). The release's runs are those of `make
signoff` at `35ccef1`, the grade's those of `make signoff GRADE=950` at
`dc6b9db`, Release 1.3's those of `make signoff VARIANT=sp` at `4e54855`
(base; ECO 1 after the semicolon where the two differ), Release 1.4's those
of `make signoff VARIANT=sp` at `16dac63` (design inputs of `cd00bea`,
where the same command recorded the same figures); `top_drc_02`,
`top_drc_03` and the hand-off views ran on the layouts that each left. The grade holds every target of the specification except the
clock, which is its own (1.053 ns).

| Target | Limit | 850 MHz, Release 1.1 | 950 MHz, Release 1.2 | 850 MHz, Release 1.3: spare-cell base; ECO 1 | 850 MHz, Release 1.4: ECO 2 on Release 1.3 | State |
|---|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (pair_route_11) | SIGNOFF PASS, 27 checks (pair950_route_06) | SIGNOFF PASS, 27 checks (pair_sp_route_02) | SIGNOFF PASS, 27 checks (pair_sp_route_02, built again at `16dac63`) | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks (top_route_18) | SIGNOFF PASS, 28 checks, levels on the grade's partition (top950_route_11) | base SIGNOFF PASS, 28 checks (top_sp_route_04); ECO 1 SIGNOFF PASS, 29 checks, levels on the base's partition (eco1_route_04) | SIGNOFF PASS, 29 checks, levels on the base's partition (eco2_route_02) | met |
| Core clock | 1.176 ns; grade 1.053 ns | 1.176 ns | 1.053 ns (goal `period_ns` at most 1.053 at both levels) | 1.176 ns | 1.176 ns | met |
| Setup at SS / TT / FF, partition | slack >= 0 | +43 / +81 / +96 ps | +12 / +49 / +63 ps | +45 / +83 / +99 ps | +45 / +83 / +99 ps | met |
| Hold at SS / TT / FF, partition | slack >= 0 | +13 / +15 / +14 ps | +19 / +20 / +13 ps | +21 / +21 / +13 ps | +21 / +21 / +13 ps | met |
| Setup at SS / TT / FF, top (partitions by Liberty) | slack >= 0 | +76 / +214 / +275 ps | +34 / +133 / +183 ps | +67 / +200 / +265 ps; +67 / +200 / +265 ps | +67 / +202 / +266 ps | met |
| Hold at SS / TT / FF, top | slack >= 0 | +33 / +24 / +14 ps | +40 / +25 / +13 ps | +31 / +20 / +12 ps; +30 / +20 / +12 ps | +30 / +20 / +12 ps | met |
| Flat timing, setup and hold (own script) | slack >= 0 | SS +61.7 / +29.3 ps, FF +277.0 / +7.2 ps | SS +39.4 / +32.2 ps, FF +179.9 / +14.0 ps | SS +37.6 / +32.8 ps, FF +258.2 / +9.9 ps; SS +37.6 / +32.2 ps, FF +258.4 / +10.0 ps | SS +37.6 / +32.2 ps, FF +258.4 / +10.0 ps | met |
| Partition port budgets, max side (own script) | every bus copy within its budget | 184 of 184; worst `evict_data` out of `u_pair1`, +69.5 ps | 184 of 184; worst `miss_word` out of `u_pair0` at SS, +24.6 ps | 184 of 184; least +35.1 ps; 184 of 184; least +24.5 ps | 184 of 184; least +24.4 ps | met |
| Partition port budgets, min side (own script) | every bus copy within its budget; grade: at least 15 ps | 184 of 184; worst `fill_set` into `u_pair1` at FF, +4.4 ps | 184 of 184; worst `req_ld_addr` into `u_pair3` at FF, +22.1 ps (at SS +42.4 ps) | 184 of 184; least +31.5 ps at FF; 184 of 184; least +31.3 ps at FF (at SS +59.8 ps) | 184 of 184; least +31.3 ps at FF (at SS +59.7 ps) | met |
| Port registers from the mean, partition / top | 5% of the period (58.8 ps; grade 52.7 ps) | 25.0 / 10.8 ps | 22.1 / 6.1 ps | 21.2 / 23.8 ps; 23.3 ps | 21.2 / 23.3 ps | met |
| Clock slew at TT, partition / top | 60 ps | 56.9 / 35.5 ps | 56.7 / 34.4 ps | 53.1 / 30.2 ps; 34.7 ps | 53.1 / 34.7 ps | met |
| Static IR drop, partition | 1% per rail | 0.43% VDD, 0.64% VSS | 0.63% VDD, 0.69% VSS | 0.43% VDD, 0.64% VSS | 0.43% VDD, 0.64% VSS | met |
| Static IR drop, top, with the partitions' power | 2% per rail | 1.00% VDD, 0.95% VSS (39.3 mW a partition) | 1.09% VDD, 1.11% VSS (46.0 mW a partition) | 1.00% VDD, 0.96% VSS (40.0 mW a partition); 1.00% VDD, 0.96% VSS | 1.00% VDD, 0.96% VSS (40.0 mW a partition) | met |
| Static IR drop, block | 3% per rail | 1.43% VDD, 1.59% VSS | 1.72% VDD, 1.80% VSS | 1.43% VDD, 1.60% VSS | 1.43% VDD, 1.60% VSS | met |
| Load hit latency | at most 5 cycles | 5 | 5 (bench at 1.053 ns) | 5 | 5 | met |
| Throughput, distinct banks, loads and full-word stores that hit (for sub-word stores see "Ilex-L1D Specification", Section 2.2) | at least 300 per 100 cycles | 300 (299 with fill responses competing) | 300 (299) | 300 (299) | 300 (299) | met |
| 8-element gather | at most 4 cycles | 4 | 4 | 4 | 4 | met |
| Bench, RTL and gate level | every run passes | 12 of 12 runs; 96 of 96 gate-level runs at each level | 12 of 12; gate-level 96 of 96 at each level | 12 of 12; gate-level 96 of 96 at each level; ECO 1 12 of 12 on the patched bench, 96 of 96 gate-level | 12 of 12 on the bench with both patches, the ECO 2 cases included; gate-level 96 of 96 | met |
| Coverage, partition / top | 90% of lines and branches | 100 / 98.1%; 99.8 / 98.5% | 100 / 98.1%; 99.8 / 98.5% | 100 / 98.1%; 99.8 / 98.5%; 99.8 / 98.5% | 100 / 98.1%; 99.8 / 98.5% | met |
| Mutants, partition | 85% and 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | met |
| Mutants, top | 85% and 70% | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20; 28 of 30, 20 of 20 | 28 of 30, 20 of 20, none surviving in ECO 2's logic | met |
| Cells, partition / top / whole | about 20,000 / 18,000 / 98,000 planned | 16,572 / 26,005 / 92,293 synthesized; 20,735 / 36,922 placed | 16,447 / 26,170 / 91,958 synthesized; 21,235 / 39,209 placed | 16,572 / 26,694 / 92,982 synthesized; 21,238 / 37,314 placed, spares apart (224 / 364) | 16,572 / 26,380 (patched RTL) synthesized; 21,238 / 37,314 placed, spares apart, as Release 1.3 | top above its estimate |
| Partition utilization at RTL freeze | 53% | 53.2% | 53.1% at placement | 53.5% at placement, spares included | 53.5% at placement, spares included | met |
| Die area (goal) | partition 10,567 um2, top 55,644 um2 | 10,566 / 55,643 um2 | 10,566 / 55,643 um2 | 10,566 / 55,643 um2 | 10,566 / 55,643 um2 | met |
| SLVT share | at most 35% | partition 0.3%, top 12.6%, whole block 4.1% of 119,862 cells | partition 6.6%, top 17.7%, whole block 10.1% of 124,149 cells | partition 0.2%, top 3.4%, whole block 1.2% of 122,266 cells, spares apart | as Release 1.3: 1.2% of 122,266 cells (ECO 2 takes RVT spares and resizes none) | met |
| Scan chains | one domain, at most 600 flops | at most 562; every chain of both routed levels shifts, an opened chain fails alone | at most 562; every chain of both routed levels shifts, an opened chain fails alone | at most 562; every chain of both routed levels shifts; ECO 1: scan_out[50] and scan_out[59] one flip-flop longer (562, 88), every chain shifts (CHAINS PASS) | as ECO 1: every chain shifts (SCAN PASS), chain lengths equal ECO 1's (CHAINS PASS, longer: none) | met |
| M7 reservation | one track in three free | 62,228 supply and 11,499 signal shapes clear of 1,554 reserved tracks | 62,228 supply and 10,491 signal shapes clear of 1,554 reserved tracks | 62,228 supply and 11,204 signal shapes clear of 1,554 reserved tracks; ECO 1 10,950 signal shapes | 62,228 supply and 10,946 signal shapes clear of 1,554 reserved tracks | met |
| Router violations | none | 0 at both levels | 0 at both levels | 0 at both levels and in ECO 1 | 0; the 29 touched nets alone routed 24 / 7 / 3 / 0 | met |
| DRC, partition / top (sign-off deck, sampled windows) | no class beyond a stock block's | pass / pass | pass / pass | pass / pass; ECO 1 pass | pass / pass | met |
| DRC, top, flow's deck over every window of the die (own script) | no class beyond a stock block's | 16,609 markers in 14 stock rules, none beyond a stock block's (top_drc_02) | not run | not run | 16,443 markers in the same 14 stock rules, none beyond a stock block's (top_drc_03) | met at Releases 1.1 and 1.4 |
| LVS, partition / top | pass | pass / pass | pass / pass | pass / pass; ECO 1 pass | pass / pass | met |
| Hold buffers, partition / top | fewer, by cause | 1,592 / 4,653 | 1,894 / 6,313; the top's scan shift class 1,889 to 291 by chains taken leaf by leaf (top950_route_02) | 1,877 / 3,675; the top's scan shift class 1,912 to 262 against Release 1.1 (top_sp_route_04) | 1,877 / 3,675, as Release 1.3 | see weaknesses |
| Hand-off views | built from the closure layouts | 39 files; flat netlist proved equal to the RTL in 272 s | 39 files; flat netlist proved equal to the RTL in 210 s (`make handoff GRADE=950`, 286 s) | 39 files; pin order files and block LEF byte-identical to Release 1.1's; flat netlist against the patched RTL not decided (exit 2 after 2,816 s), sign-off's equiv and rtl pass (`make handoff VARIANT=sp`, 2,938 s); decided since on the same flat netlist: EQUIVALENT in 218 s (`make handoff VARIANT=sp HANDOFF_ECO=eco1`, handoff_sp_02) | 39 files; pin order files and block LEF byte-identical to Release 1.1's; flat netlist against the RTL with both patches EQUIVALENT in 233 s, a copy with one buffer made an inverter fails (`make handoff VARIANT=sp`, 307 s; handoff_sp_02) | met |
| Release runs (`--release`) | SIGNOFF PASS at both levels | partition 28 checks, top 29 checks, 20 of 20 recorded figures each | partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), 20 of 20 recorded figures each; `make release GRADE=950` in 3,221 s | partition SIGNOFF PASS (28 checks), base top SIGNOFF PASS (29), ECO 1 SIGNOFF PASS (30, frozen included), 20 of 20 recorded figures each; run side by side with the commands of `make release VARIANT=sp` | partition SIGNOFF PASS (28 checks, 1,032 s), ECO 2 SIGNOFF PASS (30, frozen included; 2,996 s), 20 of 20 recorded figures each; run side by side with the commands of `make release VARIANT=sp` (eco2_route_02) | met |
| Spare cells, partition / top | about 1% of placed cells; a cluster per 25 um square, denser by the ring stations, error log, fill logic and port buffers | none | none | 16 clusters, 224 cells (1.05%) / 26 clusters, 364 cells (0.98%); 28.7 / 46.6 um2; 373 / 606 nW at SS (pair_sp_route_02, top_sp_route_04) | as Release 1.3; ECO 2 took 9 of the top's free gates and freed one of ECO 1's | met |
| ECO, frozen base | base layers, placement, clock tree, pins, pin order, outline and ports unchanged; cells added, removed, moved 0 | | | 9 of 9 frozen items; 0 / 0 / 0, resized 0; 18,252 nets with other wiring (eco1_route_04) | ECO 2 against the base: 9 of 9 frozen items, 0 / 0 / 0, resized 0, 18,264 nets with other wiring; against ECO 1: 0 / 0 / 0, resized 0, 50 nets (eco2_route_02) | met |
| ECO, equivalence with the patched RTL | pass | | | equiv and rtl pass (eco1_route_04) | ECO 2 against the RTL with both patches: equiv and rtl pass (eco2_route_02) | met |
| Pin order against Release 1.1 | hand-off pin order files equal Release 1.1's | | the grade's own order | 941 of 941 pins; the three edge files and the block LEF byte-identical to Release 1.1's | 941 of 941 pins; the three edge files and the block LEF byte-identical to Release 1.1's (handoff_sp_02) | met |
| ECO, routing of the touched nets alone | incremental | | | not closed: 1,038 to 2,585 router violations in seven forms (eco1_route_01); every signal net routed again in metal, 0 violations | ECO 2: 29 touched nets alone routed by the flow's stages, 0 violations (eco2_route_02) | ECO 1 missed, see weaknesses; ECO 2 met |

## Closed items and known weaknesses

Closed in Release 1.4, with the run or check that shows it:

* The erratum of Releases 1.1 to 1.3 in the top's error crossing (a batch
  logged again after a ring reset alone, or twice after a core reset
  alone shorter than four ring cycles) is corrected by ECO 2: the
  crossing's `clk` half takes the ring reset as seen in `clk`, so a core
  reset alone clears only the batch being gathered. ECO 2's testbench
  cases pass on the patched RTL and at gate level (`eco2_route_02`), and
  four of its crossing cases fail on ECO 1's RTL (`make eco2-erratum`, in
  CI), which is the erratum's evidence ("Ilex-L1D Release Notes",
  Section 5; workaround in "Ilex-L1D Integration Notes", Section 11.4).
* ECO 2 in metal alone on ECO 1's routed top, from nine spare gates taken
  only where every input sat on its cluster's tie nets and the output was
  open, with ECO 1's XOR2 freed: no cell added, removed, resized or moved
  against the base's top or ECO 1's, 50 nets with other wiring than ECO 1,
  chain lengths equal to ECO 1's (`eco2_route_02`).
* ECO 2's touched nets (29) routed alone by the flow's own routing stages,
  with ECO 1's other wires in place: 24, 7, 3 and 0 violations
  (`eco2_route_01`, `eco2_route_02`).
* The hand-off's equivalence of the flat block netlist is decided for
  Release 1.4 and, by the same fix, for Release 1.3: ECO 1's three
  flip-flops are spare cells with spare names, which left the proof
  pairing ECO 1's registers with the wrong ones; the compared copy gives
  them the names that synthesis gives their registers, and a copy with
  one buffer made an inverter fails (`handoff_sp_02`).
* The flow's own DRC deck over every window of ECO 2's die, whose every
  metal mask has changed since Release 1.1, finds no rule beyond a stock
  block's (`top_drc_03`).
* The pictures of both base levels mark the spare clusters, and each
  ECO's picture marks the spare cells it took and the nets it touched.
* Releases 1.1, 1.2 and 1.3 rebuilt at `16dac63` give the same DEFs,
  netlists and views as at their own commits, and the same GDS without its
  time stamps (`release_rebuild_03`).

Weaknesses of Release 1.4, each with its figure; none fails a check:

* The bench's case of both resets at their minimum widths passes on ECO
  1's RTL at the phases it tries, so that part of the erratum stands from
  the review of the crossing, not from a failing run. The cases of a
  `STATUS` write meeting an arrival pass on ECO 1's RTL as well, since
  ECO 2 keeps the count's rule there; they guard against a change.
* The hand-off equivalence depends on three register names given to ECO
  1's spare flip-flops in the compared copy (`tools/handoff.mk`); a later
  ECO that takes a spare flip-flop must add its own.
* The simulator outside sign-off fails one unchanged backpressure case of
  the bench (22 of 24 reads) on ECO 1's and ECO 2's RTL alike; sign-off's
  own simulator passes it.
* Whether ECO 1 would also have routed clean with its touched nets alone
  by the flow's stages, as ECO 2 did, was not tried; ECO 1 stays as
  released, with every signal net routed again.

Closed in Release 1.3, with the run or check that shows it:

* Spare cells at both levels: 16 clusters (224 cells, 1.05% of the
  partition's 21,238 design cells) and 26 (364 cells, 0.98% of the top's
  37,314), each of two scan flip-flops, two NAND2, two NOR2, two
  inverters, an AOI22, an OAI22, an XOR2 and a buffer (RVT) held by a
  tie-low and a tie-high cell, on a 25 um grid and denser by the ring
  stations, the error log, the fill logic and the port buffers; placed and
  fixed by `scripts/spare_cells.tcl` before the first global placement
  and clocked from the clock port's own net (`pair_sp_route_02`,
  `top_sp_route_04`; "Ilex-L1D Specification", Section 14.10).
* Spare flip-flops join no chain; the stitching and the floorplan and
  scan check skip the prefix `spare_`, and the check fails a spare put on
  a chain and a design flip-flop left off its chain (bad cases in CI).
* Every cell count that the project's scripts report (Vt mix, hold
  buffers, the floorplan check, the partition's clock report) counts the
  spares apart.
* The top's pins stand at Release 1.1's places, from
  `flow/ilex_l1d-sp/pin_order.csv`, which `scripts/pin_order_file.py`
  generated from Release 1.1's hand-off pin order files; the hand-off of
  Release 1.3 checks that its pin order files equal it (941 pins), and a
  copy with two pins swapped must fail that check.
* The grade's flow improvements in the 850 MHz base: every bus copy keeps
  at least 15 ps of min margin (least +32.5 ps at FF with ECO 1, against
  4.4 ps in Release 1.1), and the top's hold buffers fall from 4,653 to
  3,675, scan shift paths from 1,912 to 262 (`make top-hold`,
  `top_sp_route_04`).
* ECO 1 made in metal alone on the base's routed top, from 24 spare cells
  by query, signed off with its own configuration: frozen base layers,
  placement, clock tree, pins, pin order, outline and ports, no cell
  added, removed or moved, equivalence with the patched RTL, the new
  synchronizer listed among the crossings, and the scan shift run with the
  two longer chains (`eco1_route_04`).
* Releases 1.1 and 1.2 still build unchanged: their flows rebuilt at
  `8e0c766` give the same DEFs and netlists (`release_rebuild_02`).

Weaknesses of Release 1.3, each with its figure; none fails a check:

* ECO 1's touched nets alone did not route clean with the base's other
  wires in place: 1,038 to 2,585 router violations in seven forms on three
  bases (`eco1_route_01`). The ECO therefore routes every signal net of the
  top again in metal; its base layers, clock tree and supply mesh stay the
  base's, but every metal and via mask up to M7 changes. The routing room
  kept over the spares in one trial did not help and was taken out.
* ECO 1 takes 21 gates and three flip-flops, against the plan's estimate of
  about fifteen gates.
* After a ring reset alone, the last error batch that the core side sent
  before it can be logged again, because the core side's send toggle
  keeps its value while the ring side's acknowledge is reset. This is so
  in every release; a probe of the ECO's testbench found it, and ECO 1's
  bench clears the log after its ring reset instead of failing on it.
  Release 1.4 corrects it (ECO 2).
* The hand-off's equivalence proof of Release 1.3's flat block netlist
  (the ECO's top with four base partitions) against the patched RTL ended
  undecided (exit 2 after 2,816 s, no relation found between the
  registers), and again in two trials on copies of the netlist, one with
  the ECO's three flip-flops given their registers' names and one with the
  unused spare cells also left out (exit 2 after 1,259 and 1,254 s); the same job proved Release 1.1's flat netlist in
  272 s. Sign-off's own equiv and rtl checks prove the ECO's top netlist
  equal to the patched RTL and the base's partition to its RTL. Since
  decided: the cause was the spare names of ECO 1's three flip-flops, and
  with their registers' synthesized names in the compared copy the same
  flat netlist is EQUIVALENT in 218 s (`handoff_sp_02`).
* No mutant of three draws on the patched RTL fell in ECO 1's new logic.
* The spare regions follow the release's placement of the ring station,
  the error log and the fill logic, not the base's own.
* The base's partition has 1,877 hold buffers, against Release 1.1's
  1,592.
* The flow's own DRC deck over every window of the die was not run on the
  base or on ECO 1; it ran on ECO 2's die, whose metal is ECO 1's but for
  the 29 nets ECO 2 touched (`top_drc_03`).

Closed in the 950 MHz grade, with the run that shows it:

* Paths that decide the grade: the release's layouts timed at 1.053 ns
  miss by 61.3 ps in the partition's slot choice (20 logic levels) and by
  51.3 ps on the L2 ready inputs; repair at the grade's period closes both
  without an RTL change or a register move (`top950_place_01`,
  `pair950_route_01`).
* Top hold buffers by class (`make top-hold`): scan shift paths were the
  largest class (1,889 of 4,454), from chains stitched by location across
  clock-gate subtrees; the grade takes the top's chains leaf by leaf after
  the tree with 157 lockup latches, and the class falls to 291
  (`top950_route_02`). The release's top counts 1,912 in that class and is
  not changed.
* Budgets from a routed trial of the grade's top with its tree and hold
  repair done (`top950_route_02`), derived once more after the first
  closure (`top950_route_05`); one table source generates both grades'
  tables.
* Both budget weaknesses of the release: the top's flow holds the
  partitions' outputs too (a min delay of each output's own hold slack),
  and every bus copy keeps at least 15 ps of min margin in the flat report
  (least +22.1 ps at FF), with the measured view-to-flat gap added to the
  inputs' targets. The grade's flow also holds the max budgets (a max delay
  of the period less the partition's setup slack on each partition pin),
  after the top's repair had taken a partition's unused slack for hold
  buffers (`top950_route_06`).
* Shift mode of the grade reads the grade's budgets, and the grade's
  pending rows would be keyed `ilex_l1d-950:` (none is needed).

Closed in Release 1.1, with the run or check that shows it:

* Both levels end a whole sign-off run with `SIGNOFF PASS`, built from a
  clean checkout by one `make signoff` (68 minutes); the runs are
  recorded in `runs/signoff.csv` (records `pair_route_11` and
  `top_route_18`), and both pass again with the release bars (`make
  release`).
* Port budgets, max side: every bus copy is within its budget at SS and
  FF. The top's repair aims 60 ps past zero and may take SLVT cells,
  since the partition's views show its outputs up to 35 ps inside their
  budgets and the partition keeps 25 ps of each bus: a top closed at zero
  had taken up to 59 ps more than its budget on the miss channel
  (`top_route_15`). Flat setup at SS rose from +5.3 to +61.7 ps.
* Port budgets, min side: every bus copy is within its budget at SS and
  FF (5 input copies had been up to 22.5 ps early at FF in
  `top_route_16`). The top's hold repair had stopped where the
  partition's timing view passed, which lies below a pin's min budget by
  the partition's own hold slack there. Each partition view session now
  writes every input's hold slack, and the top's flow sets a min delay of
  that slack on each partition input pin after the clock tree, so that
  its hold repair brings every input to its min budget or later
  (`top_route_17`; 109 more hold buffers than the control run without
  it).
* One table (`constraints/ilex_bank_pair_budgets.csv`) generates the
  partition's SDC budgets, the specification's table (Section 14.9) and the
  sign-off port entries, with min budgets from the top's earliest arrival.
* Hold buffers of the partition: 4,056 (`pair_route_02`) to 1,592, by the
  min budgets (input ports 1,438 to 84) and by scan chains taken clock leaf
  by clock leaf after the tree, with a lockup latch only into a later leaf
  (scan shift paths 1,512 to 355).
* Static IR drop: partition 1.20% to 0.64% (M5 straps over each memory),
  top 2.73% to 0.95% with the partitions' own power (five times the M7
  straps over the partitions, M8 at twice the density); the drop by layer
  is in the run records `pair_route_03` and `top_route_08`.
* DRC: the V7 enclosure fault at every M7 strap end (99 cuts at 4 nm in
  `top_route_07`) is gone, and so is the M4 spacing fault at the pins of
  the mirrored write-back macro (24 markers in `top_drc_01`), whose macro
  grid now mirrors the unmirrored one's straps. The sign-off deck passes
  on the windows it samples, and the flow's own deck over every window
  of the die finds no rule beyond a stock block's (`top_drc_02`).
* Gate-level runs pass from every start at both levels: the top's
  assertions go live only after two low reset edges, and each still fires
  on its bad case (`make assert-cases`).
* Partition mutants 25 to 28 of 30: the tag parity run upsets stored tag
  words through the tag macro model's own upset package.
* Top global route ends with no edge over capacity before detailed
  routing (layer capacity by role, soft blockages over the channels, a
  full global route after the repairs). The top has a scripted ECO stage
  on its routed database, which gives the next faster flavour of a
  footprint to setup misses and to drivers near their slew limit (6 cells
  in `top_route_18`). The `fill_last` ordering rule (design review M2)
  has an assertion at the partition pins.
* Hand-off: the flat block netlist is proved equal to the RTL with
  `scan_en` at 0, both resets held for four cycles and registers without
  a reset free after it (EQUIVALENT in 272 s); the same job without those
  two settings had left the netlist of `top_route_16` undecided.

Weaknesses of the 950 MHz grade, each with its figure; none fails a check:

* The view-to-flat gap of the min budgets is measured, not derived: the
  inputs' hold targets carry 30 ps more than the partition's slack (20 ps
  sufficed on one partition layout and not on the next, `top950_route_10`),
  and the outputs' none. Its causes (terms that the view and the flat
  netlist count differently) were not separated.
* A min delay holds at both corners, and the flow runs one mode with two
  corners, so the FF slacks also pad SS setup; the cost bus by bus is in
  `top950_route_05` (up to 294 ps on `rst_n`), and the max budgets now
  bound it.
* The grade's top holds 6,313 hold buffers (16.1% of its cells; the
  release 4,653), most of them on paths into and out of the partitions
  where the min budgets are held; die input ports (1,304) are not reduced.
* The flow's own DRC deck over every window of the die was not run on the
  grade's top; the sign-off deck passes on the windows that it samples.
* The grade keeps every pin's edge and layer but not the pins' order along
  each edge: the top's pin placement follows its netlist, so the grade has
  pin order files of its own (`make handoff GRADE=950`), and the chip's
  neighbours must take them in place of the release's.

Weaknesses of Release 1.1, each with its figure; none fails a check:

* The top's flow holds only the partitions' inputs to their min budgets.
  An output's min budget is held by the top's hold path after the pin,
  which the flow does not raise by the partition's slack there; every
  output copy is within its min budget by 6.8 ps at the least, which only
  the boundary report checks.
* The min delays come from the partition's hold slack at FF. At SS they
  ask up to 31 ps more than the budget on a few `fill_data` bits; flat
  hold at SS is +29.3 ps.
* The partition's SS view session, whose inputs switch with no driving
  cell, reads hold -17.7 ps on `fill_data` inputs; the partition's
  sign-off run, with the driving cells of its constraints, passes hold at
  +13 ps at SS.
* The least min budget margin (4.4 ps, `fill_set` into `u_pair1` at FF)
  is 10.6 ps below the flow's hold margin of 15 ps, since the flow times
  the pin by the partition's view and the report by the flat netlist.
* Three partition mutants survive with no test: a store ID bit that
  reaches no output, a clock-gate enable during the reset sweep, and the
  bank's wait for a draining victim, whose only effect is the timing of the
  next L2 read (arguments in the run record `pair_route_08`).
* The window DRC judges rules whose reach exceeds its 2 um halo
  (`ACTIVE.LUP.1`, `GATE.AUX.2`, `ACTIVE.AUX.3`) inside each window only
  (record `top_drc_01`, Section 4).
* No tag is made: the repository keeps none, and the release notes name
  the commit.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) for both levels, the lock, design and bench checks
of both levels of the 950 MHz grade, of both levels of the spare-cell base
of ECO 1 (after `make eco1-sources` has applied its patches to copies
of `rtl/` and `tb/`) and of ECO 2 (after `make eco2-sources` has applied
ECO 1's patches and then ECO 2's), ECO 2's testbench on ECO 1's RTL, whose
erratum cases must fail (`make eco2-erratum`), beside the partition flow through
global placement, the equivalence check of the placed netlist against the
RTL, the early sign-off runs of both levels, the project's floorplan and
scan check with the bad inputs it must reject, the assertion bad cases
(`make assert-cases`), each of which must fire its own assertion, and the
window DRC case (`make drc-window-case`). It took 10 minutes (608 s) on
a clean clone at `c1623c8`. `.ci/run` installs what the checks use and
calls it.

The design is rebuilt and signed off from a clean checkout by

    make signoff              # Release 1.1, 850 MHz, in build/
    make signoff GRADE=950    # Release 1.2, the 950 MHz grade, in build/950
    make signoff VARIANT=sp   # Releases 1.3 and 1.4: the spare-cell base, ECO 1 and ECO 2, in build/sp

which builds both levels from synthesis to GDS and views, runs the whole
sign-off run of each level with `--record`, flat timing across both
levels with the boundary report, the layout pictures, the SLVT share, the
scan shift through every chain of both routed levels, the four-state reset
check and the assertion cases. On this machine the release took 68
minutes (4,100 s) from a clean checkout at `35ccef1`, beside the window
DRC run and the hand-off build for its last 15 minutes, and the grade
took 69 minutes (4,113 s) from a clean checkout at `dc6b9db`, beside a rebuild of the
release's flow and the grade's hand-off build. For Release 1.3 the same
command also synthesizes the patched RTL, makes ECO 1 on the base's routed
top (`make signoff-eco1`: the edit, the flow's routing and final stages,
flat timing, the picture, the ECO's whole sign-off run, its scan shift run
with the chain comparison against the base, the reset check and the
assertion cases); it took 130 minutes (7,803 s) from a clean checkout at
`4e54855`, beside the release runs of both base levels, and the ECO's
stage alone, run again after its fix by `make signoff-eco1 VARIANT=sp`,
took 52 minutes (3,117 s) at `4a97d25`, beside the base top's release run.
The same command builds Release 1.4: after ECO 1 it applies ECO 2's
patches after ECO 1's (`make eco2-sources`) and makes ECO 2 on ECO 1's
routed top (`make signoff-eco2`: the edit, which routes its touched nets
alone with the flow's stages, flat timing, the picture, the ECO's whole
sign-off run, the frozen check against ECO 1's top, the scan shift run with
the chain comparison against ECO 1 and the reset check). From a clean
checkout it took 91 minutes (5,454 s) at `16dac63`, beside the rebuild of the
earlier releases (`release_rebuild_03`), and 167 minutes (10,034 s) at
`cd00bea`, beside the window DRC of ECO 2's die. `make handoff VARIANT=sp`
builds Release 1.4's hand-off views, and `make handoff VARIANT=sp
HANDOFF_ECO=eco1` Release 1.3's; `make eco2-erratum` runs ECO 2's
testbench on ECO 1's RTL, where each crossing case of the erratum must
fail (in CI). `make release GRADE=950`
and `make handoff GRADE=950` serve the grade in the same way. `make
release` then runs both levels with the release bars, on the layouts and
records that `make signoff` left, and `make handoff` builds the hand-off
views (block GDS, LEF and Liberty per corner, netlists, SPEF, SDC, pin
orders, budgets, flat timing and a checksum manifest) in about
7 minutes, of which the equivalence of the flat netlist took 272 s. `make top-drc-windows` runs the flow's own DRC
deck over every window of the top's GDS, seven windows at a time (7,152 s
for `top_drc_02`, beside the release runs), and compares its rules with
those that the sign-off run takes as a stock block's; `make top-drc` runs the same deck in one
piece, which did not finish in 2 h 55 min. The flow targets are listed in
`tools/README.rst`, which also gives the team tools, their versions and
the step each one runs. `make model` runs the two Murphi models outside CI
(about 4.5 minutes).

Needed on the machine: the `signoff` command (sign-off; only `SIGNOFF
PASS` counts as signed off), the team's synthesis, layout, simulation and
equivalence tools named in `tools/`, OpenROAD with OpenROAD-flow-scripts
and its ASAP7 platform, KLayout with its Python module, Verilator,
Python 3 and GNU make.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the memory models |
| `tb/` | Top-level testbench and reference model |
| `tests/` | Bad floorplan, pin order, DRC and assertion cases, and the four-state reset benches |
| `model/` | Murphi models of the L2 protocol and the bank pipeline |
| `constraints/` | SDC by level, mode, clock and interface, for the release and the grade (`-950`); the partition's port budget tables |
| `flow/` | Layout configuration and scripts of both levels and of their variants, the edits of ECO 1 and ECO 2 included |
| `signoff/` | Sign-off configurations of both levels, of the 950 MHz grade, of the spare-cell base and of ECO 1 and ECO 2, and the locked limits |
| `eco/` | The patches of ECO 1 and ECO 2 to the RTL and the testbench, which make applies to copies in that order |
| `designs/` | Design descriptions for sign-off |
| `scripts/` | The project's own checks and reports: floorplan, scan shift, flat timing, budgets, hold buffers, drop by layer, pin orders, DRC rules and windows, register renaming and the inverted-buffer case of the hand-off equivalence, and GDS hashes without time stamps |
| `doc/` | Specification, interface, design review, protocol models, integration notes, release notes, hand-off manifest |
| `runs/` | Run table and run records |
| `tools/` | Everything that names a team tool |
