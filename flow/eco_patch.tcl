source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir eco_settings.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)
set_parasitics
apply_dont_use
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc changed_ends {} {
  set ends {}
  foreach name $::eco_registers {
    lappend ends [get_pins "$name/D"]
  }
  return $ends
}

proc end_slacks {label} {
  set handle [open $::build/reports/eco_patch_$label.txt w]
  foreach delay {max min} {
    set worst ""
    foreach end [changed_ends] {
      foreach path [find_timing_paths -path_delay $delay -to $end -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        puts $handle [format "%s %s %.1f %s" $delay [get_full_name $end] $slack [get_full_name [$path startpoint]]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    set ::eco_worst($label,$delay) $worst
  }
  close $handle
  stage_log [format "eco patch: %s, changed registers setup %.1f ps, hold %.1f ps; design setup %.1f ps, hold %.1f ps" \
    $label $::eco_worst($label,max) $::eco_worst($label,min) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# edits from the plan
set plan [open $::env(ECO_PLAN)]
set created {}
set touched [dict create]
set ::eco_registers {}
while {[gets $plan line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    create {
      lassign $fields - name master_name x y
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco patch: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend created $inst
    }
    connect {
      lassign $fields - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco patch: no cell $inst_name"
      }
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco patch: no pin $inst_name/$pin or no net $net_name"
      }
      # spares and ties are dont_touch, which also bars their pins from another net
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      $inst setDoNotTouch $kept
      dict set touched $net_name $net
      if {$pin eq "D" && [[$inst getMaster] isSequential]} {
        lappend ::eco_registers $inst_name
      }
    }
    default {
      error "eco patch: unread plan line: $line"
    }
  }
}
close $plan
stage_log "eco patch: [llength $::eco_registers] registers, [llength $created] cells added, [dict size $touched] nets touched"

# added cells go on free sites near their place; every other cell stays where it is
if {[llength $created]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $created {
    lassign [$inst getLocation] x y
    stage_log [format "eco patch: added %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# the touched nets are routed again
global_route -start_incremental
set removed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set flow(eco_routed_nets) [dict keys $touched]
hook long_nets
global_route -end_incremental
stage_log "eco patch: wires of $removed nets removed"
estimate_parasitics -global_routing
end_slacks estimate

if {[llength $created]} {
  filler_placement $tech(fillers)
}
global_connect
detailed_route -output_drc $build/reports/eco_patch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement
extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
end_slacks extracted

write_db $build/final.odb
write_def $build/final.def
report_stage eco_patch
