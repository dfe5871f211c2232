set flow_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_TECHNOLOGY)
source [file join $flow_dir settings.tcl]
set build $::env(FLOW_BUILD)
file mkdir $build/reports

proc hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
    if {[info commands hook_$name] ne ""} {
      hook_$name
    }
  }
}

proc stage_log {text} {
  puts "flow: $text"
}

# libraries, read once and shared out to the scenes
proc read_libraries {} {
  global tech
  foreach lib [concat $tech(libs,slow) $tech(libs,fast) [list $tech(memory_lib)]] {
    read_liberty $lib
  }
}

proc read_technology {} {
  global tech
  read_lef $tech(tech_lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  read_lef $tech(memory_lef)
}

proc set_parasitics {} {
  global tech flow_dir
  source $tech(rc)
  # values fitted to this block's extraction replace the platform's per layer; the vias keep the platform's
  source [file join $flow_dir layer_rc.tcl]
  # the platform gives the supply layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # clock nets run on M4 to M7; an estimator that prices every clock net by one value takes M5's fitted
  # values, not the fitted clock wire value, which lumps the via stacks of every sink into the wire
  set_wire_rc -clock -layer M5
}

# both modes at both corners, so that repair sees the shift paths too
proc read_constraints {} {
  global tech
  set_mode func
  foreach mode {func shift} {
    set ::env(FECD_MODE) $mode
    read_sdc -mode $mode $::env(FLOW_SDC)
  }
  set ::env(FECD_MODE) func
  if {![info exists ::flow_scenes]} {
    foreach corner {slow fast} {
      foreach mode {func shift} {
        define_scene ${corner}_$mode -mode $mode -liberty [concat $tech(libs,$corner) [list $tech(memory_lib)]]
      }
    }
    set ::flow_scenes 1
  }
}

# the test inputs are constant in one mode or both, so the timer gives their buffer trees no slew; the repair
# sees those trees with the case analysis lifted, which then returns with the values of the constraints
set test_inputs {func {test_mode 0 scan_en 0 scan_in* 0} shift {test_mode 1 scan_en 1}}

proc repair_test_inputs {ports} {
  dict for {mode values} $::test_inputs {
    set_mode $mode
    dict for {port value} $values {
      if {$port in $ports} {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  repair_design
  dict for {mode values} $::test_inputs {
    set_mode $mode
    dict for {port value} $values {
      if {$port in $ports} {
        set_case_analysis $value [get_ports $port]
      }
    }
  }
  set_mode func
}

proc apply_dont_use {} {
  global tech
  set_dont_use $tech(dont_use)
}

# design from a stage's database; behind the clock tree the constraints count from the mean clock arrival
proc load_stage {name {tree_built 0}} {
  global build
  set ::clock_tree_built $tree_built
  read_libraries
  read_db $build/$name.odb
  set_parasitics
  apply_dont_use
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  stage_log "saved $name"
}

proc report_stage {name} {
  global build
  set file $build/reports/$name.timing.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -scene slow_func -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scene fast_shift -group_path_count 3 -format end -digits 1 >> $file
  report_design_area >> $file
  report_unit_paths $build/reports/$name.units.txt
  stage_log "$name: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

# failing endpoints by unit, the first part of the endpoint's name
proc report_unit_paths {file {limit 20000}} {
  set count {}
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$end slack]]
    set finish [get_full_name [$end endpoint]]
    regexp {^([^./]+)} $finish -> unit
    dict incr count $unit
    if {[dict exists $worst $unit] && $slack >= [lindex [dict get $worst $unit] 0]} {
      continue
    }
    set depth 0
    foreach point [$end points] {
      set pin [$point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} {
        incr depth
      }
    }
    dict set worst $unit [list $slack $depth [get_full_name [$end startpoint]] $finish]
  }
  set handle [open $file w]
  puts $handle [format "%-28s %8s %9s %6s  %s" unit failing worst depth "worst path"]
  foreach unit [lsort [dict keys $count]] {
    lassign [dict get $worst $unit] slack depth start finish
    puts $handle [format "%-28s %8d %9.1f %6d  %s -> %s" $unit [dict get $count $unit] $slack $depth $start $finish]
  }
  close $handle
}
