# Damage a copy of a slice database for the flow's own checks
#   overlap:  the second bank is moved onto the first
#   unpowered: a buffer is placed in the pin band above the rows, out of reach of the rails

set mode $::env(DAMAGE)
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]

if {$mode eq "overlap"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  lassign [[lindex $banks 0] getLocation] x y
  set moved [lindex $banks 1]
  $moved setPlacementStatus PLACED
  $moved setLocation $x [expr {$y - 100000}]
  $moved setPlacementStatus FIRM
} elseif {$mode eq "unpowered"} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set inst [odb::dbInst_create $block $master damage_floating_buffer]
  set die [$block getDieArea]
  $inst setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] - 5000}]
  $inst setPlacementStatus FIRM
} else {
  error "damage_slice: unknown mode $mode"
}

write_db $::env(DAMAGE_OUTPUT)
