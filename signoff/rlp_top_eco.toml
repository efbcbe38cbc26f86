# ============================================================================
# rlp_top_eco.toml: sign-off configuration of the release 1.3 top
# ============================================================================

# Release 1.3 is release 1.2's top with a metal-only patch on its spare
# cells. It reads the patched copy of the RTL, its synthesis and bench, and
# keeps the top's limits.
include = ["signoff/rlp_top.limits.toml", "signoff/rlp_top.bumps.toml"]
design  = "eco/design.json"

[files]
synth = "build/rlp_top_eco/synth.v"
def   = "build/rlp_top/7_metal.def"
gds   = "build/rlp_top/7_metal.gds"

# Every cell stays where release 1.2 placed it and every wire from V4 up
# stays as it was. M1 is left out because a new via to a pin draws an M1
# pad, and the hand-off's comparison of the merged masks shows M1 whole.
[frozen]
start  = "build/rlp_top/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO: only V1 to M4 may change"

# the 26 nets that eco/metal_patch.txt names, those that lose a pin included
[[goal]]
figure = "nets_rerouted"
max    = 26

# modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/rlp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rlp_top.shift.sdc"]

# SRAMs
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# hardened partition
[[macro]]
name = "rlp_slice"
lef  = "build/rlp_slice/rlp_slice.lef"
gds  = "build/rlp_slice/6_final.gds"
lib  = { slow = "build/rlp_slice/rlp_slice_SS.lib", typical = "build/rlp_slice/rlp_slice_TT.lib", fast = "build/rlp_slice/rlp_slice_FF.lib" }

# clock-domain crossings of the register bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_core.acknowledge", "u_reg_block.bridge_request"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_sync.stage1"]
reason = "asynchronous reset pin, sampled by the core domain's synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_bridge_reset.u_sync.stage1", "u_reg_reset.u_sync.stage1"]
reason = "asynchronous reset pin, sampled in clk_reg and, for the bridge's core side, in clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.response_rdata", "u_bridge_core.response_error"]
reason = "response held from the acknowledge until the request falls, captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.bridge_we", "u_reg_block.bridge_wdata", "u_reg_block.bridge_address"]
reason = "request fields held from the request until the acknowledge falls, copied on the synchronized request"

# reserved payload bits
[[allow]]
what   = "unread_input"
names  = ["pay_tdata[80]", "pay_tdata[81]", "pay_tdata[82]", "pay_tdata[83]", "pay_tdata[84]", "pay_tdata[85]", "pay_tdata[86]", "pay_tdata[87]", "pay_tdata[88]", "pay_tdata[89]", "pay_tdata[90]", "pay_tdata[91]", "pay_tdata[92]", "pay_tdata[93]", "pay_tdata[94]", "pay_tdata[95]"]
reason = "bits 95 to 80 of a payload run are reserved and ignored (interface description, section 3)"

# scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_top_in*", "scan_top_out*", "scan_s*_in*", "scan_s*_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# scan ports carry no functional data
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan chain ports, half the shift period outside the block
[[timing.port]]
name       = ["scan_top_in", "scan_top_out", "scan_s0_in", "scan_s1_in", "scan_s2_in", "scan_s3_in",
              "scan_s0_out", "scan_s1_out", "scan_s2_out", "scan_s3_out"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
