source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir scan.tcl]

read_libraries
read_technology
read_verilog $::env(FLOW_NETLIST)
link_design thames_fecd
set_parasitics
apply_dont_use
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# scan flip-flops
scan_swap_flops $build/reports/scan_swap.txt

# core size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $tech(site)]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set memory_master [[lindex $macros 0] getMaster]
set macro_width [um [$memory_master getWidth]]
set macro_height [um [$memory_master getHeight]]

# the outline holds the cells and memories at the target utilization, near the target
# aspect, and wide enough for six facing pairs of banks and a clock entry along each long edge
set core_area [expr {($cell_area + $macro_area) / $flow(utilization)}]
set wall [expr {12 * $macro_width + 7 * $flow(pin_channel)}]
set core_width [expr {max(sqrt($core_area * $flow(aspect)), $wall)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
# the height is a whole number of M4 pitches too, so that the pins of the north banks fall on tracks
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set row_step [expr {$m4_pitch / [gcd [$site getHeight] $m4_pitch]}]
set rows [expr {$row_step * round($core_area / $core_width / $row_height / $row_step)}]
set core_height [expr {$rows * $row_height}]
set margin $flow(core_margin)
initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech(tracks)

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# memories
# banks of even residue along the north edge and odd residue along the south edge, each
# edge in two halves whose banks share the read lanes; the flag banks sit in the middle band
set banks {}
set flags {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $tech(memory)} {
    error "floorplan: unexpected macro [$inst getName]"
  }
  if {[regexp {u_bank_(\d+)\.u_ram$} [$inst getName] -> number]} {
    dict set banks [scan $number %d] $inst
  } elseif {[regexp {u_flag_(\d)\.u_ram$} [$inst getName] -> number]} {
    dict set flags $number $inst
  } else {
    error "floorplan: memory [$inst getName] is neither a data bank nor a flag bank"
  }
}
if {[dict size $banks] != 24 || [dict size $flags] != 3} {
  error "floorplan: found [dict size $banks] data banks and [dict size $flags] flag banks"
}

set m5_pitch [um [[[ord::get_db_tech] findLayer M5] getPitch]]
# seven channels of one width share what the banks leave: six pin channels, and the clock entry at
# the southwest corner, where the south row starts
set channel [expr {floor(($core_ux - $core_lx - 12 * ($macro_width + $m5_pitch) - 6 * $flow(macro_back_gap)) / 7.0 / $site_width) * $site_width}]
set pair_width [expr {2 * $macro_width + $channel}]

proc edge_order {residues} {
  set order {}
  foreach half [list [lrange $residues 0 1] [lrange $residues 2 3]] {
    foreach group {0 1 2} {
      foreach residue $half {
        lappend order [expr {8 * $group + $residue}]
      }
    }
  }
  return $order
}

proc snap {value step} {
  return [expr {floor($value / $step + 0.5) * $step}]
}

set placed {}
# the first track of a layer at or above a place, and the pitch
proc track_after {layer value axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  return [list [expr {$origin + $step * int(ceil(double($value - $origin) / $step))}] $step]
}

# a memory's pins reach the router only where an M5 track crosses them and an M4 track runs along them,
# so each memory moves right to the first place where its pins meet both
proc put_macro {inst x y orient} {
  global placed
  set master [$inst getMaster]
  set box [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry]
  set pin_box [lindex $box 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient eq "MY"} {
    set pin_x [expr {[$master getWidth] - $pin_x}]
  }
  set x_dbu [dbu $x]
  lassign [track_after M5 [expr {$x_dbu + $pin_x}] x] track
  set x_dbu [expr {$track - $pin_x}]
  lassign [track_after M4 [expr {[dbu $y] + $pin_y}] y] track step
  if {$track != [dbu $y] + $pin_y} {
    error "floorplan: the pins of [$inst getName] at y $y miss the M4 tracks"
  }
  set x [um $x_dbu]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed [list $name $x $y $orient]
  return [expr {$x + [um [$master getWidth]]}]
}

# six facing pairs per edge from a west start, with the pins of each pair in the channel between them
proc place_edge {order x y} {
  global banks channel
  set channels {}
  for {set pair 0} {$pair < 6} {incr pair} {
    set left [dict get $banks [lindex $order [expr {2 * $pair}]]]
    set right [dict get $banks [lindex $order [expr {2 * $pair + 1}]]]
    set mouth_start [put_macro $left $x $y MY]
    set x [put_macro $right [expr {$mouth_start + $channel}] $y R0]
    lappend channels [list $mouth_start [expr {$x - $::macro_width}]]
    set x [expr {$x + $::flow(macro_back_gap)}]
  }
  return $channels
}

set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly
set north_channels [place_edge [edge_order {0 4 2 6}] $core_lx $north_y]
set south_channels [place_edge [edge_order {1 5 3 7}] [expr {$core_lx + $channel}] $south_y]

set middle_y [snap [expr {($core_ly + $core_uy - $macro_height) / 2.0}] [expr {$row_height * $row_step}]]
set middle_x [snap [expr {($core_lx + $core_ux) / 2.0 - $pair_width / 2.0 - $macro_width / 2.0}] $site_width]
set flag_0_end [put_macro [dict get $flags 0] $middle_x $middle_y MY]
set flag_1_end [put_macro [dict get $flags 1] [expr {$flag_0_end + $channel}] $middle_y R0]
set flag_2_end [put_macro [dict get $flags 2] [expr {$flag_1_end + $flow(macro_back_gap)}] $middle_y MY]
set middle_channels [list \
  [list $flag_0_end [expr {$flag_1_end - $macro_width}]] \
  [list $flag_2_end [expr {$flag_2_end + $channel / 2.0}]]]

# taps
# narrow rows in the pin channels get taps too, since hold buffers go there
tapcell -distance $flow(tap_distance) -tapcell_master $tech(tap) -endcap_master $tech(tap) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo) -row_min_width $flow(min_row_width)

# keep the placer out of the pin channels; legalization and repair may still use them
set mouth $flow(channel_mouth)
foreach span $north_channels {
  create_blockage -soft -region [list [lindex $span 0] [expr {$north_y - $mouth}] [lindex $span 1] $core_uy]
}
foreach span $south_channels {
  create_blockage -soft -region [list [lindex $span 0] $core_ly [lindex $span 1] [expr {$south_y + $macro_height + $mouth}]]
}
foreach span $middle_channels {
  create_blockage -soft -region [list [lindex $span 0] [expr {$middle_y - $mouth}] [lindex $span 1] [expr {$middle_y + $macro_height + $mouth}]]
}

# pins
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
# the banks fill both long edges, so side pins go between the walls and bottom pins
# go over the banks, where they reach the core on M5
set wall_low [expr {$core_ly + $macro_height + $flow(macro_halo)}]
set wall_high [expr {$core_uy - $macro_height - $flow(macro_halo)}]

# clk_core enters at the southwest corner, in the channel west of the south banks
lassign [track_after M4 [dbu [expr {$core_ly + $flow(clock_entry)}]] y] entry_track
place_pin -pin_name clk_core -layer M4 -location [list 0 [um $entry_track]] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {ing_* rst_core_n}] -region left:[expr {$wall_low + 2.0}]-$wall_high
set_io_pin_constraint -pin_names [port_names {egr_* clk_host rst_host_n}] -region right:$wall_low-$wall_high
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# record
set report [open $build/reports/floorplan.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $core_width] x [format %.3f $core_height]"
set die [$block getDieArea]
puts $report "die_um [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]]"
puts $report "utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
foreach entry $placed {
  puts $report "macro $entry"
}
close $report

hook floorplan
save_stage floorplan
