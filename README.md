# Ilex-L1D

Ilex-L1D is the L1 data cache of a vector server core: 32 KB in eight
direct-mapped 4 KB banks, word-interleaved on address bits 3 to 5, with
sectors of eight 8-byte words under one 25-bit tag. Three load-store ports
(two loads, one store) reach the banks through a request crossbar, a
24-entry word-miss tracker fetches single words from L2, and dirty victims
drain through a two-half write-back buffer. It is built in ASAP7 for
850 MHz (1.176 ns) at the SS corner as four placements of one hardened
bank-pair partition (`ilex_bank_pair`) around a spine of top logic
(`ilex_l1d`), with 26 SRAM macros.

![Routed top level, run top_route_07](doc/figures/ilex_l1d_layout.png)

The design is **not signed off**. Both levels are routed to a GDS with no
router violation and with setup and hold met at SS and FF, but the whole
sign-off runs are not clean, and every open item stands in
`signoff/pending`. The RTL is frozen at commit `e67d305`; later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. The freeze netlist fixes the partition outline at
120.042 x 88.020 um (53.2% utilization) and the die at
298.244 x 186.570 um (55,643 um2, 1.6:1, 56 um spine), as the specification
(Section 14.2.1) derives.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit
of that run.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, partition (sign-off) | slack >= 0 at 1.176 ns | +0.095 ns | pair_route_02, 0027ef5 | met |
| Hold at SS and FF, partition (sign-off) | slack >= 0 | +0.036 / +0.011 ns | pair_route_02, 0027ef5 | met |
| Setup at SS, top (sign-off, partitions by Liberty) | slack >= 0 | +0.039 ns | top_route_07, ff800b4 | met |
| Hold at SS and FF, top (sign-off) | slack >= 0 | +0.038 / +0.013 ns | top_route_07, ff800b4 | met |
| Flat timing, setup and hold (own script) | slack >= 0 | SS +0.039 / +0.022 ns, FF +0.291 / +0.006 ns | top_route_07, ff800b4 | met |
| Partition port budgets, flat | top within budget | 67 of 184 port buses over budget at SS, all closing flat | top_route_07, ff800b4 | open |
| Port registers, partition | 5% or 30 ps of the mean | 24.6 ps | pair_route_02, 0027ef5 | met |
| Load hit latency | at most 5 cycles | 5 | bench `+test=workload`, e67d305 | met |
| Throughput, distinct banks | at least 300 per 100 cycles | 300 (299 with fill responses competing) | bench `+test=workload`, e67d305 | met |
| 8-element gather | at most 4 cycles | 4 | bench `+test=workload`, e67d305 | met |
| Cells, partition | ceiling 40,000 (estimate 20,000) | 16,507 | synthesis, e67d305 | below the estimate |
| Cells, top | ceiling 36,000 (estimate 18,000) | 26,014 at 24 tracker entries | top_route_07, ff800b4 | above the estimate |
| Cells, whole design | about 98,000 | 92,042 | 4 x 16,507 + 26,014 | nearest within 12 to 24 entries |
| Partition utilization at RTL freeze | 53% | 53.2% | CI floorplan check, e67d305 | met |
| SLVT share | at most 35% | 0.3% partition | pair_route_02, 0027ef5 | met |
| Scan chains | one domain, at most 600 flops | at most 491 in a partition | CI floorplan check, e67d305 | met |
| M7 reservation | one track in three free | 11,088 supply and 12,807 signal shapes clear of 1,554 reserved tracks | top_route_07, ff800b4 | met |
| Router violations | none | 0 at both levels | pair_route_02, top_route_07 | met |
| DRC and LVS, partition | clean | pass | pair_route_02, 0027ef5 | met |
| DRC, top | clean | unfinished, markers in the first 32 of 114 windows | top_signoff_01 | open |
| Static IR drop, partition | 1% | 1.17% VDD, 1.20% VSS | pair_route_02, 0027ef5 | open |
| Static IR drop, top, with the partitions' power | 2% | 2.59% VDD, 2.73% VSS | sign-off power and ir checks on top_route_07, 5ae99bf | open |
| Bench | every run passes | 12 of 12 | sign-off bench check, 7a099a7 | met |
| Coverage | 90% of lines and branches | 98.7% lines, 96.8% branches | sign-off coverage check | met |
| Mutants, top | 85% and 70% | 27 of 30, 19 of 20 | sign-off mutants check | met |
| Mutants, partition | 85% and 70% | 25 of 30, 14 of 20 | sign-off mutants check | open |
| Gate-level runs, partition | every run from every start | fails from three of four starts | pair_route_02, 0027ef5 | open |
| Sign-off, partition | SIGNOFF PASS | FAIL before the pending rows (gatesim, ir, mutants) | pair_route_02, 0027ef5 | open |
| Sign-off, top | SIGNOFF PASS | FAIL: 27 checks pass, drc (10 markers of V7.M7.EN.1), levels and record open, ir open since | top_signoff_02, ff800b4 | open |

## Closed and open

Closed, with the run or check that shows it:

* The whole RTL at full size (`MISS_ENTRIES` 24) passes all 12 bench runs,
  which print the workload figures above. The bench was written from the
  specification against a reference model in `tb/`.
* The two Murphi models (`make model`, about 4.5 minutes) pass, and each
  old-rule variant gives its expected counterexample ("Ilex-L1D Protocol
  Models").
* Both levels are placed, routed with no router violation and written to a
  GDS, with setup and hold met at SS and FF in the flow and in flat timing.
  The partition's LEF and Liberty views (slow, typical, fast, one corner a
  session) feed the top, which places all four copies from one netlist.
* Scan: twelve chains a partition and twelve at the top, one clock each, at
  most 562 flops. `make scan-shift` shifts through all 12 partition chains
  and all 60 top chains of the routed netlists, and an opened chain fails
  alone at each level.
* `make sim-reset`: no control output is unknown after reset, on the RTL
  and on the partition's synthesized netlist.
* The equivalence check proves the placed partition netlist equal to the
  RTL with `scan_en` held at 0 (in CI).

Open, each with its figure in `signoff/pending` or below:

* Partition static IR drop is 1.17% on VDD and 1.20% on VSS against its 1%
  share, at the tag memory of bank 1.
* Partition gate-level runs pass from the first random start and stop from
  the other three starts, because two assertions of the top's RTL
  (`credits_within_queue`, `evict_into_reserved_slot`) are enabled by a
  synchronized reset that can start at 1 before the reset pin has acted.
* Partition mutants: 25 of 30 caught (85% needed). The five survivors
  cannot be reached at the ports (tag parity logic among them), so a better
  test needs a way to inject a parity error.
* Top: the whole sign-off run (top_signoff_02) passes 27 checks, slack,
  clocks, gate-level runs, mutants and LVS among them. The deck finds 10
  markers of V7.M7.EN.1 in the windows it ran on, the top is not signed off
  while the partition is not, and the run was not recorded in
  `runs/signoff.csv`. Global route left 1,140 gcell edges over their
  adjusted capacity (all with free tracks) before the detailed route,
  which closed clean.
* Port budgets: 67 of 184 partition port buses at SS take more than their
  budget at the top, all closing flat. The worst is `fill_data` into
  `u_pair3` (785 ps against 350 ps). The fill budgets need raising, or the
  fill path a register stage in the spine.
* The top has no scripted ECO stage yet; the partition has one (clock leaf
  Vt swap).
* The rule that a `fill_last` reaches a bank before any later grant (design
  review, M2) rests on the order of two registered channels, with no bench
  test that forces the race.
* `make signoff` has not been run end to end in one go. Its stages were run
  one at a time, as the run records say.
* Top static IR drop is 2.59% on VDD and 2.73% on VSS against its 2% share,
  once each partition draws its own run's 39.3 mW through the top's mesh
  (design review, S6). Without that power the check read a pass.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage and mutants) for both levels, beside the partition flow through
global placement, the equivalence check of the placed netlist against the
RTL, the early sign-off runs of both levels and the project's floorplan and
scan check with the bad inputs it must reject. `.ci/run` installs what the
checks use and calls it.

Other targets: `make model` (the two Murphi models, outside CI),
`make sim-bench`, `make sim-reset` (four-state reset check), `make
scan-shift` (scan shift simulation of both levels), and the flow targets
listed in `tools/README.rst`, which also gives the team tools, their
versions and the step each one runs.

Needed on the machine: the `signoff` command (sign-off), the team's
synthesis, layout, simulation and equivalence tools named in `tools/`,
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Verilator,
Python 3 and GNU make. Only `SIGNOFF PASS` counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the memory models |
| `tb/` | Top-level testbench and reference model |
| `tests/` | Bad floorplan cases and the four-state reset benches |
| `model/` | Murphi models of the L2 protocol and the bank pipeline |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | Layout configuration and scripts of both levels |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `designs/` | Design descriptions for sign-off |
| `scripts/` | The project's own checks: floorplan, scan shift, flat timing |
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | Run table and run records |
| `tools/` | Everything that names a team tool |
