source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage cts 1
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

set pictures $build/pictures
file mkdir $pictures
set block [ord::get_db_block]
set db_tech [ord::get_db_tech]
lassign [split $flow(signal_layers) -] bottom_layer top_layer
set bottom_level [[$db_tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$db_tech findLayer $top_layer] getRoutingLevel]
set layers {}
foreach layer [$db_tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $bottom_level && $level <= $top_level} {
    lappend layers $layer
  }
}

proc write_gcells {file} {
  global block layers
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "congestion: the router left no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set handle [open $file w]
  puts $handle "grid_x [$grid getGridX]"
  puts $handle "grid_y [$grid getGridY]"
  puts $handle "layers [lmap layer $layers {$layer getName}]"
  for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
      set line "$x $y"
      foreach layer $layers {
        append line " [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]"
      }
      puts $handle $line
    }
  }
  close $handle
}

# the router counts blocked tracks as used, so a first pass that routes no net gives the blockage alone
global_route -skip_large_fanout_nets 0
write_gcells $pictures/gcells_blocked.txt

# the fanout limit is kept from the last call, so the full route lifts it again
global_route -skip_large_fanout_nets 1000000 -congestion_report_file $pictures/congestion.rpt
write_gcells $pictures/gcells_routed.txt

set die [$block getDieArea]
set handle [open $pictures/gcells_macros.txt w]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
