# -----------------------------------------------------------------------------
# ilex_bank_pair.toml : bank-pair partition sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/ilex_bank_pair.limits.toml"
design  = "designs/ilex_bank_pair.json"

[files]
synth = "build/ilex_bank_pair_full/results/asap7/ilex_bank_pair/full/1_2_yosys.v"
def   = "build/ilex_bank_pair_full/results/asap7/ilex_bank_pair/full/6_final.def"
gds   = "build/ilex_bank_pair_full/results/asap7/ilex_bank_pair/full/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ilex_bank_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilex_bank_pair_shift.sdc"]

# =============================================================================
# Memories
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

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
reason = "each scan chain ends in a lockup latch where it leaves the partition"

# =============================================================================
# Crossings between the ring and core clocks
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request_q*"]
reason = "parity error batches are announced by a toggle that u_request_sync samples on the ring clock"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.batch_*"]
reason = "a batch stands still from its toggle until the acknowledge returns, and the ring side reads it only in that time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge_q*"]
reason = "the acknowledge toggle returns to the core through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.control_q*"]
reason = "the parity enables are quasi-static ring registers, sampled by u_control_sync on the core clock"

# =============================================================================
# Port budgets
# =============================================================================

# Requests arrive late, behind the top's bank decode and crossbar.
[[timing.port]]
name     = "req_*"
modes    = ["func"]
input_ns = [0.0, 0.75]

# Ring ports between stations leave room for the wire at either side. The
# last pair's exit takes the top's 5 ns and the wire across the die.
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 3.0]

# Chains leave through a lockup latch that opens on the falling edge.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.3]

# Takes, answers, fills and the reset come from top registers. Offers and
# credits leave partition registers and feed top logic.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.80]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
