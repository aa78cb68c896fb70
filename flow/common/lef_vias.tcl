# Cut resistances of the tech LEF, in a revision that asks for them

# Sign-off extracts with the tech LEF's cut resistances, ten times the
# platform's on Via1 to Via4, so that the flow's extraction agrees with it.
if {[info exists ::env(LEF_VIA_RESISTANCE)]} {
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    }
    if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  close $lef
}
