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

# occupied spans by row, from placed cells, memories with their halo, and blockages
set halo [expr {round($flow(macro_halo) * $spare_dbu)}]
set obstacles {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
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

# members of a group, in the order they are placed
set members {}
foreach {master_name count} $flow(spare_mix) {
  set master [$spare_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend members $master
  }
}
set tie_low [$spare_db findMaster [lindex $tech(tie_low) 0]]
set tie_high [$spare_db findMaster [lindex $tech(tie_high) 0]]
set group_cells [concat [list $tie_low $tie_high] $members]

proc spare_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

# groups
set report_groups {}
set spare_count 0
set spare_area 0.0
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {round([$core xMin] + $column * $tile_width)}]
    set x2 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set y1 [expr {round($band_low + $row_index * $tile_height)}]
    set y2 [expr {round($band_low + ($row_index + 1) * $tile_height)}]
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    set group "spare_${column}_${row_index}"

    # rows of the tile, nearest the centre first
    set candidates {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2} {
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
      }
    }
    set left $group_cells
    set spots {}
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
        foreach master $fit {
          lappend spots [list $master $row $x]
          incr x [$master getWidth]
        }
        set box [$row getBBox]
        dict lappend taken [$box yMin] [list [lindex $spots end-[expr {[llength $fit] - 1}] 2] $x]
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
      error "spares: tile $group has no room for [llength $left] of its [llength $group_cells] cells"
    }

    # cells, with the first two as the group's ties
    set low [odb::dbNet_create $spare_block "${group}_low"]
    set high [odb::dbNet_create $spare_block "${group}_high"]
    set index 0
    foreach spot $spots {
      lassign $spot master row x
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
      incr index
      if {$index > 2} {
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
      }
    }
    lappend report_groups [list $group [format %.3f [expr {$centre_x / double($spare_dbu)}]] \
      [format %.3f [expr {$centre_y / double($spare_dbu)}]]]
  }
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
puts $report "utilization_without_spares [format %.4f [expr {($logic_area + $memory_area) / $core_area}]]"
puts $report "utilization_with_spares [format %.4f [expr {($logic_area + $memory_area + $spare_area) / $core_area}]]"
foreach {master_name count} $flow(spare_mix) {
  puts $report "master $master_name [expr {$count * [llength $report_groups]}]"
}
foreach entry $report_groups {
  puts $report "group [join $entry { }]"
}
close $report
stage_log "spares: $spare_count cells in [llength $report_groups] groups, [format %.1f $spare_area] um2"
