# Mothallah-VBF receive slice, hardened partition placed four times in vbf_top
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline at RTL freeze: 1,027.20 x 1,685.88 um, sized for 52% standard-cell utilization
[[goal]]
figure = "die_area_um2"
min = 1731735
max = 1731737
