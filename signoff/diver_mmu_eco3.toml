# ============================================================================
# diver_mmu_eco3.toml : sign-off of ECO 3, release 1.4.1
# ============================================================================

# The outline, supply grid and bumps are release 1.3's, so the grade's bump
# feed points serve.
include = ["signoff/diver_mmu_lp.limits.toml", "signoff/diver_mmu_f900_power.toml"]
name    = "diver_mmu_eco3"
design  = "eco/eco3/design.json"

[vars]
flow  = "build/eco3/flow"
views = "build/eco3/views"

[files]
synth = "$flow/1_synth.v"
def   = "$flow/6_final.def"
gds   = "$views/diver_mmu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/diver_mmu_eco3_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/diver_mmu_f900_shift.sdc"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

# The locked limits name the workload: the whole hit-and-fill run at
# 1.111 ns, with no window.

# ----------------------------------------------------------------------------
# Macros, with the project's own models (a write replaces the word)
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by placement after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The shift-mode entries come first, as the closing notes of the sign-off
# command ask for a test mode: there the synchronised resets are bypassed by
# test_mode, so only the synchroniser chains themselves are named.
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
to     = ["u_clock_control.u_core_reset_sync.first_stage", "u_clock_control.u_cfg_reset_core_sync.first_stage", "u_clock_control.u_cfg_reset_sync.first_stage"]
modes  = ["shift"]
reason = "in test mode the synchronised resets are forced inactive by test_mode, so the raw resets only load the first synchroniser stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_control.u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "the core reset pin enters through a two-flop synchroniser on the core clock"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_clock_control.u_cfg_reset_core_sync.first_stage", "u_clock_control.u_cfg_reset_sync.first_stage"]
modes  = ["func"]
reason = "the configuration reset pin enters through two-flop synchronisers, one on cfg_clk for its registers and one on the core clock for the divider and the invalidation"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["lsu_req_ea[0]", "lsu_req_ea[1]", "lsu_req_ea[2]", "lsu_req_ea[3]", "lsu_req_ea[4]", "lsu_req_ea[5]", "lsu_req_ea[6]", "lsu_req_ea[7]", "lsu_req_ea[8]", "lsu_req_ea[9]", "lsu_req_ea[10]", "lsu_req_ea[11]"]
reason = "the byte offset within the 4 KB frame does not take part in translation; the port carries the whole effective address as the load-store unit sends it"

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored, as the specification states"

[[allow]]
what   = "constant_output"
names  = ["l2_arburst[0]", "l2_arburst[1]", "l2_arlen[2]", "l2_arlen[3]", "l2_arlen[4]", "l2_arlen[5]", "l2_arlen[6]", "l2_arlen[7]", "l2_arsize[0]"]
reason = "every read is an INCR burst of one beat (ARLEN 0) or four beats (ARLEN 3) of 8 or 32 bytes (ARSIZE 3 or 5), so these AXI4 bits never change"

# ----------------------------------------------------------------------------
# The ECO against release 1.4's final layout
# ----------------------------------------------------------------------------

# The final files ([files] def and gds), the [frozen] table and the goals
# of the ECO join here with its layout stages.

# ECO 3 wires spare cells that ECO 2 left free into new nets on release
# 1.4's final database and routes only the nets whose pins changed, so every
# cell, fill included, keeps its master and place, and the clock tree keeps
# its cells, places and sinks.
[frozen]
start  = "build/eco2/flow/6_final.def"
keep   = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change of release 1.4, whose base goes to tape-out: spare cells are reconnected on M1 to M7 and their vias, while the cell layers, the clock tree and the supply grid on M8 and M9 stay as they are"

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
figure = "cells_resized"
max    = 0

# Twice the estimate of 15: the change stage's first run changed the pins
# of 15 nets, and the router moved no untouched neighbour.
[[goal]]
figure = "nets_rerouted"
max    = 30
