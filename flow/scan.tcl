proc scan_master_of {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the twin has more pins, so it replaces the flip-flop under the same name
proc scan_replace {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  return $new
}

# every flip-flop but the reset synchronizers' becomes its scan twin; the twin keeps
# the name, the clock, the data and the inverted output, and shifts while SE is high
proc scan_swap_flops {report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_net_of_port scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
      continue
    }
    set twin_name [scan_master_of $name]
    if {$twin_name eq ""} {
      if {[string match DFFASRHQN* $name] && [regexp {\.stage[12]\$} [$inst getName]]} {
        lappend kept [$inst getName]
        continue
      }
      error "scan: [$inst getName] ($name) has no scan twin and is no reset synchronizer"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no master $twin_name"
    }
    set inst [scan_replace $inst $twin]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set report [open $report_file w]
  puts $report "swapped $swapped"
  puts $report "kept [llength $kept]"
  foreach name [lsort $kept] {
    puts $report "kept $name"
  }
  close $report
  stage_log "scan: $swapped flip-flops swapped, [llength $kept] reset synchronizer flip-flops kept"
}

# the clock port that reaches a clock pin, through buffers, inverters and clock gates
proc scan_clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# position along a Hilbert curve of 2^order cells a side
proc scan_hilbert {order x y} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

# units of one or two flip-flops: a synchronizer's first stage travels with its
# second, so that no chain ends on a first stage and each first stage feeds only its second
proc scan_units {insts} {
  set by_name {}
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set units {}
  set taken {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[regexp {^(.*)\.stage1(.*)$} $name -> prefix suffix]} {
      set second_name "${prefix}.stage2${suffix}"
      if {![dict exists $by_name $second_name]} {
        error "scan: $name has no second stage $second_name among the scan flip-flops"
      }
      lappend units [list $inst [dict get $by_name $second_name]]
      dict set taken $name 1
      dict set taken $second_name 1
    } elseif {[regexp {^(.*)\.stage2(.*)$} $name -> prefix suffix] && [dict exists $by_name "${prefix}.stage1${suffix}"]} {
      continue
    } else {
      lappend units [list $inst]
      dict set taken $name 1
    }
  }
  return $units
}

# a point's place along the Hilbert curve over the die
proc scan_key {x y} {
  set die [[ord::get_db_block] getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set order 10
  set size [expr {1 << $order}]
  set column [expr {min($size - 1, int(double($x - [$die xMin]) / $span * $size))}]
  set row [expr {min($size - 1, int(double($y - [$die yMin]) / $span * $size))}]
  return [scan_hilbert $order $column $row]
}

proc scan_order {units} {
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    lappend keyed [list [scan_key [$box xCenter] [$box yCenter]] $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# units grouped by the net at their clock pins, the groups in the order of their centres and the units
# in place order within each group
proc scan_order_by_clock {units} {
  set members {}
  foreach unit $units {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend members [$net getName] $unit
  }
  set keyed {}
  dict for {net group} $members {
    set x 0.0
    set y 0.0
    foreach unit $group {
      set box [[lindex $unit 0] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set count [llength $group]
    lappend keyed [list [scan_key [expr {round($x / $count)}] [expr {round($y / $count)}]] [scan_order $group]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# consecutive units into chains of nearly equal length
proc scan_split {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set filled 0
  set index 0
  foreach unit $units {
    set target [expr {double($total) * ($index + 1) / $count}]
    if {[llength $chain] && $filled + [llength $unit] / 2.0 > $target && $index < $count - 1} {
      lappend chains $chain
      set chain {}
      incr index
    }
    lappend chain {*}$unit
    incr filled [llength $unit]
  }
  lappend chains $chain
  if {[llength $chains] != $count} {
    error "scan: made [llength $chains] chains of $count"
  }
  return $chains
}

# legalization moves the new cells to free sites later; repair must not take them out again
proc scan_place_near {inst box} {
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# scan flip-flops by clock port, and the chain numbers of each port
proc scan_domains {chain_count host_chains} {
  set domains {clk_core {} clk_host {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_clock_domain [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
      error "scan: [$inst getName] is clocked from '$domain'"
    }
    dict lappend domains $domain $inst
  }
  set core_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain ni $host_chains} {
      lappend core_chains $chain
    }
  }
  list $domains [list clk_core $core_chains clk_host $host_chains]
}

proc scan_stitch {chain_count host_chains report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [scan_domains $chain_count $host_chains] domains plan

  set and_master [$db findMaster AND2x2_ASAP7_75t_L]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set test_mode [scan_net_of_port test_mode]
  set report [open $report_file w]
  puts $report "chain\tdomain\tlength\tfirst\tlast"
  set listing [open [file rootname $report_file].tsv w]
  puts $listing "chain\tdomain\tposition\tinstance"
  foreach {domain numbers} $plan {
    set units [scan_order [scan_units [dict get $domains $domain]]]
    set chains [scan_split $units [llength $numbers]]
    foreach number $numbers flops $chains {
      # each scan port gets a buffer of its own, as every port that switches does
      set port_net [scan_net_of_port "scan_in\[$number\]"]
      set previous [odb::dbNet_create $block "scan_in_${number}_buffered"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$number"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $previous
      scan_place_near $buffer [[lindex $flops 0] getBBox]
      set position 0
      foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
        puts $listing "$number\t$domain\t$position\t[$inst getName]"
        incr position
      }

      # scan_out reads 0 outside test mode
      set port [$block findBTerm "scan_out\[$number\]"]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
      }
      set out_net [odb::dbNet_create $block "scan_out_${number}_net"]
      set gated_net [odb::dbNet_create $block "scan_out_${number}_gated"]
      $port connect $out_net
      set gate [odb::dbInst_create $block $and_master "scan_out_gate_$number"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect $gated_net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $out_net
      scan_place_near $gate [[lindex $flops end] getBBox]
      scan_place_near $buffer [[lindex $flops end] getBBox]
      puts $report "$number\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
  }
  close $listing
  close $report

  # constant drivers that only scan_out had; the spare cells' open outputs are kept under dont_touch
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {(![string match TIE* $master_name] && ![string match BUF* $master_name]) || [$inst isDoNotTouch]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {!$loaded} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
  stage_log "scan: stitched $chain_count chains"
}

# once the tree is built, the chains are stitched again with the flip-flops of each last clock net in a
# row, because a link between two clock nets needed a hold buffer in 54% of cases and a link within one
# net in under 1% (run 11)
proc scan_restitch {chain_count host_chains report_file} {
  set block [ord::get_db_block]
  lassign [scan_domains $chain_count $host_chains] domains plan

  # every scan input comes free first
  foreach domain [dict keys $domains] {
    foreach inst [dict get $domains $domain] {
      [$inst findITerm SI] disconnect
    }
  }
  for {set number 0} {$number < $chain_count} {incr number} {
    set gate [$block findInst "scan_out_gate_$number"]
    $gate setDoNotTouch 0
    [$gate findITerm A] disconnect
  }

  set report [open $report_file w]
  puts $report "chain\tdomain\tlength\tfirst\tlast"
  set listing [open [file rootname $report_file].tsv w]
  puts $listing "chain\tdomain\tposition\tinstance"
  set links 0
  foreach {domain numbers} $plan {
    set units [scan_order_by_clock [scan_units [dict get $domains $domain]]]
    set chains [scan_split $units [llength $numbers]]
    foreach number $numbers flops $chains {
      set input [$block findInst "scan_in_buffer_$number"]
      set previous [[$input findITerm Y] getNet]
      scan_place_near $input [[lindex $flops 0] getBBox]
      set clock ""
      set position 0
      foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
        set net [[$inst findITerm CLK] getNet]
        if {$position > 0 && $net ne $clock} {
          incr links
        }
        set clock $net
        puts $listing "$number\t$domain\t$position\t[$inst getName]"
        incr position
      }
      set gate [$block findInst "scan_out_gate_$number"]
      [$gate findITerm A] connect $previous
      scan_place_near $gate [[lindex $flops end] getBBox]
      scan_place_near [$block findInst "scan_out_buffer_$number"] [[lindex $flops end] getBBox]
      puts $report "$number\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
  }
  close $listing
  close $report

  # buffers that only the old links used
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  stage_log "scan: chains stitched again by clock net, $links links between clock nets, $removed buffers of the old links removed"
}
