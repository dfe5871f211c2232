source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_libraries
read_technology
set stage routed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
read_db $build/$stage.odb

set block [ord::get_db_block]
set out [open $::env(CHECK_OUTPUT) w]

# macros inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts $out "macro_outside [$inst getName]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts $out "macro_off_grid [$inst getName]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $out "macro_not_fixed [$inst getName] [$inst getPlacementStatus]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $out "macro_overlap [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}

# every supply pin on a supply net of its kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "supply_open [$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $type} {
      puts $out "supply_wrong [$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
    }
  }
}

# every signal net with more than one pin carries wire
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $out "unrouted [$net getName]"
  } else {
    incr routed
  }
}
puts $out "routed_nets $routed"
close $out
