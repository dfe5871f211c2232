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

# clock nets are routed first and give way last in detailed routing
proc hook_clock_routes {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  lappend ::flow(clock_route_options) -first_nets $names
}
