source [file join [file dirname [file normalize [info script]]] common.tcl]

# setup slack of each changed register's D pin on the base layout, extracted, at the slow corner
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)
set_parasitics
apply_dont_use
read_constraints
extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing

set registers [open $::env(ECO_REGISTERS)]
set out [open $::env(ECO_SLACKS) w]
while {[gets $registers name] >= 0} {
  set paths [find_timing_paths -path_delay max -to [get_pins "$name/D"] -group_path_count 1]
  if {![llength $paths]} {
    error "eco slacks: no path to $name/D"
  }
  puts $out [format "%s\t%.1f" $name [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $out
close $registers
