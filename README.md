# Ilex-L1D

Ilex-L1D is the L1 data cache of a vector server core: 32 KB in eight
direct-mapped 4 KB banks, word-interleaved on address bits 3 to 5, with
sectors of eight 8-byte words under one 25-bit tag. Three load-store ports
(two loads, one store) reach the banks through a request crossbar, a
24-entry word-miss tracker fetches single words from L2, and dirty victims
drain through a two-half write-back buffer. It is built in ASAP7 for
850 MHz (1.176 ns) at the SS corner as four placements of one hardened
bank-pair partition (`ilex_bank_pair`) around a spine of top logic
(`ilex_l1d`), with 26 SRAM macros and about 92,000 cells.

![Routed top level, run top_route_15](doc/figures/ilex_l1d_layout.png)

Both levels **sign off**: the partition and the top each end a whole
sign-off run with `SIGNOFF PASS`, recorded in `runs/signoff.csv`, and flat
timing across both levels closes at SS and FF. Both were built from a clean
checkout by `make signoff` at commit `82993d0` (partition `pair_route_08`,
top `top_route_15`). Release 1.0 is declared at commit `2faf8fa`, with its
state in the release notes ("Ilex-L1D Release Notes"). Two items of the closure stand open: 6 of the 156 partition bus
copies take more than their budget at SS on the miss channel, whose two
shares leave only 5 to 35 ps (listed in `signoff/pending`), and the flow's
own DRC deck has not yet read the whole die. The RTL is frozen at commit
`e67d305`; assertions, the tag macro model and the bench have changed
since, and none of these changes alters a synthesized netlist. The freeze netlist fixes
the partition outline at 120.042 x 88.020 um and the die at 298.244 x
186.570 um (55,643 um2, 1.6:1, 56 um spine), as the specification (Section
14.2.1) derives.

## Targets and results

Each figure names the run that made it (records in `runs/`, sign-off
figures in `runs/signoff.csv`) and the commit of that run.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | pair_route_08, 82993d0 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks | top_route_15, 82993d0 | met |
| Setup at SS / TT / FF, partition | slack >= 0 at 1.176 ns | +43 / +81 / +96 ps | pair_route_08, 82993d0 | met |
| Hold at SS / TT / FF, partition | slack >= 0 | +13 / +15 / +14 ps | pair_route_08, 82993d0 | met |
| Setup at SS / TT / FF, top (partitions by Liberty) | slack >= 0 | +10 / +175 / +250 ps | top_route_15, 82993d0 | met |
| Hold at SS / TT / FF, top | slack >= 0 | +33 / +19 / +10 ps | top_route_15, 82993d0 | met |
| Flat timing, setup and hold (own script) | slack >= 0 | SS +5.3 / +29.3 ps, FF +249.8 / +11.5 ps | top_route_15, 82993d0 | met |
| Partition port budgets, flat (own script) | every bus copy within its budget | 150 of 156 at SS, 156 of 156 at FF; worst `miss_word` out of `u_pair2`, 59 ps over | top_route_15, 82993d0 | open |
| Port registers from the mean, partition / top | 5% of the period (58.8 ps) | 25.0 / 9.7 ps | pair_route_08, top_route_15 | met |
| Clock slew at TT, partition / top | 60 ps | 56.9 / 34.4 ps | pair_route_08, top_route_15 | met |
| Static IR drop, partition | 1% per rail | 0.43% VDD, 0.64% VSS | pair_route_08, 82993d0 | met |
| Static IR drop, top, with the partitions' power | 2% per rail | 1.00% VDD, 0.95% VSS (each partition drawing 39.3 mW) | top_route_15, 82993d0 | met |
| Static IR drop, block | 3% per rail | 1.43% VDD, 1.59% VSS | sum of the two worst points | met |
| Load hit latency | at most 5 cycles | 5 | bench `+test=workload` | met |
| Throughput, distinct banks | at least 300 per 100 cycles | 300 (299 with fill responses competing) | bench `+test=workload` | met |
| 8-element gather | at most 4 cycles | 4 | bench `+test=workload` | met |
| Bench, RTL and gate level | every run passes | 12 of 12 runs; 96 of 96 gate-level runs at each level | pair_route_08, top_route_15 | met |
| Coverage, partition / top | 90% of lines and branches | 100 / 98.1%; 99.8 / 98.5% | pair_route_08, top_route_15 | met |
| Mutants, partition | 85% and 70% | 28 of 30, 19 of 20 | pair_route_08, 82993d0 | met |
| Mutants, top | 85% and 70% | 28 of 30, 20 of 20 | top_route_15, 82993d0 | met |
| Cells, partition / top / whole | about 20,000 / 18,000 / 98,000 planned | 16,572 / 26,005 / 92,293 synthesized; 20,735 / 37,063 placed | pair_route_08, top_route_15 | top above its estimate |
| Partition utilization at RTL freeze | 53% | 53.2% | CI floorplan check, e67d305 | met |
| Die area (goal) | partition 10,567 um2, top 55,644 um2 | 10,566 / 55,643 um2 | pair_route_08, top_route_15 | met |
| SLVT share | at most 35% | partition 0.3%, top 0%, whole block 0.2% of 120,003 cells | pair_route_08, top_route_15 | met |
| Scan chains | one domain, at most 600 flops | at most 562; every chain of both routed levels shifts, an opened chain fails alone | make signoff, 890b169 | met |
| M7 reservation | one track in three free | 62,228 supply and 10,865 signal shapes clear of 1,554 reserved tracks | top_route_15, 82993d0 | met |
| Global route of the top | no overflow before detailed routing | 0 edges over (1,140 in top_route_07) | top_route_15, 82993d0 | met |
| Router violations | none | 0 at both levels | pair_route_08, top_route_15 | met |
| DRC, partition / top (sign-off deck, sampled windows) | no class beyond a stock block's | pass / pass | pair_route_08, top_route_15 | met |
| DRC, top, flow's deck over the whole die | no class beyond a stock block's | stopped unfinished after 2 h 55 min at line 186 of the 561-line deck (22 GB) | top_route_14, 94b4000 | open |
| LVS, partition / top | pass | pass / pass | pair_route_08, top_route_15 | met |
| Hold buffers, partition | fewer, by cause | 1,592 (4,056 in pair_route_02) | pair_route_08, 82993d0 | met |
| Hand-off views | built from the closure layouts | 39 files, flat netlist equivalent to the RTL with `scan_en` at 0 | make handoff, 890b169 | met |
| Release runs (`--release`) | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), figures within 2% of the record | pair_route_08, top_route_15 | met |

## Closed and open

Closed in this round, with the run or check that shows it:

* Both levels end a whole sign-off run with `SIGNOFF PASS`, built from a
  clean checkout by `make signoff`; the runs are recorded in
  `runs/signoff.csv` (records `pair_route_08` and `top_route_15`), and
  both pass again with the release bars (`make release`).
* Port budgets: one table (`constraints/ilex_bank_pair_budgets.csv`)
  generates the partition's SDC budgets, the specification's table
  (Section 14.9) and the sign-off port entries, with min budgets from the
  top's earliest arrival. The partition keeps its own share and 25 ps.
* Hold buffers of the partition: 4,056 (`pair_route_02`) to 1,592, by the
  min budgets (input ports 1,438 to 84) and by scan chains taken clock leaf
  by clock leaf after the tree, with a lockup latch only into a later leaf
  (scan shift paths 1,512 to 355).
* Static IR drop: partition 1.20% to 0.64% (M5 straps over each memory),
  top 2.73% to 0.95% (VDD 2.59% to 1.00%) with the partitions' own power
  (five times the M7 straps over the partitions, M8 at twice the
  density); the drop by layer is in the run records `pair_route_03` and
  `top_route_08`.
* DRC: the V7 enclosure fault at every M7 strap end (99 cuts at 4 nm in
  `top_route_07`) is gone (none under 11 nm in 576,898 cuts); the sign-off
  deck passes on the windows it samples.
* Gate-level runs pass from every start at both levels: the top's
  assertions go live only after two low reset edges, and each still fires
  on its bad case (`make assert-cases`).
* Partition mutants 25 to 28 of 30: the tag parity run upsets stored tag
  words through the tag macro model's own upset package.
* Top global route ends with no edge over capacity before detailed
  routing (layer capacity by role, soft blockages over the channels, a
  full global route after the repairs). The top has a scripted timing ECO
  stage on its routed database. The `fill_last` ordering rule (design
  review M2) has an assertion at the partition pins.

Open, each with its figure:

* Partition port budgets against the flat paths (`signoff/pending`): 6 of
  156 bus copies over at SS in `top_route_15`, all miss-channel outputs
  (worst `miss_word` out of `u_pair2`, 59 ps), while flat timing closes
  (+5.3 ps). Three sets of budgets were tried: the first hand-set ones
  (67 copies over in `top_route_07`), those derived from `top_route_07`
  (4 over in `top_route_14`) and those derived from `top_route_14` (6 over
  in `top_route_15`); the top's share of a bus moved by up to 147 ps
  between placements. The miss channel's two shares leave 5
  to 35 ps, and the specification allows it no register stage.
* The flow's own DRC deck over the whole die: `make top-drc` ran on the
  GDS of `top_route_14` for 2 h 55 min and was stopped at line 186 of the
  561-line deck, holding 22 GB, so it does not show that no marker beyond
  a stock block's is left anywhere on the die. Sign-off's deck samples 114 of the 570 windows and passes at
  both levels.
* No tag is made: the repository keeps none, and the release notes name
  the commit.
* Three partition mutants survive with no test: a store ID bit that
  reaches no output, a clock-gate enable during the reset sweep, and the
  bank's wait for a draining victim, whose only effect is the timing of the
  next L2 read (arguments in the run record `pair_route_08`).
* `make signoff` stopped twice on its own faults and was run again from
  the stage that changed (records `top_route_14` and `pair_route_08`); its
  last pass took 83 minutes from the partition's clock tree on.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) for both levels, beside the partition flow through
global placement, the equivalence check of the placed netlist against the
RTL, the early sign-off runs of both levels, the project's floorplan and
scan check with the bad inputs it must reject, and the assertion bad cases
(`make assert-cases`), each of which must fire its own assertion. It takes
about 20 minutes. `.ci/run` installs what the checks use and calls it.

The design is rebuilt and signed off from a clean checkout by

    make signoff

which builds both levels from synthesis to GDS and views, runs the whole
sign-off run of each level with `--record`, flat timing across both
levels with the boundary report, the layout pictures, the SLVT share, the
scan shift through every chain of both routed levels, the four-state reset
check and the assertion cases. On this machine it stopped twice on faults of its own, each fixed and run
again from the stage that changed: the pass from synthesis through the
partition's sign-off run took 40 minutes, and the last pass, from the
partition's clock tree to the end, 83 minutes (4,964 s), so a whole pass
takes about an hour and a half. `make release` then runs both
levels with the release bars, on the layouts and records that `make
signoff` left, and `make handoff` builds the hand-off views (block GDS,
LEF and Liberty per corner, netlists, SPEF, SDC, pin orders, budgets, flat
timing and a checksum manifest) in about 4 minutes; `make top-drc` runs the
flow's own DRC deck over the whole top GDS (hours). The flow targets are
listed in `tools/README.rst`, which also gives the team tools, their
versions and the step each one runs. `make model` runs the two Murphi
models outside CI (about 4.5 minutes).

Needed on the machine: the `signoff` command (sign-off; only `SIGNOFF
PASS` counts as signed off), the team's synthesis, layout, simulation and
equivalence tools named in `tools/`, OpenROAD with OpenROAD-flow-scripts
and its ASAP7 platform, KLayout, Verilator, Python 3 and GNU make.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the memory models |
| `tb/` | Top-level testbench and reference model |
| `tests/` | Bad floorplan, pin order, DRC and assertion cases, and the four-state reset benches |
| `model/` | Murphi models of the L2 protocol and the bank pipeline |
| `constraints/` | SDC by level, mode, clock and interface; the partition's port budget table |
| `flow/` | Layout configuration and scripts of both levels, ECO stages included |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `designs/` | Design descriptions for sign-off |
| `scripts/` | The project's own checks and reports: floorplan, scan shift, flat timing, budgets, hold buffers, drop by layer, pin orders, DRC rules |
| `doc/` | Specification, interface, design review, protocol models, integration notes, release notes, hand-off manifest |
| `runs/` | Run table and run records |
| `tools/` | Everything that names a team tool |
