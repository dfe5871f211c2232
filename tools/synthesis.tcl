lassign $argv technology sdc engines output
set files [lrange $argv 4 end]
source $technology

set_thread_count 8

# libraries
foreach lib $tech(libs,synthesis) {
  read_liberty $lib
}
read_liberty $tech(memory_lib)
set_dont_use $tech(dont_use,synthesis)
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_lef $tech(memory_lef)
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# registers stay as written, so the scan step and the equivalence check find each one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_host_n}

# design
read_rtl -top thames_fecd -parameter ENGINES=$engines {*}$files
read_sdc -read_dir /opt/signoff $sdc
# the port budgets count from the mean clock arrival at the registers, where the depth of the tree cancels,
# so the clocks arrive as given here instead of through an estimated tree
set_clock_latency 0 [all_clocks]

synthesize -stages $output/stages
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_checks -path_count 20 > $output/paths.txt
write_netlist $output/thames_fecd.v
