set timing_scripts [file dirname [file normalize [info script]]]
set misses 0
set report ""

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# report lines go to the terminal and to the check's report file
proc say {text} {
  puts $text
  if {$::report ne ""} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
  }
}

proc verdict {pass text} {
  if {$pass} {
    say "PASS: $text"
  } else {
    say "FAIL: $text"
    incr ::misses
  }
}

# a database by its place in the build folder, since the build folder itself lies anywhere
proc database_label {path} {
  set name [file join {*}[lrange [file split $path] end-1 end]]
  return "the build's $name of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}

# flow settings and procedures, the scratch folder and the thread count
proc timing_setup {name} {
  global timing_scripts scratch
  need_env FLOW_TECHNOLOGY
  need_env FLOW_SDC
  set scratch [need_env FLOW_BUILD]
  file mkdir $scratch
  set ::report [file join $scratch $name.txt]
  file delete $::report
  uplevel #0 [list source [file join $timing_scripts .. flow common.tcl]]
  if {[info exists ::env(TIMING_SETTINGS)]} {
    uplevel #0 [list source [need_file $::env(TIMING_SETTINGS)]]
  }
  set threads 4
  if {[info exists ::env(TIMING_THREADS)]} {
    set threads $::env(TIMING_THREADS)
  }
  set_thread_count $threads
}

# a check that cannot run fails like a miss
proc run {name body} {
  if {[catch {
    timing_setup $name
    uplevel #0 $body
  } message]} {
    say "FAIL: $name could not run: $message (the log holds the details)"
    exit 1
  }
  exit [expr {$::misses > 0}]
}

proc load_design {database} {
  read_libraries
  read_db [need_file $database]
}

# constraints of the built clock tree, read once the parasitics are in place since the port budgets pick
# their reference register by its clock arrival
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
}

# the routed layout's extraction, which scripts/extract_routed writes in a session of its own, since
# estimates made after an extraction in the same session need not follow the wire values
proc extracted_parasitics {} {
  set spef [need_file [need_env TIMING_SPEF]]
  read_spef $spef
  check_annotation
  return $spef
}

# drivers without parasitics are allowed only where their net has no load
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no count in the parasitic annotation report"
  }
  if {$partial > 0} {
    error "$partial drivers are only partly annotated"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unparsed line in the parasitic annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded nets have no parasitics, such as the one driven by [lindex $loaded 0]"
  }
  return $count
}

# {net {capacitance_fF resistance_kohm}} from a SPEF, wire values only
proc spef_totals {file} {
  set handle [open [need_file $file] r]
  set data [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $data -> cap_value cap_unit] ||
      ![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $data -> res_value res_unit]} {
    error "$file has no units"
  }
  set cap_units {PF 1e3 FF 1.0}
  set res_units {OHM 1e-3 KOHM 1.0}
  if {![dict exists $cap_units [string toupper $cap_unit]] || ![dict exists $res_units [string toupper $res_unit]]} {
    error "$file has units $cap_unit and $res_unit"
  }
  set cap_scale [expr {$cap_value * [dict get $cap_units [string toupper $cap_unit]]}]
  set res_scale [expr {$res_value * [dict get $res_units [string toupper $res_unit]]}]

  set first [string first "\n*D_NET " $data]
  if {$first < 0} {
    error "$file has no nets"
  }
  set names {}
  set start [string first "\n*NAME_MAP" $data]
  if {$start >= 0} {
    set stop [string first "\n*PORTS" $data $start]
    if {$stop < 0 || $stop > $first} {
      set stop $first
    }
    foreach line [split [string range $data $start+10 $stop] "\n"] {
      if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ ""} $name]
      } elseif {[string trim $line] ne ""} {
        error "unparsed name in $file: $line"
      }
    }
  }

  set totals {}
  set at $first
  while {$at >= 0} {
    set next [string first "\n*D_NET " $data $at+1]
    set end [expr {$next < 0 ? [string length $data] : $next}]
    set line_end [string first "\n" $data $at+1]
    set head [string range $data $at+8 $line_end-1]
    if {![regexp {^(\S+)\s+(\S+)$} $head -> net cap] || ![string is double -strict $cap]} {
      error "unparsed net header in $file: *D_NET $head"
    }
    set close [string first "\n*END" $data $at]
    if {$close < 0 || $close > $end} {
      error "net $net in $file has no end"
    }
    set res 0.0
    set res_at [string first "\n*RES" $data $at]
    if {$res_at >= 0 && $res_at < $close} {
      set resistors [string range $data $res_at+5 $close]
      if {[llength $resistors] % 4} {
        error "unparsed resistor of net $net in $file"
      }
      foreach {index from to value} $resistors {
        if {![string is double -strict $value]} {
          error "unparsed resistor of net $net in $file: $index $from $to $value"
        }
        set res [expr {$res + $value}]
      }
    }
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set totals $net [list [expr {$cap * $cap_scale}] [expr {$res * $res_scale}]]
    set at $next
  }
  return $totals
}

# estimate parasitics and return the totals; every scene gets the same wires, so the slow file serves
proc estimate_totals {mode name} {
  global scratch
  set spef [file join $scratch $name.spef]
  estimate_parasitics -$mode -spef_file $spef
  set files [glob -nocomplain [file rootname $spef]_*.spef]
  set slow [lsearch -inline -all -regexp $files {_slow(_func)?\.spef$}]
  if {[llength $slow]} {
    set chosen [lindex $slow 0]
  } elseif {[file isfile $spef]} {
    set chosen $spef
  } else {
    error "estimate_parasitics wrote no $spef"
  }
  set totals [spef_totals $chosen]
  file delete {*}$files
  return $totals
}

# {net {length vias {M1 .. M7}}} of the routed wires
proc wire_lengths {} {
  global scratch
  set file [file join $scratch wire_lengths.txt]
  suppress_message GRT 240
  tee -quiet -file /dev/null [list report_wire_length -net * -detailed_route -verbose -file $file]
  set handle [open [need_file $file] r]
  set header [gets $handle]
  set columns {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set column [lsearch -exact $header ${layer}_wl]
    if {$column < 0} {
      error "no $layer column in the wire length report"
    }
    lappend columns $column
  }
  set length_column [lsearch -exact $header total_wl]
  set via_column [lsearch -exact $header #vias]
  if {$length_column < 0 || $via_column < 0} {
    error "unparsed wire length header: $header"
  }
  set lengths {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != [llength $header] || [lindex $line 0] ne "drt:"} {
      error "unparsed wire length line: $line"
    }
    set layers [lmap column $columns { lindex $line $column }]
    dict set lengths [lindex $line 1] [list [lindex $line $length_column] [lindex $line $via_column] $layers]
  }
  close $handle
  if {![dict size $lengths]} {
    error "the wire length report lists no net"
  }
  return $lengths
}

# clock nets, keyed by name
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

proc worst_setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# {endpoint slack} of every constrained setup endpoint, the worst over scenes
proc endpoint_slacks {} {
  set slacks {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9] {
    set name [get_full_name [$end endpoint]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {![dict size $slacks]} {
    error "no constrained endpoint"
  }
  return $slacks
}

proc write_slacks {file slacks} {
  set handle [open $file w]
  dict for {name slack} $slacks {
    puts $handle "$name\t[format %.2f $slack]"
  }
  close $handle
}

proc read_slacks {file} {
  set handle [open [need_file $file] r]
  set slacks {}
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "unparsed line in $file: $line"
    }
    dict set slacks {*}$fields
  }
  close $handle
  if {![dict size $slacks]} {
    error "$file lists no endpoint"
  }
  return $slacks
}

# nearest-rank percentile
proc percentile {values share} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    error "percentile of nothing"
  }
  set rank [expr {max(1, int(ceil($share / 100.0 * $count)))}]
  return [lindex $sorted [expr {min($rank, $count) - 1}]]
}

proc fraction {count total} {
  return [expr {$total ? 100.0 * $count / $total : 0.0}]
}

# {share within, median, p10, p90, count, not estimated} of estimated over extracted wire capacitance on the
# nets longer than long_net; a net that the estimate leaves out counts as outside the tolerance
proc cap_figures {estimate extracted lengths nets long_net tolerance} {
  set deviations {}
  set missing 0
  foreach net $nets {
    if {[lindex [dict get $lengths $net] 0] <= $long_net} {
      continue
    }
    if {![dict exists $extracted $net]} {
      error "the extraction lacks the routed net $net"
    }
    set actual [lindex [dict get $extracted $net] 0]
    if {$actual <= 0} {
      error "the extraction gives the routed net $net no capacitance"
    }
    if {![dict exists $estimate $net]} {
      incr missing
      continue
    }
    lappend deviations [expr {[lindex [dict get $estimate $net] 0] / $actual - 1}]
  }
  set count [expr {[llength $deviations] + $missing}]
  if {!$count} {
    error "no net is longer than $long_net um"
  }
  set within [llength [lmap deviation $deviations { expr {abs($deviation) <= $tolerance ? 1 : [continue]} }]]
  if {![llength $deviations]} {
    set deviations {0}
  }
  return [list [fraction $within $count] [percentile $deviations 50] [percentile $deviations 10] \
    [percentile $deviations 90] $count $missing]
}
