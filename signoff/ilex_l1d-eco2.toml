# -----------------------------------------------------------------------------
# ilex_l1d-eco2.toml : top-level sign-off of ECO 2 after ECO 1
# -----------------------------------------------------------------------------

include = "signoff/ilex_l1d.limits.toml"
name    = "ilex_l1d-eco2"
design  = "designs/ilex_l1d-eco2.json"

# Every tool of a whole run gets three times its time-out at this size.
patience = 3

# The partition's routed views as its own flow writes them, one timing view
# per corner. Views that the top's flow writes from the partition's database
# can stand in with -D pair_views=build/sp/ilex_l1d/abstract and a GDS by
# -D pair_gds=FILE. A saved run of the top is named with -D top_run=FOLDER,
# which holds the synthesized netlist and the final DEF and GDS.
[vars]
pair_views = "build/sp/ilex_bank_pair_views"
pair_gds   = "build/sp/ilex_bank_pair_views/ilex_bank_pair.gds"
top_synth  = "build/sp/eco2/synth"
top_run    = "build/sp/ilex_l1d/results/asap7/ilex_l1d/eco2"
frozen_start = "build/sp/ilex_l1d/results/asap7/ilex_l1d/base/6_final.def"

[files]
synth = "$top_synth/ilex_l1d.v"
def   = "$top_run/6_final.def"
gds   = "$top_run/6_final.gds"

# =============================================================================
# ECO
# =============================================================================

# ECO 2 is made on ECO 1's routed top and changes metal alone: against the
# base's routed top, every cell stands where it stood, and the clock tree,
# pins, pin order, outline and ports are the base's. With
# -D frozen_start=build/sp/ilex_l1d/results/asap7/ilex_l1d/eco1/6_final.def
# the same check counts ECO 2's own changes against ECO 1.
[frozen]
start  = "$frozen_start"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9"]
reason = "ECO 1 and ECO 2 are made from spare cells in the base's metal layers; the supply mesh on M8 and M9 stays as it is"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ilex_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilex_l1d_shift.sdc"]

# =============================================================================
# Memories and the hardened partition
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/ilex_macro_upset_pkg.sv", "rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The base's partition run, which the levels check reads
[[macro]]
name   = "ilex_bank_pair"
lef    = "$pair_views/ilex_bank_pair.lef"
gds    = "$pair_gds"
report = "build/sp/signoff/ilex_bank_pair_full/report.json"

[macro.lib]
slow    = "$pair_views/ilex_bank_pair_slow.lib"
typical = "$pair_views/ilex_bank_pair_typical.lib"
fast    = "$pair_views/ilex_bank_pair_fast.lib"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the top's own chains, taken leaf by leaf after the clock tree, pass a lockup latch where they move to a later clock leaf"

# =============================================================================
# Resets
# =============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "outside pins, each released through a two-flop reset synchronizer per clock; with ECO 2 the ring reset's copy in clk also resets the core half of the top's error crossing"

# In shift mode both reset pins are held inactive by case analysis, since the
# reset synchronizers are chain stages there, so they cross nothing.

# =============================================================================
# Crossings between the ring and core clocks
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.send_toggle_q*"]
reason = "error batches are announced by a toggle that u_send_sync samples on the ring clock; with ECO 2 the toggle takes the ring reset as seen in clk, as u_send_sync takes the ring reset"

[[crossing]]
scheme = "qualified"
from   = ["u_top_registers.send_flags_q*", "u_top_registers.send_info_q*", "u_top_registers.send_count_q*"]
reason = "a batch stands still from its toggle until the acknowledge returns, and the ring side reads it only in that time; with ECO 2 the held batch takes the ring reset as seen in clk and no batch is sent while it holds, so a ring reset clears both halves together"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.ack_toggle_q*"]
reason = "the acknowledge toggle returns to the core through u_ack_sync, which with ECO 2 takes the ring reset as seen in clk"

# ECO 1's CONTROL[1] is a spare flip-flop on ring_clk by the ring station;
# its two synchronizer stages are spare flip-flops on an ungated clk branch.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_c00_dff0"]
reason = "ECO 1's fill-error log enable (CONTROL[1]) is a quasi-static ring register, sampled by two spare flip-flops on the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.control_q*"]
reason = "the stale-fill log enable is a quasi-static ring register, sampled by u_control_sync on the core clock"

# Each partition draws its whole power through the top's mesh, memories and
# cells together: 40.0 mW, above the release's 39.2 mW (pair_route_08) by
# room for the spare cells and the kept port buffers, and at least the
# base's own partition run. Its Liberty views carry no power, so without
# this entry the top's drop leaves it out.
[power]
macro_mw.ilex_bank_pair = 40.0

# =============================================================================
# Mutants
# =============================================================================

# The memory models stand for hard macros that synthesis does not build, and
# the tag memory's model serves the bench's tag upsets.
[[mutants.keep]]
module = "fakeram7_64x28"
reason = "behavioural model of a hard macro that synthesis does not build; it serves the bench's tag upsets"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a hard macro that synthesis does not build"
