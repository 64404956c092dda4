# ============================================================================
# diver_mmu_eco1.toml : sign-off configuration of ECO 1, release 1.1
# ============================================================================

include = ["signoff/diver_mmu.limits.toml", "signoff/diver_mmu_power.toml"]
name    = "diver_mmu_eco1"
design  = "eco/design.json"

[vars]
flow  = "build/eco1/flow"
views = "build/eco1/views"
base  = "build/flow"

[files]
synth = "$flow/1_synth.v"
def   = "$flow/6_final.def"
gds   = "$views/diver_mmu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/diver_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/diver_mmu_shift.sdc"]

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
# The ECO against the final layout of release 1.0
# ----------------------------------------------------------------------------

# Two kinds of change are excepted. The 49 new registers hang on existing leaf
# buffers of the group gates' trees, which clock_tree counts as added sinks.
# The patch removes the gates of the replaced cones that drive nothing after
# it (the read-data and response multiplexers of the configuration port, and
# two of their repair buffers), which placement counts as removed cells; the
# names are those of build/eco1/flow/eco1_patch_removed.txt, which
# eco/flow/patch.tcl writes.
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "clock_tree"]
reason = "ECO 1 clocks its 49 new registers from existing leaf buffers, and removes the 186 gates of the replaced configuration read cones, which drive nothing after the patch"
except = [
    # new registers, added sinks of existing leaf buffers
    "u_error_record.*", "u_axi_read.beat_response_low*",
    # gates without a load after the patch, removed
    "_073192_", "_073193_", "_073194_", "_073198_", "_073200_", "_073201_", "_073202_", "_073203_",
    "_073204_", "_073206_", "_073207_", "_073209_", "_073210_", "_073211_", "_073213_", "_073214_",
    "_073215_", "_073216_", "_073217_", "_073218_", "_073219_", "_073220_", "_073221_", "_073222_",
    "_073228_", "_073229_", "_073230_", "_073232_", "_073233_", "_073235_", "_073239_", "_073241_",
    "_073242_", "_073243_", "_073246_", "_073250_", "_073252_", "_073255_", "_073256_", "_073257_",
    "_073258_", "_073259_", "_073262_", "_073265_", "_073267_", "_073268_", "_073269_", "_073270_",
    "_073271_", "_073272_", "_073273_", "_073274_", "_073275_", "_073276_", "_073277_", "_073278_",
    "_073279_", "_073280_", "_073283_", "_073284_", "_073285_", "_073286_", "_073287_", "_073288_",
    "_073289_", "_073290_", "_073293_", "_073294_", "_073296_", "_073297_", "_073298_", "_073299_",
    "_073300_", "_073302_", "_073303_", "_073304_", "_073305_", "_073306_", "_073307_", "_073308_",
    "_073312_", "_073313_", "_073314_", "_073317_", "_073318_", "_073321_", "_073323_", "_073324_",
    "_073325_", "_073329_", "_073332_", "_073336_", "_073337_", "_073338_", "_073342_", "_073345_",
    "_073348_", "_073350_", "_073351_", "_073352_", "_073356_", "_073359_", "_073363_", "_073364_",
    "_073365_", "_073369_", "_073372_", "_073376_", "_073377_", "_073378_", "_073384_", "_073385_",
    "_073389_", "_073390_", "_073391_", "_073394_", "_073395_", "_073399_", "_073400_", "_073404_",
    "_073405_", "_073406_", "_073407_", "_073408_", "_073409_", "_073410_", "_073411_", "_073412_",
    "_073413_", "_073414_", "_073415_", "_073416_", "_073417_", "_073419_", "_073421_", "_073423_",
    "_073425_", "_073426_", "_073427_", "_073432_", "_073433_", "_073434_", "_073439_", "_073440_",
    "_073441_", "_073446_", "_073447_", "_073448_", "_073453_", "_073454_", "_073455_", "_073460_",
    "_073461_", "_073462_", "_073467_", "_073468_", "_073469_", "_073474_", "_073475_", "_073476_",
    "_073481_", "_073482_", "_073483_", "_073488_", "_073489_", "_073490_", "_073495_", "_073496_",
    "_073497_", "_073502_", "_073503_", "_073504_", "_073509_", "_073510_", "_073511_", "_073516_",
    "_073517_", "_073518_", "_073523_", "_073524_", "_073525_", "_073530_", "_073531_", "_073532_",
    "rebuffer7586", "rebuffer7587",
]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1800

# 10% of the base's 55,482 signal nets (55,792 nets, 310 of them clock nets)
[[goal]]
figure = "nets_rerouted"
max    = 5548
