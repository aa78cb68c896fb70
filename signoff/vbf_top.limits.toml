# Mothallah-VBF top level with four vbf_slice partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "idle"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "idle"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["host_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["fe_*"]
modes = ["func", "idle"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["seq_*"]
modes = ["func", "idle"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["host_*"]
modes = ["func", "idle"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func", "idle"]
driver = "sg13g2_buf_4"
load_ff = 10

# a full slab of 8,192 voxels at 4 core cycles each, plus 64 cycles of fill and drain
[[goal]]
figure = "bench_pass_cycles"
max = 32832

# outline at RTL freeze: 4,324.32 x 2,162.16 um, exactly 2:1, sized for 52% standard-cell utilization
[[goal]]
figure = "die_area_um2"
min = 9349871
max = 9349872
