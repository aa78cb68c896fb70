# Macro places and supply shapes of a layout, one sorted line each

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set layers $::env(CHECK_LAYERS)
set lines {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend lines [list macro [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set ends [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach layer $ends {
          if {$layer in $layers} {
            lappend lines [list via [$net getName] $layer [$via getName] {*}$corners]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $layers} {
        lappend lines [list wire [$net getName] [[$box getTechLayer] getName] {*}$corners]
      }
    }
  }
}

set out [open $::env(CHECK_OUT) w]
puts $out [join [lsort $lines] \n]
close $out
puts "supply_macros: [llength $lines] lines from $::env(CHECK_DEF)"
