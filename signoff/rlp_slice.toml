# ============================================================================
# rlp_slice.toml: sign-off configuration of the partition
# ============================================================================

include = "signoff/rlp_slice.limits.toml"
design  = "designs/rlp_slice.json"

[files]
synth = "build/rlp_slice/synth.v"
def   = "build/rlp_slice/6_final.def"
gds   = "build/rlp_slice/6_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/rlp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rlp_slice.shift.sdc"]

# staging SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# lookup SRAM of the top, which the bench needs around the slice
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# port budgets: the top takes 70% of the period outside the slice's pins
[[timing.port]]
name       = ["piece_*", "word_*", "rst_core_n"]
modes      = ["func"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]

# scan ports carry no functional data
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
