source [file join [file dirname [file normalize [info script]]] common.tcl]

set view $::env(FLOW_VIEW)
set views $::env(FLOW_VIEWS)
file mkdir $views
set top $::env(FLOW_TOP)
set database $build/final.odb
if {![file isfile $database]} {
  error "views: no final layout $database"
}

# abstract, netlist and constraints of both modes
if {$view eq "abstract"} {
  read_libraries
  read_db $database
  set abstract_raw $build/reports/views_abstract_raw.lef
  write_abstract_lef -bloat_occupied_layers $abstract_raw

  # the chip's straps land on the M9 supply pins, so M9 carries no obstruction beside them
  set handle [open $abstract_raw r]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set skip 0
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\M} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M9"}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set handle [open $views/$top.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle

  # the netlist serves timing and simulation at the chip, so it leaves out the cells without logic
  write_verilog -remove_cells [concat $tech(fillers) [list $tech(tap)]] $views/$top.v

  # the reference pins of the port budgets are chosen on the extracted wires at both corners
  set_parasitics
  extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
  set ::clock_tree_built 1
  read_constraints
  # the driving cells go without their library's name, so that a session of either corner finds them
  foreach mode {func shift} {
    write_sdc -mode $mode -digits 4 $views/${top}_$mode.sdc
    set handle [open $views/${top}_$mode.sdc r]
    set constraints [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
    set handle [open $views/${top}_$mode.sdc w]
    puts -nonewline $handle $constraints
    close $handle
  }
  stage_log "views: abstract, netlist and constraints written"
  exit
}

if {$view ni {slow fast}} {
  error "views: unknown view $view"
}

# one corner in the session, so that no other corner's delays reach the model
foreach lib [concat $tech(libs,$view) [list $tech(memory_lib)]] {
  read_liberty $lib
}
read_db $database

# parasitics
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $views/${top}_$view.spef
read_spef $views/${top}_$view.spef

# functional constraints of the built tree, without the driving cells, which would otherwise enter every arc
set handle [open $::env(FLOW_SDC) r]
set constraints [read $handle]
close $handle
set dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints "" constraints]
set undriven $build/reports/views_undriven.sdc
set handle [open $undriven w]
puts -nonewline $handle $constraints
close $handle
stage_log "views: $dropped driving cell lines left out of the constraints"
set ::clock_tree_built 1
set ::env(FECD_MODE) func
read_sdc $undriven

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib
stage_log "views: $view timing model and parasitics written"
