proc hook_pre_place {} {
  set_effort normal
}

# hold repair otherwise pads ends that already meet the margin
proc hook_pre_eco {} {
  lappend ::flow(eco_hold_options) -hold_missed_only
}

# setup repair at global route changes only cells of failing paths
proc hook_pre_route {} {
  lappend ::flow(route_setup_options) -few_cells
}
