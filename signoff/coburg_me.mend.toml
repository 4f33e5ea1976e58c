# ============================================================================
# coburg_me.mend.toml : sign-off of the top after the reference port mend
# ============================================================================

include = ["signoff/coburg_me.limits.toml", "signoff/coburg_me.bumps.toml"]
design  = "designs/coburg_me.mend.json"
name    = "coburg_me-mend"

# Reading the whole RTL for mutants takes Yosys 13 minutes (proc_prune on
# the filter points' processes), close to the stock time-out, so every
# tool's time-out is multiplied by six
patience = 6

[files]
synth = "build/coburg_me/mend/synth.v"
odb   = "build/coburg_me/mend.odb"
gds   = "build/coburg_me/mend.gds"

# ----------------------------------------------------------------------------
# Closed design
# ----------------------------------------------------------------------------

# The mend adds the changed cones of the window control beside the closed
# layout, removes the cells left driving nothing, repairs the whole top and
# moves a few clock buffers off row ends. The ports, pins and outline stay
# as they were. Removed and moved cells are listed here once a mended
# database has been judged.
[frozen]
start  = "build/coburg_me/final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = []
reason = "a functional ECO of the window control on the closed top"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan chains 0 to 3 and the scan enable run on clk, chain 4 on pclk
[[timing.port]]
name      = ["scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_in[4]", "scan_out[4]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# In shift every data port is driven by the tester at 100 MHz
[[timing.port]]
name      = ["ref_*", "job_*", "res_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Clocks, resets and the scan enable in shift carry no budget
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = ["scan_en"]
modes  = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode holds scan_en at 0 by case analysis, and shift runs both
# clocks at 100 MHz with scan_en at 1
[[mode]]
name = "func"
sdc  = ["flow/constraints/func_case.sdc", "flow/constraints/coburg_me.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/coburg_me.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's SRAM, and the tile by its own routed views
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "me_tile"
lef  = "build/me_tile/me_tile.lef"
gds  = "build/me_tile/final.gds"
lib  = { slow = "build/me_tile/me_tile_SS.lib", typical = "build/me_tile/me_tile_TT.lib", fast = "build/me_tile/me_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["penable", "paddr[0]", "paddr[1]", "pwdata[12]", "pwdata[13]", "pwdata[14]",
          "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]",
          "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
          "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB bridge takes an access in its setup phase, registers are word-aligned and at most 12 bits wide (interface document, section 1.5)"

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

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronised by two flops into clk and into pclk"

# Shift mode only moves the chains, and the crossing check does not search
# it, so the resets have no entry of their own there

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge/request", "u_apb_bridge/acknowledge"]
reason = "APB bridge handshake toggles, request from pclk into clk and acknowledge from clk into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge/access_write", "u_apb_bridge/access_address", "u_apb_bridge/access_wdata"]
reason = "request fields held in pclk from the request toggle until the acknowledge returns. clk copies them once, in the first cycle in which the synchronised request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge/response_error", "u_apb_bridge/response_data"]
reason = "response held in clk from the acknowledge toggle until the next request. pclk takes it only once the synchronised acknowledge equals the request"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The workload run streams jobs back to back with the reference refill
# alongside, so it gives the sustained activity. Each tile counts with the
# power of its own level's run, and each SRAM at the locked 3 mW.
[power]
mode     = "func"
workload = "test=workload"

# The feed points lie under the supply bumps of the specification's array,
# in signoff/coburg_me.bumps.toml, which flow/coburg_me/bumps.py writes
