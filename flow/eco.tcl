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

# rounds of repair, each on the extracted wires of the round before, since a net that the router
# takes anew can come out slower than its estimate
set round 0
while {1} {
  incr round
  remove_fillers
  lassign [layout_state] cells_before pins_before

  global_route -start_incremental

  # the sign-off times the slew on the test input trees, which the earlier stages repair for scan_en alone;
  # the scan_out buffers stand by the last flip-flop of their chain under dont_touch, so their port nets can
  # cross the block, and the repair may buffer or upsize those nets here
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend port_buffers $inst
    }
  }
  repair_test_inputs {test_mode scan_en scan_in*}

  # weak drivers of long nets
  # the driver of a net with more than flow(long_net) of wire whose slew passes flow(eco_long_net_slew) takes
  # the cell of the same function and threshold voltage with at least twice its drive, since the repair's
  # estimates saw such a net within the limit and the router may have given it a long string of vias
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set upsized 0
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net] || [$net getWire] eq "NULL" ||
        [[$net getWire] getLength] < $flow(long_net) * $dbu} {
      continue
    }
    set slew 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    # a scan_out buffer beside its chain's last flip-flop drives a port net that can cross the block, where the
    # sign-off's extraction read 332 ps of slew at a BUFx2 that the flow's estimate had within the mark (run 23),
    # so each one on a long net takes twice its drive in the first round whatever its estimated slew
    if {$driver eq "" || [$driver isDoNotTouch] ||
        ($slew < $flow(eco_long_net_slew) && ($round > 1 || [lsearch -exact $port_buffers $driver] < 0))} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^([A-Z][A-Z0-9]*)x(p?)(\d+)(p\d+)?(_ASAP7_75t_\w+)$} $master -> family point whole fraction threshold] ||
        [regexp {^(HB|DFF|SDF|ICG|DHL|DLL|TIE)} $family]} {
      continue
    }
    set drive [expr {$point eq "p" ? "0.$whole" : "$whole.[string range $fraction 1 end]0"}]
    set choice ""
    set choice_drive 0.0
    foreach candidate [[ord::get_db] getLibs] {
      foreach cell [$candidate getMasters] {
        set name [$cell getName]
        if {![regexp "^${family}x(p?)(\\d+)(p\\d+)?${threshold}\$" $name -> point whole fraction] ||
            [lsearch -exact $tech(dont_use) $name] >= 0} {
          continue
        }
        set size [expr {$point eq "p" ? "0.$whole" : "$whole.[string range $fraction 1 end]0"}]
        if {$size >= 2.0 * $drive && ($choice eq "" || $size < $choice_drive)} {
          set choice $name
          set choice_drive $size
        }
      }
    }
    if {$choice ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $choice]
      incr upsized
    }
  }
  stage_log "eco: $upsized drivers of nets over $flow(long_net) um upsized"
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }

  # sizing first, buffers only where sizing leaves a miss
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

  # long nets routed again stay on the upper layers; the hooks give them those layers
  set flow(eco_routed_nets) [dict keys $nets]
  hook long_nets
  global_route -end_incremental

  # fill goes in ahead of the router, since decap cells placed after it can break spacing to its wires
  filler_placement $tech(fillers)
  global_connect

  detailed_route -output_drc $build/reports/eco_round${round}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  check_placement
  extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
  set figures($round) [worst_slacks]
  set slack($round) [sta::worst_slack_cmd max]
  stage_log "eco: round $round, $figures($round)"

  # every round is kept, since routing a few nets again can leave the layout worse than the round before
  write_db $build/eco_round$round.odb
  write_def $build/eco_round$round.def
  report_stage eco_round$round
  if {$slack($round) >= 0 || $round >= $flow(eco_rounds)} {
    break
  }
}

# the round with the best setup slack goes on to power recovery
set best 1
foreach kept [array names slack] {
  if {$slack($kept) > $slack($best)} {
    set best $kept
  }
}
foreach {kept final} [list eco_round$best.odb eco.odb eco_round$best.def eco.def \
    reports/eco_round${best}_drc.rpt reports/eco_drc.rpt reports/eco_round$best.timing.txt reports/eco.timing.txt \
    reports/eco_round$best.units.txt reports/eco.units.txt] {
  file copy -force $build/$kept $build/$final
}
stage_log "eco: after, round $best of $round, $figures($best)"
