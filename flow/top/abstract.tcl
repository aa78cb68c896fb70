# Slice abstract for the top: LEF once, Liberty for one corner per session

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)
set_thread_count $::env(NUM_CORES)

array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set bank_lib {
  slow RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C
  typ  RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C
  fast RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C
}

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_liberty $pdk/sg13g2_stdcell/lib/$stdcell_lib($corner).lib
read_liberty $pdk/sg13g2_sram/lib/$bank_lib($corner).lib
read_db $::env(SLICE_DB)

# The driving cell that the slice's SDC puts on its inputs would be counted
# into every arc of the model, so the constraints are read without it.
set sdc_in [open $::env(SLICE_SDC)]
set sdc_out [open $out/vbf_slice_nodrive.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out/vbf_slice_nodrive.sdc

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name vbf_slice_$corner $out/vbf_slice_$corner.lib
# The LEF keeps the slice's real shapes within 3 um of its edges and closes
# the rest. A fully closed outline reaches 0.63 um past the south edge,
# under the fe_ pins, and every wire into them then shorts to it.
if {$corner eq "slow"} {
  write_abstract_lef {*}$::env(LEF_OPTIONS) $out/vbf_slice.lef
}
