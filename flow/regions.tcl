set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# units by the hierarchical names of their registers and clock gates; the lanes go by the half of a
# bank row that they read
set unit_prefixes {
  u_ingress.                             ingress
  u_crossbar.g_phase[0].g_lane[0].       lanes_north_west
  u_crossbar.g_phase[2].g_lane[1].       lanes_north_west
  u_crossbar.g_phase[0].g_lane[1].       lanes_north_east
  u_crossbar.g_phase[2].g_lane[0].       lanes_north_east
  u_crossbar.g_phase[1].g_lane[0].       lanes_south_west
  u_crossbar.g_phase[3].g_lane[1].       lanes_south_west
  u_crossbar.g_phase[1].g_lane[1].       lanes_south_east
  u_crossbar.g_phase[3].g_lane[0].       lanes_south_east
  g_engine[0].                           engine_0
  g_engine[1].                           engine_1
  u_scheduler.                           scheduler
  u_writeback.                           writeback
  u_egress.                              egress
  u_reset_sync_host.                     egress
}

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  foreach {prefix unit} $::unit_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return $unit
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# a logic cell belongs to a unit when only that unit's registers read it, found by walking back from
# the register inputs; wide nets such as resets and enables stop the walk, since they serve every unit
set register_unit [dict create]
set seeds [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  dict set register_unit [$inst getId] $unit
  dict lappend seeds $unit $inst
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::flow(region_wide_net)} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

set logic_unit [dict create]
dict for {unit registers} $seeds {
  set seen [dict create]
  set queue $registers
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach driver [input_drivers $inst] {
        set id [$driver getId]
        if {[dict exists $seen $id] || [is_register $driver] || [[$driver getMaster] isBlock]} {
          continue
        }
        dict set seen $id 1
        if {![dict exists $logic_unit $id]} {
          dict set logic_unit $id $unit
        } elseif {[dict get $logic_unit $id] ne $unit} {
          dict set logic_unit $id shared
        }
        lappend next $driver
      }
    }
    set queue $next
  }
}

# members of each unit, with their area
set members [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $register_unit $id]} {
    set unit [dict get $register_unit $id]
  } elseif {[dict exists $logic_unit $id]} {
    set unit [dict get $logic_unit $id]
  } else {
    continue
  }
  if {$unit eq "shared" || [$inst isFixed]} {
    continue
  }
  dict lappend members $unit $inst
  set master [$inst getMaster]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# memories by name
set north {}
set south {}
set flag_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[regexp {u_bank_(\d+)\.u_ram$} [$inst getName] -> number]} {
    set bank [scan $number %d]
    if {$bank % 2 == 0} {
      dict set north $bank $entry
    } else {
      dict set south $bank $entry
    }
  } else {
    lappend flag_boxes $entry
  }
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set band_low -1e9
dict for {bank box} $south {
  set band_low [expr {max($band_low, [lindex $box 3])}]
}
set band_high 1e9
dict for {bank box} $north {
  set band_high [expr {min($band_high, [lindex $box 1])}]
}
set band_low [expr {$band_low + $flow(macro_halo)}]
set band_high [expr {$band_high - $flow(macro_halo)}]

# pin channel of a bank: the gap between it and the bank that faces it
proc channel_of {banks bank} {
  lassign [dict get $banks $bank] lx ly ux uy
  set best {}
  dict for {other box} $banks {
    if {$other == $bank} {
      continue
    }
    set gap_low [expr {min($ux, [lindex $box 2])}]
    set gap_high [expr {max($lx, [lindex $box 0])}]
    set width [expr {$gap_high - $gap_low}]
    if {$width > 1.0 && ($best eq "" || $width < [lindex $best 2])} {
      set best [list $gap_low $gap_high $width]
    }
  }
  return [lrange $best 0 1]
}

# a lane reads six banks in three channels of one half of a row, which it shares with the other
# lane of that half; both registers stand at the mouth of the middle channel, so the farthest read
# crosses one pair of banks
set lane_boxes [dict create]
foreach phase {0 1 2 3} {
  foreach lane {0 1} {
    set base [expr {$lane == 0 ? $phase : ($phase + 2) % 4}]
    set banks [expr {$phase % 2 == 0 ? $north : $south}]
    set centres {}
    for {set k 0} {$k < 6} {incr k} {
      lassign [channel_of $banks [expr {8 * ($k / 2) + $base + 4 * ($k % 2)}]] low high
      lappend centres [expr {($low + $high) / 2.0}]
    }
    set centres [lsort -real -unique $centres]
    set middle [lindex $centres [expr {[llength $centres] / 2}]]
    set half [expr {$flow(lane_region_width) / 2.0}]
    if {$phase % 2 == 0} {
      set box [list [expr {$middle - $half}] [expr {$band_high - $flow(lane_region_depth)}] [expr {$middle + $half}] $band_high]
    } else {
      set box [list [expr {$middle - $half}] $band_low [expr {$middle + $half}] [expr {$band_low + $flow(lane_region_depth)}]]
    }
    set side [expr {$phase % 2 == 0 ? "north" : "south"}]
    set end [expr {$middle < ($core_lx + $core_ux) / 2.0 ? "west" : "east"}]
    dict set lane_boxes lanes_${side}_$end $box
  }
}

# each region is sized for its unit's cells at one density; the ends take the ingress and the egress,
# the middle block the flag banks with the write-back around them and the scheduler above, and the
# two engines share what is left of the band between the lane rows
# the write-back gets room in the middle block but no region: a region around the flag banks made
# global placement's wires 14% longer, while the write-back left free stays in the middle by itself
proc unit_area {unit} {
  return [expr {[dict exists $::unit_area $unit] ? [dict get $::unit_area $unit] : 0.0}]
}

set flag_lx 1e9
set flag_ux -1e9
set flag_ly 1e9
set flag_uy -1e9
foreach box $flag_boxes {
  lassign $box lx ly ux uy
  set flag_lx [expr {min($flag_lx, $lx - $flow(macro_halo))}]
  set flag_ly [expr {min($flag_ly, $ly - $flow(macro_halo))}]
  set flag_ux [expr {max($flag_ux, $ux + $flow(macro_halo))}]
  set flag_uy [expr {max($flag_uy, $uy + $flow(macro_halo))}]
}
set density $flow(region_density)
set band [expr {$band_high - $band_low}]
set west_ux [expr {$core_lx + max($flow(region_min_width), [unit_area ingress] / $density / $band)}]
set east_lx [expr {$core_ux - max($flow(region_min_width), [unit_area egress] / $density / $band)}]

set inner_low [expr {$band_low + $flow(lane_region_depth)}]
set inner_high [expr {$band_high - $flow(lane_region_depth)}]
set inner [expr {$inner_high - $inner_low}]
set flag_area [expr {($flag_ux - $flag_lx) * ($flag_uy - $flag_ly)}]
set middle_width [expr {(([unit_area writeback] + [unit_area scheduler]) / $density + $flag_area) / $inner}]
set middle_centre [expr {($flag_lx + $flag_ux) / 2.0}]
set middle_lx [expr {$middle_centre - $middle_width / 2.0}]
set middle_ux [expr {$middle_centre + $middle_width / 2.0}]
set scheduler_low [expr {$inner_high - [unit_area scheduler] / $density / $middle_width}]
if {$scheduler_low < $flag_uy} {
  error "regions: the scheduler does not fit above the flag banks"
}

# the engines get equal areas
set engine_area [expr {(($middle_lx - $west_ux) + ($east_lx - $middle_ux)) / 2.0}]
set shift [expr {$engine_area - ($middle_lx - $west_ux)}]
set middle_lx [expr {$middle_lx + $shift}]
set middle_ux [expr {$middle_ux + $shift}]
if {$middle_lx > $flag_lx || $middle_ux < $flag_ux} {
  error "regions: the middle block no longer holds the flag banks"
}

set regions [dict create \
  ingress   [list [list $core_lx $band_low $west_ux $band_high]] \
  egress    [list [list $east_lx $band_low $core_ux $band_high]] \
  engine_0  [list [list $west_ux $inner_low $middle_lx $inner_high]] \
  engine_1  [list [list $middle_ux $inner_low $east_lx $inner_high]] \
  scheduler [list [list $middle_lx $scheduler_low $middle_ux $inner_high]]]
dict for {unit box} $lane_boxes {
  dict set regions $unit [list $box]
}

# regions and their members
set report [open $build/reports/regions.tsv w]
puts $report "unit\tcells\tcell_area_um2\tregion_area_um2\tdensity\tboxes_um"
dict for {unit boxes} $regions {
  set region [odb::dbRegion_create $block $unit]
  set area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
  }
  set group [odb::dbGroup_create $region $unit]
  set cells [expr {[dict exists $members $unit] ? [dict get $members $unit] : {}}]
  foreach inst $cells {
    $group addInst $inst
  }
  set cell_area [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  puts $report [format "%s\t%d\t%.1f\t%.1f\t%.2f\t%s" $unit [llength $cells] $cell_area $area \
    [expr {$cell_area / $area}] [join [lmap box $boxes {format "%.1f %.1f %.1f %.1f" {*}$box}] ", "]]
}
close $report
stage_log "regions: [dict size $regions] unit regions, see reports/regions.tsv"
