# Shared tie cells
# Repair gives every tied pin a tie cell of its own. Here the loads of each
# kind of tie are gathered again, up to TIE_FANOUT on one tie cell within
# TIE_REACH microns, and the tie cells left without loads are removed.
proc share_ties {fanout reach} {
  set reach [expr {round($reach * $::dbu)}]
  set removed 0
  foreach kind {sg13g2_tielo sg13g2_tiehi} {
    set ties {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq $kind && ![$inst isDoNotTouch]} {
        lappend ties $inst
      }
    }
    set ties [lsort -command {apply {{a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $ties]
    set kept {}
    foreach tie $ties {
      set output [lindex [$tie getITerms] [lsearch -exact [lmap term [$tie getITerms] {$term isOutputSignal}] 1]]
      set net [$output getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        continue
      }
      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      lassign [$tie getLocation] x y
      set host ""
      foreach {other other_net count} $kept {
        lassign [$other getLocation] ox oy
        if {$count + [llength $loads] <= $fanout && abs($ox - $x) + abs($oy - $y) <= $reach} {
          set host $other
          break
        }
      }
      if {$host eq ""} {
        lappend kept $tie $net [llength $loads]
        continue
      }
      set index [lsearch -exact $kept $host]
      foreach term $loads {
        $term disconnect
        $term connect [lindex $kept [expr {$index + 1}]]
      }
      lset kept [expr {$index + 2}] [expr {[lindex $kept [expr {$index + 2}]] + [llength $loads]}]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    # Repair would give each load its own tie cell again.
    foreach {tie net count} $kept {
      if {$count > 1} {
        $net setDoNotTouch 1
      }
    }
  }
  return $removed
}
