source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage placed
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
estimate_parasitics -placement

# memory clock gates of clk_core beside their memories
source [file join $flow_dir clock_structure.tcl]
estimate_parasitics -placement

# clock tree
# both clocks take one tree each over all flip-flops and clock gates, from a BUFx16f root at the pin;
# the memories hang behind their gates on that tree, so no separate macro tree leads their clocks
hook pre_cts
clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf [lindex $tech(clock_buffers) end] \
  -max_skew $flow(clock_skew) -apply_ndr none

# double width and spacing on the trunk, every clock net above the last level of buffers; the trunk is
# not held to M6 and M7, since that gave 53 and 67 ps of routed skew at the slow corner
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} {
    continue
  }
  set buffers 0
  foreach iterm $loads {
    if {[lsearch -exact $tech(clock_buffers) [[[$iterm getInst] getMaster] getName]] >= 0} {
      incr buffers
    }
  }
  if {$buffers == [llength $loads]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
stage_log "cts: $trunk trunk nets on the double rule"

# constraints again, now counted from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/reports/cts.clocks.txt
report_clock_skew -digits 1 >> $build/reports/cts.clocks.txt

# repair with the clock tree margin, then hold at every corner and in both modes
repair_timing -setup -setup_margin $flow(setup_margin,cts)
repair_timing -hold -hold_margin $flow(hold_margin)
repair_scan_enable
detailed_placement
estimate_parasitics -placement
hook cts
check_placement

report_clock_skew -digits 1 >> $build/reports/cts.clocks.txt
report_stage cts
save_stage cts
