# Layout picture of a placed or routed level, for openroad with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid is left out so that the cells can be seen.
# um per pixel; the documents' small copies use a coarser one
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
# Cells to mark, such as the spares, get a TopMetal2 square drawn around
# them in the picture alone, since highlights need the GUI.
if {[info exists ::env(PICTURE_MARK)]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set wire [odb::dbSWire_create [odb::dbNet_create $block picture_marks] ROUTED]
  set grow [expr {round(12.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
      set box [$inst getBBox]
      odb::dbSBox_create $wire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] STRIPE
    }
  }
}

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
