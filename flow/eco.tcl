source [file join [file dirname [file normalize [info script]]] common.tcl]

proc worst_slacks {} {
  format "setup %.1f ps, tns %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# master, place and orientation of each cell, and pin count of each signal net
proc layout_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net]} {
      dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
  }
  list $cells $pins
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

load_stage routed 1
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
stage_log "eco: before, [worst_slacks]"

# the hooks may add the layout tool's own options of hold repair
set flow(eco_hold_options) {}
hook pre_eco

source [file join $flow_dir clock_repair.tcl]

remove_fillers
lassign [layout_state] cells_before pins_before

# sizing first, buffers only where sizing leaves a miss
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin,route) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $flow(setup_margin,route) -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $flow(hold_margin) {*}$flow(eco_hold_options)

# legalize only new and resized cells
set edited [changed_cells $cells_before]
set locked {}
set movable [dict create]
foreach inst $edited {
  dict set movable [$inst getName] 1
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# rewire the nets whose pins changed or moved
set changed [changed_cells $cells_before]
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[signal_net $net] && (![dict exists $pins_before [$net getName]] ||
      [dict get $pins_before [$net getName]] != [llength [$net getITerms]] + [llength [$net getBTerms]])} {
    dict set nets [$net getName] $net
  }
}
set removed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
stage_log "eco: [llength $changed] cells changed, wires of $removed of [dict size $nets] touched nets removed"
global_route -end_incremental

# fill goes in ahead of the router, since decap cells placed after it can break spacing to its wires
filler_placement $tech(fillers)
global_connect

detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement
save_stage final
write_def $build/final.def

extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
stage_log "eco: after, [worst_slacks]"
report_stage eco
