# read_sdc that stops on a query that matches nothing

proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    read_sdc $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::loose_$query ::$query
    }
  }
}
