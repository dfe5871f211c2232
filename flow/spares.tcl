source [file join $flow_dir eco_settings.tcl]

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# band between the bank rows
set core [$spare_block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $row_height} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$core yMax] - [$box yMax] < $row_height} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# tiles
set tile [expr {round($flow(spare_tile) * $spare_dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double($band_high - $band_low) / $tile))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double($band_high - $band_low) / $tile_rows}]

proc tile_of {x y} {
  global core columns tile_rows tile_width tile_height band_low
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($tile_rows - 1, max(0, int(($y - $band_low) / $tile_height)))}]
  return [list $column $row]
}

# fixed obstacles by row: memories with their halo, taps and blockages; the logic is still overlapping after
# global placement and gives way to the spares at legalization
set halo [expr {round($flow(macro_halo) * $spare_dbu)}]
set obstacles {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
    lappend rows $row
  }
}
set taken {}
foreach row $rows {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle lx ly ux uy
    if {$ly < [$box yMax] && $uy > [$box yMin]} {
      lappend spans [list $lx $ux]
    }
  }
  dict set taken [$box yMin] $spans
}

# free stretches of a row within x1 to x2, on the row's sites
proc spare_free {row x1 x2} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set x1 [expr {max($x1, $origin)}]
  set x2 [expr {min($x2, [$box xMax])}]
  set x1 [expr {$origin + $site * int(ceil(double($x1 - $origin) / $site))}]
  set free [list [list $x1 $x2]]
  foreach span [lsort -integer -index 0 [dict get $taken [$box yMin]]] {
    lassign $span lx ux
    set next {}
    foreach stretch $free {
      lassign $stretch start end
      if {$ux <= $start || $lx >= $end} {
        lappend next $stretch
        continue
      }
      if {$lx > $start} {
        lappend next [list $start [expr {$origin + $site * int(floor(double($lx - $origin) / $site))}]]
      }
      if {$ux < $end} {
        lappend next [list [expr {$origin + $site * int(ceil(double($ux - $origin) / $site))}] $end]
      }
    }
    set free $next
  }
  set kept {}
  foreach stretch $free {
    if {[lindex $stretch 1] > [lindex $stretch 0]} {
      lappend kept $stretch
    }
  }
  return $kept
}

proc spare_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

# spot of each group: the free site nearest the tile's centre on a run of at least flow(spare_span)
set span [expr {round($flow(spare_span) * $spare_dbu)}]
set spots {}
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {round([$core xMin] + $column * $tile_width)}]
    set x2 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set y1 [expr {round($band_low + $row_index * $tile_height)}]
    set y2 [expr {round($band_low + ($row_index + 1) * $tile_height)}]
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < $y1 || [$box yMax] > $y2} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach stretch [spare_free $row $x1 $x2] {
        lassign $stretch start end
        if {$end - $start < $span} {
          continue
        }
        set x [expr {min(max($centre_x, $start + $span / 2), $end - $span / 2)}]
        set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {![llength $best] || $gap < [lindex $best 0]} {
          set best [list $gap $x $y]
        }
      }
    }
    if {![llength $best]} {
      error "spares: tile spare_${column}_${row_index} has no free run of $flow(spare_span) um"
    }
    dict set spots [list $column $row_index] [list [lindex $best 1] [lindex $best 2] $y1 $y2]
  }
}

# load of each tile from global placement: registers and logic cells by their centres
set registers {}
set tile_registers [dict create]
set tile_logic [dict create]
foreach key [dict keys $spots] {
  dict set tile_registers $key 0
  dict set tile_logic $key 0
}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tech(tap) || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [tile_of $x $y]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers [list $x $y]
    dict incr tile_registers $key
  } else {
    dict incr tile_logic $key
  }
}

# merge cells: every register asks for a change of flow(spare_change) registers at its place, with the margin of
# flow(spare_merges), shared equally by the groups within reach; a group holds the largest share asked of it.
# The reach is cut by the span of a group, since its cells stand around the spot
set reach [expr {($flow(spare_reach) - $flow(spare_span)) * $spare_dbu}]
set merges [dict create]
set fewest [dict create]
foreach key [dict keys $spots] {
  dict set merges $key 0
  dict set fewest $key 0
}
# only registers with a change's worth of others around them ask: those whose bucket of flow(spare_bucket) um and
# the eight around it hold at least flow(spare_change) registers
set bucket [expr {$flow(spare_bucket) * $spare_dbu}]
set buckets [dict create]
foreach register $registers {
  lassign $register x y
  dict incr buckets [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]]
}
set beyond 0
set asking 0
foreach register $registers {
  lassign $register x y
  set column [expr {int($x / $bucket)}]
  set row [expr {int($y / $bucket)}]
  set around 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $buckets $key]} {
        incr around [dict get $buckets $key]
      }
    }
  }
  if {$around < $flow(spare_change)} {
    continue
  }
  incr asking
  set within {}
  dict for {key spot} $spots {
    if {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]) <= $reach} {
      lappend within $key
    }
  }
  if {![llength $within]} {
    incr beyond
    continue
  }
  set share [expr {int(ceil(double($flow(spare_merges)) / [llength $within]))}]
  foreach key $within {
    if {$share > [dict get $merges $key]} {
      dict set merges $key $share
      dict set fewest $key [llength $within]
    }
  }
}

# mix of a group
# the merges are AO22, which takes the value, and XOR2 with a NOR2 term, which takes its complement; AOI22 and the
# NAND2 pair also need the complement of the old next state, which the logic seldom holds as a net of its own
proc group_mix {merge_count register_count logic_count} {
  global flow
  set and_or [expr {int(ceil($merge_count * 2 / 3.0))}]
  set exclusive [expr {$merge_count - $and_or}]
  set drives [expr {int(ceil(double($logic_count) / $flow(spare_logic_per_drive)))}]
  set flops [expr {int(ceil(double($register_count) / $flow(spare_registers_per_flop)))}]
  set mix [dict create AO22x1_ASAP7_75t_L $and_or XOR2x1_ASAP7_75t_L $exclusive NOR2x1_ASAP7_75t_L $exclusive]
  foreach {master count} $flow(spare_base) {
    dict incr mix $master $count
  }
  dict incr mix BUFx4_ASAP7_75t_L $drives
  dict incr mix INVx2_ASAP7_75t_L $drives
  dict incr mix DFFASRHQNx1_ASAP7_75t_L $flops
  set kept [dict create]
  dict for {master count} $mix {
    if {$count > 0} {
      dict set kept $master $count
    }
  }
  return $kept
}

# sites for the cells of a group on runs from x1 to x2 of the tile's rows nearest y, or none if they do not fit
proc place_group {cells x1 x2 y tile_low tile_high} {
  global rows taken
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= $tile_low && [$box yMax] <= $tile_high} {
      lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
  }
  set centre_x [expr {($x1 + $x2) / 2}]
  set left $cells
  set places {}
  set runs {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    foreach stretch [spare_free $row $x1 $x2] {
      lassign $stretch start end
      set fit {}
      foreach master $left {
        if {[spare_width [concat $fit [list $master]]] > $end - $start} {
          break
        }
        lappend fit $master
      }
      if {![llength $fit]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set width [spare_width $fit]
      set x [expr {min(max($centre_x - $width / 2, $start), $end - $width)}]
      set x [expr {$start + $site * int(floor(double($x - $start) / $site))}]
      lappend runs [list [[$row getBBox] yMin] $x [expr {$x + $width}]]
      foreach master $fit {
        lappend places [list $master $row $x]
        incr x [$master getWidth]
      }
      set left [lrange $left [llength $fit] end]
      if {![llength $left]} {
        break
      }
    }
    if {![llength $left]} {
      break
    }
  }
  if {[llength $left]} {
    return {}
  }
  foreach run $runs {
    lassign $run row_y start end
    dict lappend taken $row_y [list $start $end]
  }
  return $places
}

set tie_low [$spare_db findMaster [lindex $tech(tie_low) 0]]
set tie_high [$spare_db findMaster [lindex $tech(tie_high) 0]]

# groups
# each group fills short runs of the rows nearest its spot, so that its cells stay near it; a group too large
# for the runs of its tile takes wider runs
set report_groups {}
set spare_count 0
set spare_area 0.0
set totals [dict create]
dict for {key spot} $spots {
  lassign $key column row_index
  lassign $spot centre_x centre_y tile_low tile_high
  set group "spare_${column}_${row_index}"
  set mix [group_mix [dict get $merges $key] [dict get $tile_registers $key] [dict get $tile_logic $key]]
  set members {}
  dict for {master_name count} $mix {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members $master
    }
    dict incr totals $master_name $count
  }
  set group_cells [concat [list $tie_low $tie_high] $members]

  set places {}
  set window $span
  while {![llength $places]} {
    set x1 [expr {max([$core xMin], $centre_x - $window / 2)}]
    set x2 [expr {min([$core xMax], $centre_x + $window / 2)}]
    set places [place_group $group_cells $x1 $x2 $centre_y $tile_low $tile_high]
    if {![llength $places] && $x1 == [$core xMin] && $x2 == [$core xMax]} {
      error "spares: tile $group has no room for its [llength $group_cells] cells"
    }
    set window [expr {$window + $span}]
  }

  # cells, with the first two as the group's ties
  set low [odb::dbNet_create $spare_block "${group}_low"]
  set high [odb::dbNet_create $spare_block "${group}_high"]
  set index 0
  set farthest 0
  foreach place $places {
    lassign $place master row x
    if {$index == 0} {
      set name "${group}_tie_low"
    } elseif {$index == 1} {
      set name "${group}_tie_high"
    } else {
      set name [format "%s_%02d" $group [expr {$index - 2}]]
    }
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$index == 0} {
          $iterm connect $low
        } elseif {$index == 1} {
          $iterm connect $high
        }
      } elseif {$pin in $flow(spare_high_pins)} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    # a spare flip-flop under dont_touch stops the tree builder, so only its placement holds it
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    set box [$inst getBBox]
    set farthest [expr {max($farthest, abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + \
      abs(([$box yMin] + [$box yMax]) / 2 - $centre_y))}]
    incr index
    if {$index > 2} {
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
    }
  }
  set mix_text {}
  dict for {master_name count} $mix {
    lappend mix_text $master_name $count
  }
  lappend report_groups [list $group [format %.3f [expr {$centre_x / double($spare_dbu)}]] \
    [format %.3f [expr {$centre_y / double($spare_dbu)}]] [dict get $tile_registers $key] [dict get $tile_logic $key] \
    [dict get $fewest $key] [dict get $merges $key] [format %.2f [expr {$farthest / double($spare_dbu)}]] $mix_text]
}

# record
set logic_area 0.0
set memory_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {![string match spare_* [$inst getName]] && [$master getName] ne $tech(tap)} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($spare_dbu * $spare_dbu)}]
set report [open $build/reports/spares.txt w]
puts $report "tile_um [format %.3f [expr {$tile_width / $spare_dbu}]] x [format %.3f [expr {$tile_height / $spare_dbu}]]"
puts $report "band_um [format %.3f [expr {$band_low / double($spare_dbu)}]] to [format %.3f [expr {$band_high / double($spare_dbu)}]]"
puts $report "groups [llength $report_groups] ($columns x $tile_rows)"
puts $report "spares $spare_count"
puts $report "spare_area_um2 [format %.2f $spare_area]"
puts $report "ties [expr {2 * [llength $report_groups]}]"
puts $report "registers [llength $registers]"
puts $report "registers_asking $asking"
puts $report "registers_beyond_reach $beyond"
puts $report "utilization_without_spares [format %.4f [expr {($logic_area + $memory_area) / $core_area}]]"
puts $report "utilization_with_spares [format %.4f [expr {($logic_area + $memory_area + $spare_area) / $core_area}]]"
dict for {master_name count} $totals {
  puts $report "master $master_name $count"
}
puts $report "# group x_um y_um registers logic fewest_groups merges farthest_um"
foreach entry $report_groups {
  puts $report "group [join [lrange $entry 0 end-1] { }]"
}
foreach entry $report_groups {
  puts $report "mix [lindex $entry 0] [join [lindex $entry end] { }]"
}
close $report
stage_log "spares: $spare_count cells in [llength $report_groups] groups, [format %.1f $spare_area] um2, $asking of [llength $registers] registers at places of a change, $beyond of those beyond the reach of every group"
