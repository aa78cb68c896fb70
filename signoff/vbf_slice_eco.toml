include = "signoff/vbf_slice.limits.toml"
name = "vbf_slice_eco"
design = "designs/vbf_slice.json"

[files]
synth = "build/vbf_slice_eco/1_synth.v"
def = "build/vbf_slice_eco/final.def"
gds = "build/vbf_slice_eco/final.gds"

# the updated kit, written by make kit-eco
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

# The start is the frozen final DEF read with the kit's LEFs it was built on
# (make eco-slice writes it), since sign-off cannot read the router's own
# database. The names under except are the split cells, as the ECO writes
# them to build/vbf_slice_eco/split_instances.txt.
[frozen]
start = "build/vbf_slice_eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1"]
except = [
  "_12269_", "_12323_", "_12635_", "_13294_", "_13371_", "_13597_", "_13604_", "_14205_",
  "_14206_", "_14208_", "_14215_", "_14220_", "_14228_", "_14229_", "_14230_", "_14241_",
  "_14245_", "_14246_", "_14250_", "_14259_", "_14320_", "_14327_", "_14332_", "_14340_",
  "_14341_", "_14342_", "_14351_", "_14359_", "_14360_", "_14370_", "_14373_", "_14448_",
  "_14453_", "_14465_", "_14466_", "_14467_", "_14473_", "_14482_", "_14485_", "_14489_",
  "_14491_", "_14494_", "_14499_", "_14558_", "_14573_", "_14576_", "_14581_", "_14592_",
  "_14595_", "_14597_", "_14601_", "_14611_", "_14615_", "_14627_", "_14665_", "_14854_",
  "_14871_", "_14872_", "_14899_", "_14904_", "_14905_", "_15007_", "_15023_", "_15024_",
  "_15051_", "_15151_", "_15173_", "_15303_", "_15575_", "_15628_", "_15630_", "_15642_",
  "_15689_", "_15691_", "_15716_", "_15772_", "_15774_", "_15805_", "_15867_", "_15869_",
  "_15910_", "_15915_", "_15934_", "_15985_", "_15988_", "_16062_", "_16100_", "_16103_",
  "_16149_", "_16188_", "_16191_", "_16231_", "_16434_", "_16450_", "_16464_", "_16493_",
  "_16512_", "_16638_", "_16718_", "_16758_", "_16759_", "_16778_", "_16795_", "_16796_",
  "_16801_", "_16824_", "_16899_", "_16919_", "_16932_", "_16953_", "_17121_", "_17125_",
  "_17151_", "_17170_", "_17172_", "_17188_", "_17200_", "_17215_", "_17228_", "_17245_",
  "_17950_", "_17965_", "_18055_", "_18149_", "_18157_", "_18195_", "_18197_", "_18213_",
  "_18229_", "_18244_", "_18253_", "_18274_", "_18662_", "_18692_", "_18724_", "_18808_",
  "_18901_", "_18908_", "_18948_", "_18950_", "_18965_", "_18977_", "_18978_", "_18994_",
  "_19022_", "_19410_", "_19418_", "_19454_", "_19552_", "_19610_", "_19612_", "_19653_",
  "_19683_", "_19686_", "_19691_", "_19693_", "_19724_", "_20095_", "_20244_", "_20412_",
  "_20817_", "_20819_", "_20820_", "_20821_", "_20823_", "_20856_", "_20858_", "_20859_",
  "_20860_", "_20862_", "_20887_", "_20889_", "_20890_", "_20891_", "_20893_", "_20915_",
  "_20916_", "_20917_", "_20918_", "_20919_", "_20922_", "_20923_"
]
reason = "each banned sg13g2_a221oi_1 is rebuilt as sg13g2_a22oi_1 into sg13g2_nor2b_1 (names in build/vbf_slice_eco/split_instances.txt); equivalence with the frozen netlist proves the split"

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
