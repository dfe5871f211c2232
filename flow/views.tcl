source [file join [file dirname [file normalize [info script]]] common.tcl]

set view $::env(FLOW_VIEW)
set views $::env(FLOW_VIEWS)
file mkdir $views
set top thames_fecd
set database $build/final.odb
if {![file isfile $database]} {
  error "views: no final layout $database"
}

# abstract and netlist
if {$view eq "abstract"} {
  read_libraries
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  # the netlist serves timing and simulation at the chip, so it leaves out the cells without logic
  write_verilog -remove_cells [concat $tech(fillers) [list $tech(tap)]] $views/$top.v
  stage_log "views: abstract and netlist written"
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
