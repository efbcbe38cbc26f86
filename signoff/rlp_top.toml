# ============================================================================
# rlp_top.toml: sign-off configuration of the top level
# ============================================================================

include = ["signoff/rlp_top.limits.toml", "signoff/rlp_top.bumps.toml"]
design  = "design.json"

[files]
synth = "build/rlp_top/synth.v"
def   = "build/rlp_top/6_final.def"
gds   = "build/rlp_top/6_final.gds"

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
