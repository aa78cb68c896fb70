# Commands of the place-and-route tool that the stage scripts call through
# these procedures; other tools would give them their own bodies.

# route the given nets on a layer range of their own
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# setup and hold repair on the routed design, routed and extracted again
# after each round
proc repair_on_routes {setup_margin hold_margin rules min_layer max_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} -all_gains \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
}

# a change that can be taken back with its wiring and parasitics
proc change_begin {} {
  begin_trial
}

proc change_keep {} {
  end_trial -keep
}

proc change_undo {} {
  end_trial -undo
}

# setup repair that changes only the cells of failing paths, where the plain
# repair also resizes cells on paths that met
proc repair_setup_failing {margin} {
  repair_timing -setup -setup_margin $margin -skip_pin_swap -few_cells
}
