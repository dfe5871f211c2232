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

# clock nets are routed first and give way last in detailed routing: a net with a length bound goes
# first, and twice its pin spread plus 20 um leaves room for any tree shape while ruling out detours
proc hook_clock_routes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set spread [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set_net_routing -max_length [expr {2.0 * $spread + 20.0}] [get_nets [$net getName]]
    incr count
  }
  puts "flow: clock routes: $count clock nets bound to twice their pin spread"
}

# long signal nets that the ECO stage routes again keep to the layers of flow(long_net_layers), since the
# router otherwise runs some of them along M2 and M3 in steps of a few um, with a cut at every step; the
# stage names the nets in flow(eco_routed_nets), and a bound on every long net had the router take all of
# them anew
proc hook_long_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach name $::flow(eco_routed_nets) {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $::flow(long_net) * $dbu} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set_net_routing -layers $::flow(long_net_layers) [get_nets [$net getName]]
  }
  puts "flow: long nets: [llength $nets] of [llength $::flow(eco_routed_nets)] nets routed again kept to $::flow(long_net_layers)"
}
