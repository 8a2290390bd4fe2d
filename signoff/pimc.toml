# ---------------------------------------------------------------------------
# pimc.toml : sign-off configuration of the canceller
# ---------------------------------------------------------------------------

include = "signoff/pimc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/pimc.v"
def   = "build/flow/final/pimc.def"
gds   = "build/flow/final/pimc.gds"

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
from   = ["u_reg_cdc.held_write", "u_reg_cdc.held_address", "u_reg_cdc.held_write_data", "u_reg_cdc.held_sequence"]
reason = "address, write flag, data and sequence bit held in reg_clk while the synchronized request qualifies them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.clock_ack"]
reason = "register port acknowledge, clk to reg_clk, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.held_read_data"]
reason = "read data held in clk while the synchronized acknowledge qualifies it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.done_sequence"]
reason = "sequence bit of the last access performed, clk to reg_clk, two-flop synchronizer, settled before the next request is accepted"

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
