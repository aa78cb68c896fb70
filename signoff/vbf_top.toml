include = "signoff/vbf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vbf_top/1_synth.v"
def = "build/vbf_top/final.def"
gds = "build/vbf_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "vbf_slice"
lef = "build/vbf_top/abstract/vbf_slice.lef"
gds = "build/vbf_slice/final.gds"
lib = { slow = "build/vbf_top/abstract/vbf_slice_slow.lib", typical = "build/vbf_top/abstract/vbf_slice_typ.lib", fast = "build/vbf_top/abstract/vbf_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vbf_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "idle"
sdc = ["constraints/vbf_top.sdc"]
vars = { SIGNOFF_MODE = "idle" }

[[mode]]
name = "shift"
sdc = ["constraints/vbf_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports, and every port in shift mode, where the functional budgets keep
# their values and the clocks run at 40 ns
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["fe_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["seq_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
