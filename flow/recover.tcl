source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage eco 1
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
set before [format "setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
stage_log "recover: before, $before"

# cells on clock nets, whose delays the tree was balanced with
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# SLVT cells of the data paths, by the worst setup slack at their outputs
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [regexp {^(ICG|TIE|TAP|FILL|DECAP)} $master] ||
      [$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [dict exists $clock_cells [$inst getName]]} {
    continue
  }
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  lappend candidates [list $slack $inst $base [$inst getMaster]]
}

# each cell takes LVT, from the most slack down, and keeps it only where every path through it keeps
# flow(recover_floor) of setup slack and a register's data input keeps its hold slack or the hold margin
set kept 0
set undone 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst base master
  if {$slack < $flow(recover_floor)} {
    break
  }
  set sequential [$master isSequential]
  set hold_before {}
  if {$sequential} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend hold_before $iterm [get_property [get_pins [$iterm getName]] slack_min]
      }
    }
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  set keep 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      set value [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $value] && $value < $flow(recover_floor)} {
        set keep 0
        break
      }
    }
  }
  foreach {iterm hold} $hold_before {
    set value [get_property [get_pins [$iterm getName]] slack_min]
    if {[string is double -strict $value] && $value < min($hold, $flow(hold_margin))} {
      set keep 0
    }
  }
  if {$keep} {
    incr kept
  } else {
    $inst swapMaster $master
    incr undone
  }
}
stage_log "recover: [llength $candidates] SLVT cells on data paths, $kept now LVT, $undone tried and kept SLVT"

# the swaps keep every cell's footprint and pins, so the wires stand
write_db $build/final.odb
write_def $build/final.def
report_stage final
stage_log [format "recover: after, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
