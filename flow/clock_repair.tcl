proc sink_arrival {pin scene {clock clk_core}} {
  with_output_to_variable text { report_arrival -scene ${scene}_func -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "unparsed arrival at [get_full_name $pin]: [string trim $text]"
  }
  return $late
}

# the arrivals are read without the derates, as the clock report reads them; the derates are put back from
# the constraints as written, since reading the constraints again moves the port budgets to the extracted tree
proc without_derates {body} {
  global build
  set file $build/reports/eco_constraints.sdc
  write_sdc $file
  set handle [open $file r]
  set derates [lsearch -all -inline [split [read $handle] "\n"] {set_timing_derate *}]
  close $handle
  if {![llength $derates]} {
    error "no derates in $file"
  }
  unset_timing_derate
  set code [catch {uplevel 1 $body} result]
  foreach line $derates {
    uplevel #0 $line
  }
  return -code $code $result
}

# {slow earliest, slow latest, fast earliest, fast latest, largest slew} over a net's sinks
proc leaf_span {pins} {
  set slow {}
  set fast {}
  set slews {}
  foreach pin $pins {
    lappend slow [sink_arrival $pin slow]
    lappend fast [sink_arrival $pin fast]
    lappend slews [get_property $pin slew_max_rise]
  }
  list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [tcl::mathfunc::max {*}$slews]
}

proc tree_spans {leaves} {
  set spans [dict create]
  dict for {net pins} $leaves {
    dict set spans $net [leaf_span $pins]
  }
  return $spans
}

# {slow earliest, slow latest, fast earliest, fast latest} over the tree
proc tree_bounds {spans} {
  set columns {{} {} {} {}}
  foreach span [dict values $spans] {
    foreach index {0 1 2 3} {
      lset columns $index end+1 [lindex $span $index]
    }
  }
  list [tcl::mathfunc::min {*}[lindex $columns 0]] [tcl::mathfunc::max {*}[lindex $columns 1]] \
    [tcl::mathfunc::min {*}[lindex $columns 2]] [tcl::mathfunc::max {*}[lindex $columns 3]]
}

proc log_tree {label bounds} {
  lassign $bounds slow_first slow_last fast_first fast_last
  stage_log [format "clock repair: %s, clk_core skew %.1f ps at slow (%.1f to %.1f ps), %.1f ps at fast (%.1f to %.1f ps), %s" \
    $label [expr {$slow_last - $slow_first}] $slow_first $slow_last [expr {$fast_last - $fast_first}] $fast_first $fast_last \
    [worst_slacks]]
}

proc clock_input {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no clock input"
}

# launch and capture clock arrivals of the ten worst setup paths at the slow corner
proc write_path_clocks {handle title} {
  set ends [find_timing_paths -path_delay max -scene slow_func -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lrange [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] $end}]] 0 9]
  puts $handle "$title\n"
  puts $handle [format "%8s %8s %8s %8s  %s" slack launch capture spread "startpoint -> endpoint"]
  foreach entry $ranked {
    lassign $entry slack end
    set start [$end startpoint]
    set launch "-"
    set spread "-"
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    if {![get_property $start is_port]} {
      set launch [format %.1f [sink_arrival [clock_input [get_cells -of_objects $start]] slow \
        [get_name [$end startpoint_clock]]]]
      set spread [format %.1f [expr {$launch - $capture}]]
    }
    puts $handle [format "%8.1f %8s %8.1f %8s  %s -> %s" $slack $launch $capture $spread \
      [get_full_name $start] [get_full_name [$end endpoint]]]
  }
  puts $handle ""
}

# clock cells whose delay is tried on a leaf driver: its own threshold voltage twins, and for a buffer those
# of every clock buffer
proc delay_cells {master} {
  global tech
  set stems [list [regsub {[A-Z]+$} $master {}]]
  if {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
    foreach buffer $tech(clock_buffers) {
      lappend stems [regsub {[A-Z]+$} $buffer {}]
    }
  }
  set cells {}
  foreach stem [lsort -unique $stems] {
    foreach lib_cell [get_lib_cells -quiet */${stem}*] {
      set name [get_name $lib_cell]
      if {[regexp {^[A-Z]+$} [string range $name [string length $stem] end]] && $name ne $master &&
          $name ni $tech(dont_use)} {
        lappend cells $name
      }
    }
  }
  lsort -unique $cells
}

# a change is kept if it leaves the sinks no later than the latest at either corner and within the slew
# limit; of those, the least delay that lifts the earliest sink to the threshold, or else the most
proc better_delay {span best threshold bounds} {
  global flow
  lassign $span slow_first slow_last fast_first fast_last slew
  lassign $bounds - tree_slow_last - tree_fast_last
  if {$slow_last > $tree_slow_last || $fast_last > $tree_fast_last || $slew > $flow(clock_repair_slew)} {
    return 0
  }
  set best_first [lindex $best 0]
  if {$slow_first >= $threshold} {
    return [expr {$best_first < $threshold || $slow_first < $best_first}]
  }
  expr {$best_first < $threshold && $slow_first > $best_first}
}

proc delay_leaf {net pins threshold bounds} {
  global tech
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set best [leaf_span $pins]
  set choice {}

  foreach cell [delay_cells $master] {
    replace_cell $driver $cell
    set span [leaf_span $pins]
    replace_cell $driver $master
    if {[better_delay $span $best $threshold $bounds]} {
      set best $span
      set choice [list size $cell]
    }
  }

  # a buffer ahead of the driver adds about 24 ps at the slow corner, so it is tried only where sizing falls short
  if {[lindex $best 0] < $threshold} {
    set input [clock_input $driver]
    set place [lmap coordinate [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation] {
      expr {$coordinate / double([[ord::get_db_block] getDbUnitsPerMicron])}
    }]
    foreach cell $tech(clock_buffers) {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $input -location $place \
        -buffer_name clock_delay -net_name clock_delay]
      set span [leaf_span $pins]
      remove_buffers [get_cells [get_full_name $buffer]]
      if {[better_delay $span $best $threshold $bounds]} {
        set best $span
        set choice [list insert $cell $input $place]
      }
    }
  }

  switch [lindex $choice 0] {
    size {
      replace_cell $driver [lindex $choice 1]
    }
    insert {
      lassign $choice - cell input place
      insert_buffer -buffer_cell $cell -load_pins $input -location $place -buffer_name clock_delay -net_name clock_delay
    }
  }
  list $choice $best
}

# a late net takes the slowest driver that brings its sinks within the target, or else the fastest that gains;
# none may leave a sink before the tree's earliest at either corner or pass the slew bound
proc better_advance {span best target bounds} {
  global flow
  lassign $span slow_first slow_last fast_first - slew
  lassign $bounds tree_slow_first - tree_fast_first
  if {$slow_first < $tree_slow_first || $fast_first < $tree_fast_first || $slew > $flow(clock_repair_slew)} {
    return 0
  }
  set best_last [lindex $best 1]
  if {$slow_last <= $target} {
    return [expr {$best_last > $target || $slow_last > $best_last}]
  }
  expr {$best_last > $target && $slow_last < $best_last}
}

proc advance_leaf {net pins target bounds} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set best [leaf_span $pins]
  set choice {}
  foreach cell [delay_cells $master] {
    replace_cell $driver $cell
    set span [leaf_span $pins]
    replace_cell $driver $master
    if {[better_advance $span $best $target $bounds]} {
      set best $span
      set choice $cell
    }
  }
  if {$choice ne {}} {
    replace_cell $driver $choice
  }
  list $choice $best
}

# only the changed cells are legalized; a threshold voltage twin has the same pins, so its wires stay
proc reroute_clock_edits {cells_before pins_before} {
  global build tech
  set movable [dict create]
  foreach inst [changed_cells $cells_before] {
    dict set movable [$inst getName] 1
  }
  set locked {}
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

  set nets [dict create]
  foreach inst [changed_cells $cells_before] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location orient
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] &&
          [regsub {[A-Z]+$} $master {}] eq [regsub {[A-Z]+$} [[$inst getMaster] getName] {}]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # buffers tried and taken out again leave their input net without its wires
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[signal_net $net] && (![dict exists $pins_before [$net getName]] ||
        [dict get $pins_before [$net getName]] != $pins || ($pins > 1 && [$net getWire] eq "NULL"))} {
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
  stage_log "clock repair: wires of $removed of [dict size $nets] touched nets removed"
  global_route -end_incremental

  filler_placement $tech(fillers)
  global_connect
  detailed_route -output_drc $build/reports/clock_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
}

# clk_core sinks by the net that clocks them, without the clock gates
set leaves [dict create]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {1 ni [lmap output $outputs {expr {[llength [get_property $output clocks]] > 0}}]} {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

set paths [open $build/reports/eco_paths.txt w]
write_path_clocks $paths "before the clock skew repair"

set spans [without_derates { tree_spans $leaves }]
set bounds [tree_bounds $spans]
log_tree "before" $bounds

# the latest leaves first, so that the early ones are then delayed to the lower bound; a second round takes
# the nets that the first one left late, since larger leaf drivers load the gates above them
foreach round {1 2} {
  set late [dict filter $spans script {net span} { expr {[lindex $span 1] > $flow(clock_repair_latest)} }]
  if {![dict size $late]} {
    break
  }
  remove_fillers
  lassign [layout_state] cells_before pins_before
  global_route -start_incremental
  set changes [without_derates {
    lmap net [dict keys $late] { advance_leaf $net [dict get $leaves $net] $flow(clock_repair_latest) $bounds }
  }]
  set resized [llength [lsearch -all -not -exact [lmap change $changes { lindex $change 0 }] {}]]
  set short 0
  foreach change $changes {
    if {[lindex $change 1 1] > $flow(clock_repair_latest)} {
      incr short
    }
  }
  stage_log [format "clock repair: late round %d, %d clock nets end after %.1f ps, %d drivers resized, %d still later" \
    $round [dict size $late] $flow(clock_repair_latest) $resized $short]
  reroute_clock_edits $cells_before $pins_before
  set spans [without_derates { tree_spans $leaves }]
  set bounds [tree_bounds $spans]
  log_tree "late round $round" $bounds
  if {!$resized} {
    break
  }
}

# two rounds at most
foreach round {1 2} {
  lassign $bounds slow_first slow_last
  set threshold [expr {$slow_last - $flow(clock_repair_skew)}]
  set early [dict filter $spans script {net span} { expr {[lindex $span 0] < $threshold} }]
  if {![dict size $early]} {
    break
  }

  remove_fillers
  lassign [layout_state] cells_before pins_before
  global_route -start_incremental
  set changes [without_derates {
    lmap net [dict keys $early] { delay_leaf $net [dict get $leaves $net] $threshold $bounds }
  }]
  set kinds [lmap change $changes { lindex $change 0 0 }]
  stage_log [format "clock repair: round %d, %d clock nets start before %.1f ps, %d drivers resized, %d buffers inserted, %d left" \
    $round [dict size $early] $threshold [llength [lsearch -all $kinds size]] [llength [lsearch -all $kinds insert]] \
    [llength [lsearch -all -exact $kinds {}]]]
  reroute_clock_edits $cells_before $pins_before
  if {![llength [lsearch -all -not -exact $kinds {}]]} {
    break
  }

  set spans [without_derates { tree_spans $leaves }]
  set bounds [tree_bounds $spans]
  log_tree "round $round" $bounds
}

# useful skew for the worst setup paths
# a clk_core path below flow(clock_repair_setup) at the slow corner takes its capture leaf later, and then
# its launch leaf earlier, as far as the other paths of those registers allow at each corner: hold less the
# hold margin on the side that loses hold, setup less the aim on the side that loses setup; the tree's
# latest and earliest arrivals stay the bounds, so insertion and skew keep their figures

# worst slack at one corner, over both modes, of the paths to the given pins or from the given cells, in ps;
# for hold, paths into scan inputs are left out, since the ECO rounds' hold repair pads the scan links, whose
# shift paths have hundreds of ps of setup to spare
proc corner_slack {corner kind direction objects} {
  set worst 1e30
  foreach mode {func shift} {
    foreach path [find_timing_paths -path_delay $kind $direction $objects -scene ${corner}_$mode \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      if {$kind eq "min" && [string match */SI [get_full_name [$path endpoint]]]} {
        continue
      }
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      break
    }
  }
  return $worst
}

proc data_inputs {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# worst slack of the ends below the aim by capture leaf and by launch leaf
proc ends_below {aim leaves} {
  set capture [dict create]
  set launch [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $aim] {
    set pin [$end endpoint]
    if {[get_property $pin is_port] || [get_name [$end endpoint_clock]] ne "clk_core"} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set net [get_full_name [get_nets -of_objects [clock_input [get_cells -of_objects $pin]]]]
    if {[dict exists $leaves $net] && (![dict exists $capture $net] || [dict get $capture $net] > $slack)} {
      dict set capture $net $slack
    }
    set start [$end startpoint]
    if {[get_property $start is_port] || [get_name [$end startpoint_clock]] ne "clk_core"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects [clock_input [get_cells -of_objects $start]]]]
    if {[dict exists $leaves $net] && (![dict exists $launch $net] || [dict get $launch $net] > $slack)} {
      dict set launch $net $slack
    }
  }
  list $capture $launch
}

# the rooms are in ps of clock arrival without derates, and a clock change moves a slack by up to 1.05
# times as much
proc delay_rooms {cells} {
  global flow
  lmap corner {slow fast} {
    set hold [expr {[corner_slack $corner min -to [data_inputs $cells]] - $flow(hold_margin)}]
    set setup [expr {[corner_slack $corner max -from $cells] - $flow(clock_repair_setup)}]
    expr {min($hold, $setup) / 1.05}
  }
}

proc advance_rooms {cells} {
  global flow
  lmap corner {slow fast} {
    set setup [expr {[corner_slack $corner max -to [data_inputs $cells]] - $flow(clock_repair_setup)}]
    set hold [expr {[corner_slack $corner min -from $cells] - $flow(hold_margin)}]
    expr {min($setup, $hold) / 1.05}
  }
}

proc log_skew {kind net worst choice before after} {
  stage_log [format "clock repair: %s %s at %.1f ps, %s, sinks %.1f to %.1f ps at slow, now %.1f to %.1f ps" \
    $kind $net $worst [expr {$choice eq {} ? "unchanged" : $choice}] {*}[lrange $before 0 1] {*}[lrange $after 0 1]]
}

lassign [ends_below $flow(clock_repair_setup) $leaves] capture launch
if {[dict size $capture] || [dict size $launch]} {
  remove_fillers
  lassign [layout_state] cells_before pins_before
  global_route -start_incremental
  lassign [tree_bounds $spans] tree_slow_first tree_slow_last tree_fast_first tree_fast_last

  # later capture leaves, the worst first
  set delayed 0
  foreach {net worst} [lsort -stride 2 -index 1 -real $capture] {
    set sinks [dict get $leaves $net]
    set cells [get_cells -of_objects $sinks]
    set need [expr {$flow(clock_repair_setup) - [corner_slack slow max -to [data_inputs $cells]]}]
    if {$need <= 0} {
      continue
    }
    lassign [delay_rooms $cells] slow_room fast_room
    set span [without_derates { leaf_span $sinks }]
    set limits [list $tree_slow_first [expr {min($tree_slow_last, [lindex $span 1] + $slow_room)}] \
      $tree_fast_first [expr {min($tree_fast_last, [lindex $span 3] + $fast_room)}]]
    lassign [without_derates { delay_leaf $net $sinks [expr {[lindex $span 0] + $need / 0.95}] $limits }] change after
    log_skew capture $net $worst [lrange $change 0 1] $span $after
    if {$change ne {}} {
      incr delayed
    }
  }

  # earlier launch leaves for the paths still below the aim
  lassign [ends_below $flow(clock_repair_setup) $leaves] - launch
  set advanced 0
  foreach {net worst} [lsort -stride 2 -index 1 -real $launch] {
    set sinks [dict get $leaves $net]
    set cells [get_cells -of_objects $sinks]
    set need [expr {$flow(clock_repair_setup) - [corner_slack slow max -from $cells]}]
    if {$need <= 0} {
      continue
    }
    lassign [advance_rooms $cells] slow_room fast_room
    set span [without_derates { leaf_span $sinks }]
    set limits [list [expr {max($tree_slow_first, [lindex $span 0] - $slow_room)}] $tree_slow_last \
      [expr {max($tree_fast_first, [lindex $span 2] - $fast_room)}] $tree_fast_last]
    lassign [without_derates { advance_leaf $net $sinks [expr {[lindex $span 1] - $need / 1.05}] $limits }] change after
    log_skew launch $net $worst $change $span $after
    if {$change ne {}} {
      incr advanced
    }
  }

  stage_log [format "clock repair: setup round below %.1f ps, %d capture leaves, %d delayed, %d launch leaves, %d advanced" \
    $flow(clock_repair_setup) [dict size $capture] $delayed [dict size $launch] $advanced]
  reroute_clock_edits $cells_before $pins_before
  set spans [without_derates { tree_spans $leaves }]
  log_tree "setup round" [tree_bounds $spans]
}

write_path_clocks $paths "after the clock skew repair"
close $paths
