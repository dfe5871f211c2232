set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# units by the hierarchical names of their registers and clock gates; only the ingress and the egress get
# a region, but every unit seeds the walk below, so that logic that other units also read stays free
set unit_prefixes {
  u_ingress.                             ingress
  u_crossbar.                            crossbar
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

# the band between the bank rows
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set band_low -1e9
set band_high 1e9
foreach inst [$block getInsts] {
  if {![regexp {u_bank_(\d+)\.u_ram$} [$inst getName] -> number]} {
    continue
  }
  set box [$inst getBBox]
  if {[scan $number %d] % 2 == 0} {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  } else {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
  }
}
set band_low [expr {$band_low + $flow(macro_halo)}]
set band_high [expr {$band_high - $flow(macro_halo)}]

# the ingress and the egress hold the ends of the band beside their pins, each sized for its cells at one
# density; the other units are placed by timing, which puts each lane register between the two engines
# that it feeds and each bank read select where its banks' reads converge (doc/floorplan.rst, Unit placement)
proc unit_area {unit} {
  return [expr {[dict exists $::unit_area $unit] ? [dict get $::unit_area $unit] : 0.0}]
}

set density $flow(region_density)
set band [expr {$band_high - $band_low}]
set west_ux [expr {$core_lx + max($flow(region_min_width), [unit_area ingress] / $density / $band)}]
set east_lx [expr {$core_ux - max($flow(region_min_width), [unit_area egress] / $density / $band)}]
set regions [dict create \
  ingress [list [list $core_lx $band_low $west_ux $band_high]] \
  egress  [list [list $east_lx $band_low $core_ux $band_high]]]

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
