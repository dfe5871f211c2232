source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir scan.tcl]

load_stage pdn
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# global placement within the unit regions, then the chains stitched by place
# the regions bind global placement alone: cells that later steps add or move may stand anywhere
hook pre_place
source [file join $flow_dir regions.tcl]
global_placement -timing_driven -routability_driven -density $flow(place_density)
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# spares sized and placed by the load of each tile; legalization moves the logic off their sites
source [file join $flow_dir spares.tcl]

scan_stitch $flow(scan_chains) $flow(scan_host_chains) $build/reports/scan_chains.txt

# electrical repair; scan_en is held by case analysis yet needs its buffer tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_tie_fanout -separation 2 [lindex $tech(tie_low) 0]/[lindex $tech(tie_low) 1]
repair_tie_fanout -separation 2 [lindex $tech(tie_high) 0]/[lindex $tech(tie_high) 1]

detailed_placement
estimate_parasitics -placement

# setup repair with the placement margin, ahead of the clock tree
repair_timing -setup -setup_margin $flow(setup_margin,place)
repair_test_inputs scan_en
detailed_placement
estimate_parasitics -placement
hook place
check_placement

report_stage placed
save_stage placed
write_def $build/placed.def
