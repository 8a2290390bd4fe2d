# ---------------------------------------------------------------------------
# pimc_patch.toml : sign-off of a metal-only change
# ---------------------------------------------------------------------------

include = "signoff/pimc.limits.toml"
design  = "build/eco/src/design.json"

# The RTL and bench are the released tree with the patches of eco/ applied,
# and the synthesized netlist is that RTL through the project's synthesis.
[files]
synth = "build/eco/synth/pimc.v"
def   = "build/flow/patch/pimc.def"
gds   = "build/flow/patch/pimc.gds"

# ---------------------------------------------------------------------------
# Frozen base layers
# ---------------------------------------------------------------------------
[frozen]
start  = "build/flow/final/pimc.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "V9", "Pad"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pimc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pimc_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's models OR a write into the old word, so the project's own models
# stand in for them.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.cross_request"]
reason = "register port request, reg_clk to clk, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.held_write", "u_reg_cdc.held_address", "u_reg_cdc.held_write_data"]
reason = "address, write flag and data held in reg_clk while the synchronized request qualifies them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.clock_ack"]
reason = "register port acknowledge, clk to reg_clk, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.held_read_data"]
reason = "read data held in clk while the synchronized acknowledge qualifies it"

# Shift mode only shifts the chains and is not searched for crossings, so
# the resets need no entry of their own there.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

# ---------------------------------------------------------------------------
# Scan, added by the layout
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"
