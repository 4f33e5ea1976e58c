# ============================================================================
# me_tile.toml : sign-off configuration of the scoring tile
# ============================================================================

include = "signoff/me_tile.limits.toml"
design  = "designs/me_tile.json"

# Reading the whole RTL for mutants takes Yosys 13 minutes (proc_prune on
# the filter points' processes), close to the stock time-out, so every
# tool's time-out is multiplied by six
patience = 6

[files]
synth = "build/me_tile/synth.v"
odb   = "build/me_tile/final.odb"
gds   = "build/me_tile/final.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tile's ports face the top's spine registers, which take the other
# half of the period
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode holds scan_en at 0 by case analysis, and shift runs clk
# at 100 MHz with scan_en at 1
[[mode]]
name = "func"
sdc  = ["flow/constraints/func_case.sdc", "flow/constraints/me_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/me_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The tile runs on clk alone. Its rst_n comes from a register of the top,
# which the SDC times as a clk input with the bus. Its tile_index comes from
# ties of the top, a static input that the SDC bounds to one period without
# a hold check.
[[crossing]]
scheme = "static"
from   = ["tile_index"]
reason = "tied to the tile's copy number at the top and never switches; proof: make check-static-index"


# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The tile's activity is that of tile 0 in the top's workload run, which
# keeps every tile scoring one candidate pair per batch at the measured
# batch time. The M5 straps are the tile's own supply pins, so the drop is
# taken with each strap fed along its length, as the tile's share assumes.
[power]
mode     = "func"
workload = "test=workload"
