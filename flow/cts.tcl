source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir scan.tcl]

load_stage placed
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
estimate_parasitics -placement

# memory clock gates of clk_core beside their memories
source [file join $flow_dir clock_structure.tcl]

# the tree is built and timed with the values fitted to this block's extracted clock nets
source [file join $flow_dir clock_layer_rc.tcl]
estimate_parasitics -placement

# clock tree
# both clocks take one tree each over all flip-flops and clock gates, from a BUFx16f root at the pin;
# the memories hang behind their gates on that tree, so no separate macro tree leads their clocks
# no clock net gets a wider rule: the router keeps the least width and spacing for such rules on M2 to M7,
# while the estimates price a ruled net at the rule's width, so routed trunk nets came out up to three
# times slower than the tree was balanced for
hook pre_cts
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf [lindex $tech(clock_buffers) end] \
  -max_skew $flow(clock_skew) -apply_ndr none

# chains again, now by clock net
scan_restitch $flow(scan_chains) $flow(scan_host_chains) $build/reports/scan_chains_tree.txt

# constraints again, now counted from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/reports/cts.clocks.txt
report_clock_skew -digits 1 >> $build/reports/cts.clocks.txt

# repair with the clock tree margin, then hold at every corner and in both modes
# the signal values come back first: the layout tool prices most clock wire by the signal wire value and the
# rest by the values of M4 to M7, all of which the data nets share, so the clock values would misprice them
set_parasitics
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin,cts)
repair_timing -hold -hold_margin $flow(hold_margin)
repair_test_inputs scan_en
detailed_placement
estimate_parasitics -placement
hook cts
check_placement

report_clock_skew -digits 1 >> $build/reports/cts.clocks.txt
report_stage cts
save_stage cts
