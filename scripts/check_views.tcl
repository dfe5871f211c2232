source $::env(FLOW_TECHNOLOGY)

set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set output $::env(CHECK_OUTPUT)
set top thames_fecd

set handle [open $output w]
proc record {args} {
  puts $::handle [join $args " "]
  flush $::handle
}

# worst setup and hold slack of each port group, from or to its ports
proc record_port_slacks {{label slack}} {
  set groups {
    ingress_in {ing_valid ing_data[*] ing_last}
    ingress_out {ing_ready}
    egress_in {egr_ready}
    egress_out {egr_valid egr_data[*] egr_last}
  }
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      error "no ports for $group"
    }
    set side [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        error "no $check path for $group"
      }
      set worst [lindex [lsort -real -index 0 [lmap path $paths { list [sta::time_sta_ui [$path slack]] $path }]] 0]
      record $label $group $check [format %.2f [lindex $worst 0]]
      report_checks $side $ports -path_delay $delay -format full_clock -digits 2 >> $::env(CHECK_OUTPUT).paths
    }
  }
}

proc read_cell_views {} {
  global tech
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  read_lef $tech(memory_lef)
  read_liberty $tech(memory_lib)
}

foreach lib $tech(libs,$corner) {
  read_liberty $lib
}
file delete $output.paths

# the block's own timing: its final layout, its extraction and its written constraints
if {$session eq "block"} {
  read_liberty $tech(memory_lib)
  read_db $::env(CHECK_DATABASE)
  read_spef $views/${top}_$corner.spef
  read_sdc $views/${top}_func.sdc

  # the registers whose clock arrival the port budgets count from, early and late
  set sdc [open $views/${top}_func.sdc r]
  set references [dict create]
  foreach line [split [read $sdc] \n] {
    if {[regexp {get_clocks \{?(\w+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s{}]+)\])} $line -> clock braced bare]} {
      dict set references $clock "$braced$bare"
    }
  }
  close $sdc
  foreach clock {clk_core clk_host} {
    if {![dict exists $references $clock]} {
      error "no reference pin for $clock"
    }
    set pin [dict get $references $clock]
    with_output_to_variable arrival { report_arrival -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
      error "unparsed arrival at $pin: [string trim $arrival]"
    }
    record reference $clock $pin $early $late
  }
  record_port_slacks

  # a model at the top can't take the credit for the clock path that a port's register shares with the
  # reference register, so the model is held against the block's slacks without that credit
  set ::sta_crpr_enabled 0
  record_port_slacks plain
  record done
  exit
}

# abstract and timing model under an empty top
if {$session eq "model"} {
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  read_lef $views/$top.lef
  read_liberty $views/${top}_$corner.lib
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design ${top}_top

  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "the abstract gives no block $top"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  record size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    record pin [$mterm getName] [$mterm getSigType] [lsort -unique $layers]
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend obstructed [$layer getName]
    }
  }
  record obstructions {*}[lsort -unique $obstructed]

  read_sdc $::env(CHECK_TOP_SDC)
  record_port_slacks

  # the top's ports routed to the block's pins, which must be reachable past the obstructions
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set margin 10.8
  initialize_floorplan -site $tech(site) -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$width + 1.5 * $margin}] [expr {$height + 1.5 * $margin}]]
  source $tech(tracks)
  place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
  [[ord::get_db_block] findInst u_block] setPlacementStatus FIRM
  place_pins -hor_layers M4 -ver_layers M5
  set_routing_layers -signal M2-M7
  if {[catch {
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output.drc
  } message]} {
    record routing_error [lindex [split $message \n] 0]
    record done
    exit
  }
  set nets 0
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  record routing $nets $unrouted [detailed_route_num_drvs]

  record done
  exit
}

# netlist and parasitics as the chip's timing reads them, with the written constraints of both modes
if {$session eq "netlist"} {
  read_cell_views
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
  # drivers without parasitics are allowed only where their net has no load
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count in the parasitic annotation report"
  }
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unparsed line in the parasitic annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  record unannotated $unannotated
  record loaded $loaded
  record partial $partial

  foreach mode {shift func} {
    set_mode $mode
    read_sdc $views/${top}_$mode.sdc
    foreach clock [all_clocks] {
      record period $mode [get_name $clock] [format %.1f [sta::time_sta_ui [$clock period]]]
    }
  }
  record_port_slacks
  record done
  exit
}

error "unknown session $session"
