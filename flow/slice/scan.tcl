# Scan flop swap after the floorplan

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

# The scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$base]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }

  # The twin has two more pins, which swapMaster refuses, so the flop is
  # made anew under its own name and its nets are joined again.
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "scan: $remaining flops kept their plain master"
}
puts "scan: $swapped flops swapped"

write_db $::env(RESULTS_DIR)/3_scan.odb
