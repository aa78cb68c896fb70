include = "signoff/vbf_top.limits.toml"
name = "vbf_top_b"
design = "designs/vbf_top_b.json"
patience = 8

[files]
synth = "build/vbf_top_b/1_synth.v"
def = "build/vbf_top_b/final.def"
gds = "build/vbf_top_b/final.gds"

# The flat top holds about 100,000 cells with its slices; the kit's extra
# rules would more than double the deck's time and memory at that size.
[decks]
extra_rules = false

# the updated kit, written by make kit-eco; its Liberty and LEF hold no
# banned cell, so none can appear at any stage
[platform]
lef = ["build/kit_eco/lef/sg13g2_tech.lef", "build/kit_eco/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_eco/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_eco/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_eco/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# revision B's slice: its views from the top's abstract stage, its GDS, and
# its whole sign-off run, which the levels check reads
[[macro]]
name = "vbf_slice"
lef = "build/vbf_top_b/abstract/vbf_slice.lef"
gds = "build/vbf_slice_b/final.gds"
lib = { slow = "build/vbf_top_b/abstract/vbf_slice_slow.lib", typical = "build/vbf_top_b/abstract/vbf_slice_typ.lib", fast = "build/vbf_top_b/abstract/vbf_slice_fast.lib" }
report = "build/signoff/vbf_slice_b/report.json"

# Revision B drops into release 1.2's floorplan: its start is that release's
# top (the functional ECO's final DEF, read with the LEFs it was built on by
# make b/start-top-b). Placement, logic and the clock tree differ by design.
[frozen]
start = "build/vbf_top_b/start.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal2"]
reason = "revision B is implemented again from synthesis with spare cells, so only its ports, pins, pin order, outline and the grid's top layer, which carries no signal, are kept from release 1.2"

[[mode]]
name = "func"
sdc = ["constraints/vbf_top.sdc", "constraints/vbf_top_b.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "idle"
sdc = ["constraints/vbf_top.sdc", "constraints/vbf_top_b.sdc"]
vars = { SIGNOFF_MODE = "idle" }

[[mode]]
name = "shift"
sdc = ["constraints/vbf_top.sdc", "constraints/vbf_top_b.sdc"]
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

# clock domain crossings of the host link
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_in_fifo.write_gray", "u_link.u_in_fifo.read_gray", "u_link.u_out_fifo.write_gray", "u_link.u_out_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one step per edge of their own clock, each into a two-flop vbf_sync of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.host_link_stage2"]
reason = "the host side's link reset, cleared at a host_clk edge on a core reset, into a two-flop synchronizer on core_clk that clears the output FIFO's write side after its read side"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_in_fifo.storage", "u_link.u_out_fifo.storage"]
reason = "FIFO words, written before the write pointer that announces them and read only once that pointer has come through the read side's synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func", "idle"]
reason = "asynchronous resets, each asserted at once and released through a vbf_reset_sync in its own domain, and passed into the other domain through a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, and the resets are held inactive while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "idle"]
reason = "scan_en is held low in functional use and changes only between shift and capture, with the clocks at the shift rate"

# supply: the chip grid feeds both ends of every TopMetal2 strap
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 51.03], ["TopMetal2", 4323.32, 51.03],
  ["TopMetal2", 1.0, 103.95], ["TopMetal2", 4323.32, 103.95],
  ["TopMetal2", 1.0, 156.87], ["TopMetal2", 4323.32, 156.87],
  ["TopMetal2", 1.0, 209.79], ["TopMetal2", 4323.32, 209.79],
  ["TopMetal2", 1.0, 262.71], ["TopMetal2", 4323.32, 262.71],
  ["TopMetal2", 1.0, 315.63], ["TopMetal2", 4323.32, 315.63],
  ["TopMetal2", 1.0, 368.55], ["TopMetal2", 4323.32, 368.55],
  ["TopMetal2", 1.0, 421.47], ["TopMetal2", 4323.32, 421.47],
  ["TopMetal2", 1.0, 474.39], ["TopMetal2", 4323.32, 474.39],
  ["TopMetal2", 1.0, 527.31], ["TopMetal2", 4323.32, 527.31],
  ["TopMetal2", 1.0, 580.23], ["TopMetal2", 4323.32, 580.23],
  ["TopMetal2", 1.0, 633.15], ["TopMetal2", 4323.32, 633.15],
  ["TopMetal2", 1.0, 686.07], ["TopMetal2", 4323.32, 686.07],
  ["TopMetal2", 1.0, 738.99], ["TopMetal2", 4323.32, 738.99],
  ["TopMetal2", 1.0, 791.91], ["TopMetal2", 4323.32, 791.91],
  ["TopMetal2", 1.0, 844.83], ["TopMetal2", 4323.32, 844.83],
  ["TopMetal2", 1.0, 897.75], ["TopMetal2", 4323.32, 897.75],
  ["TopMetal2", 1.0, 950.67], ["TopMetal2", 4323.32, 950.67],
  ["TopMetal2", 1.0, 1003.59], ["TopMetal2", 4323.32, 1003.59],
  ["TopMetal2", 1.0, 1056.51], ["TopMetal2", 4323.32, 1056.51],
  ["TopMetal2", 1.0, 1109.43], ["TopMetal2", 4323.32, 1109.43],
  ["TopMetal2", 1.0, 1162.35], ["TopMetal2", 4323.32, 1162.35],
  ["TopMetal2", 1.0, 1215.27], ["TopMetal2", 4323.32, 1215.27],
  ["TopMetal2", 1.0, 1268.19], ["TopMetal2", 4323.32, 1268.19],
  ["TopMetal2", 1.0, 1321.11], ["TopMetal2", 4323.32, 1321.11],
  ["TopMetal2", 1.0, 1374.03], ["TopMetal2", 4323.32, 1374.03],
  ["TopMetal2", 1.0, 1426.95], ["TopMetal2", 4323.32, 1426.95],
  ["TopMetal2", 1.0, 1479.87], ["TopMetal2", 4323.32, 1479.87],
  ["TopMetal2", 1.0, 1532.79], ["TopMetal2", 4323.32, 1532.79],
  ["TopMetal2", 1.0, 1585.71], ["TopMetal2", 4323.32, 1585.71],
  ["TopMetal2", 1.0, 1638.63], ["TopMetal2", 4323.32, 1638.63],
  ["TopMetal2", 1.0, 1691.55], ["TopMetal2", 4323.32, 1691.55],
  ["TopMetal2", 1.0, 1744.47], ["TopMetal2", 4323.32, 1744.47],
  ["TopMetal2", 1.0, 1797.39], ["TopMetal2", 4323.32, 1797.39],
  ["TopMetal2", 1.0, 1850.31], ["TopMetal2", 4323.32, 1850.31],
  ["TopMetal2", 1.0, 1903.23], ["TopMetal2", 4323.32, 1903.23],
  ["TopMetal2", 1.0, 1956.15], ["TopMetal2", 4323.32, 1956.15],
  ["TopMetal2", 1.0, 2009.07], ["TopMetal2", 4323.32, 2009.07],
  ["TopMetal2", 1.0, 2061.99], ["TopMetal2", 4323.32, 2061.99],
  ["TopMetal2", 1.0, 2114.91], ["TopMetal2", 4323.32, 2114.91],
]
sources.VSS = [
  ["TopMetal2", 1.0, 24.57], ["TopMetal2", 4323.32, 24.57],
  ["TopMetal2", 1.0, 77.49], ["TopMetal2", 4323.32, 77.49],
  ["TopMetal2", 1.0, 130.41], ["TopMetal2", 4323.32, 130.41],
  ["TopMetal2", 1.0, 183.33], ["TopMetal2", 4323.32, 183.33],
  ["TopMetal2", 1.0, 236.25], ["TopMetal2", 4323.32, 236.25],
  ["TopMetal2", 1.0, 289.17], ["TopMetal2", 4323.32, 289.17],
  ["TopMetal2", 1.0, 342.09], ["TopMetal2", 4323.32, 342.09],
  ["TopMetal2", 1.0, 395.01], ["TopMetal2", 4323.32, 395.01],
  ["TopMetal2", 1.0, 447.93], ["TopMetal2", 4323.32, 447.93],
  ["TopMetal2", 1.0, 500.85], ["TopMetal2", 4323.32, 500.85],
  ["TopMetal2", 1.0, 553.77], ["TopMetal2", 4323.32, 553.77],
  ["TopMetal2", 1.0, 606.69], ["TopMetal2", 4323.32, 606.69],
  ["TopMetal2", 1.0, 659.61], ["TopMetal2", 4323.32, 659.61],
  ["TopMetal2", 1.0, 712.53], ["TopMetal2", 4323.32, 712.53],
  ["TopMetal2", 1.0, 765.45], ["TopMetal2", 4323.32, 765.45],
  ["TopMetal2", 1.0, 818.37], ["TopMetal2", 4323.32, 818.37],
  ["TopMetal2", 1.0, 871.29], ["TopMetal2", 4323.32, 871.29],
  ["TopMetal2", 1.0, 924.21], ["TopMetal2", 4323.32, 924.21],
  ["TopMetal2", 1.0, 977.13], ["TopMetal2", 4323.32, 977.13],
  ["TopMetal2", 1.0, 1030.05], ["TopMetal2", 4323.32, 1030.05],
  ["TopMetal2", 1.0, 1082.97], ["TopMetal2", 4323.32, 1082.97],
  ["TopMetal2", 1.0, 1135.89], ["TopMetal2", 4323.32, 1135.89],
  ["TopMetal2", 1.0, 1188.81], ["TopMetal2", 4323.32, 1188.81],
  ["TopMetal2", 1.0, 1241.73], ["TopMetal2", 4323.32, 1241.73],
  ["TopMetal2", 1.0, 1294.65], ["TopMetal2", 4323.32, 1294.65],
  ["TopMetal2", 1.0, 1347.57], ["TopMetal2", 4323.32, 1347.57],
  ["TopMetal2", 1.0, 1400.49], ["TopMetal2", 4323.32, 1400.49],
  ["TopMetal2", 1.0, 1453.41], ["TopMetal2", 4323.32, 1453.41],
  ["TopMetal2", 1.0, 1506.33], ["TopMetal2", 4323.32, 1506.33],
  ["TopMetal2", 1.0, 1559.25], ["TopMetal2", 4323.32, 1559.25],
  ["TopMetal2", 1.0, 1612.17], ["TopMetal2", 4323.32, 1612.17],
  ["TopMetal2", 1.0, 1665.09], ["TopMetal2", 4323.32, 1665.09],
  ["TopMetal2", 1.0, 1718.01], ["TopMetal2", 4323.32, 1718.01],
  ["TopMetal2", 1.0, 1770.93], ["TopMetal2", 4323.32, 1770.93],
  ["TopMetal2", 1.0, 1823.85], ["TopMetal2", 4323.32, 1823.85],
  ["TopMetal2", 1.0, 1876.77], ["TopMetal2", 4323.32, 1876.77],
  ["TopMetal2", 1.0, 1929.69], ["TopMetal2", 4323.32, 1929.69],
  ["TopMetal2", 1.0, 1982.61], ["TopMetal2", 4323.32, 1982.61],
  ["TopMetal2", 1.0, 2035.53], ["TopMetal2", 4323.32, 2035.53],
  ["TopMetal2", 1.0, 2088.45], ["TopMetal2", 4323.32, 2088.45],
  ["TopMetal2", 1.0, 2141.37], ["TopMetal2", 4323.32, 2141.37],
]

# the sequencer's state register holds only the codes of its listed states
[[coverage.exclude]]
module = "vbf_sequencer"
text = ["default: begin"]
reason = "no input leads to an unused state code; the default arm only returns a corrupted state to IDLE"
