source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage cts 1
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# global routing, and repair on its wires
# setup repair here must leave alone the cells of paths that meet, since resizing them for area
# cost the clock tree stage's endpoints up to 40 ps; the hooks add the layout tool's option for that
set flow(route_setup_options) {}
hook pre_route
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $flow(setup_margin,route) {*}$flow(route_setup_options)
repair_timing -hold -hold_margin $flow(hold_margin)
repair_test_inputs scan_en
detailed_placement
global_route -end_incremental
report_stage global_route

# fill goes in ahead of the router, since decap cells placed after it can break spacing to its wires
filler_placement $tech(fillers)
global_connect

# detailed routing, clock nets first so that their shape does not follow the signal routes; the hooks
# give them a length bound, which the router takes as the reason to route them first
hook clock_routes
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
hook route
check_placement
save_stage routed
write_def $build/routed.def

# timing on extracted wires
extract_parasitics -ext_model_file $tech(rcx_rules) -for_timing
report_stage routed
