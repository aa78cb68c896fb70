include = "signoff/vbf_slice.limits.toml"
design = "designs/vbf_slice.json"

[files]
synth = "build/vbf_slice/1_synth.v"
def = "build/vbf_slice/final.def"
gds = "build/vbf_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vbf_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "idle"
sdc = ["constraints/vbf_slice.sdc"]
vars = { SIGNOFF_MODE = "idle" }

[[mode]]
name = "shift"
sdc = ["constraints/vbf_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# port budgets of the slice, derived from the top's in the specification (Budgets)
[[timing.port]]
name = ["fe_*"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["vox_*", "cfg_*", "acq_*", "slice_id*", "scan_en", "scan_in*"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the reset leaves the top's synchronizer; shift mode bounds it by a maximum delay instead
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "idle"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["sum_*", "scan_out*"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
