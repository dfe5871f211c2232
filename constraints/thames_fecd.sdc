# mode
set mode func
if {[info exists ::env(FECD_MODE)]} {
  set mode $::env(FECD_MODE)
}
if {$mode ni {func shift}} {
  error "thames_fecd.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  set core_period 714
  set host_period 1000
} else {
  set core_period 10000
  set host_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# test_mode and scan_en are held low in functional operation and high while the chains shift
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # scan_in carries data only while the chains shift
  set_case_analysis 0 [get_ports scan_in*]
} else {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory has a typical view only, so it carries a wider derate at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set host [at_mean_arrival clk_host]

# scan chains
# the last chain holds the clk_host flip-flops, all others the clk_core ones
set host_chains {31}
set scan_core_in {}
set scan_core_out {}
set scan_host_in {}
set scan_host_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain in $host_chains} {
    lappend scan_host_in [get_ports "scan_in\[$chain\]"]
    lappend scan_host_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
  }
}

# ports
set ingress_in [get_ports {ing_valid ing_data[*] ing_last}]
set ingress_out [get_ports ing_ready]
set egress_in [get_ports egr_ready]
set egress_out [get_ports {egr_valid egr_data[*] egr_last}]
if {$mode eq "func"} {
  set_input_delay {*}$core -max 320 $ingress_in
  set_input_delay {*}$core -min 0 $ingress_in
  set_output_delay {*}$core -max 320 $ingress_out
  set_output_delay {*}$core -min 0 $ingress_out
  set_input_delay {*}$host -max 400 $egress_in
  set_input_delay {*}$host -min 0 $egress_in
  set_output_delay {*}$host -max 400 $egress_out
  set_output_delay {*}$host -min 0 $egress_out
} else {
  set core_in [concat $ingress_in $scan_core_in [get_ports {rst_core_n test_mode scan_en}]]
  set core_out [concat $ingress_out $scan_core_out]
  set host_in [concat $egress_in $scan_host_in [get_ports rst_host_n]]
  set host_out [concat $egress_out $scan_host_out]
  set_input_delay {*}$core -max 3000 $core_in
  set_input_delay {*}$core -min 0 $core_in
  set_output_delay {*}$core -max 3000 $core_out
  set_output_delay {*}$core -min 0 $core_out
  set_input_delay {*}$host -max 3000 $host_in
  set_input_delay {*}$host -min 0 $host_in
  set_output_delay {*}$host -max 3000 $host_out
  set_output_delay {*}$host -min 0 $host_out
}

# resets
if {$mode eq "func"} {
  set reset_pins [all_registers -async_pins]
  # the resets arrive at any time and reach only the reset synchronizers, whose release is bounded to one core period
  set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}] -to $reset_pins
  # the reset synchronizers resolve the release, so it has no hold relation to either clock
  set_false_path -hold -from [get_ports {rst_core_n rst_host_n}] -to $reset_pins
}

# clock-domain crossings
set fifo u_egress.u_fifo
set host_sync [get_pins "$fifo.u_write_sync.stage1*/D $fifo.u_core_alive.stage1*/D"]
set core_sync [get_pins "$fifo.u_read_sync.stage1*/D $fifo.u_alive_echo.stage1*/D"]
set fifo_words [get_cells $fifo.g_entry*word*]
# the Gray-coded pointers change one bit at a time and the run states are single bits, so only
# the skew between bits matters: bound it to one core period
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to $host_sync
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_host] -to $core_sync
# the synchronizers resolve these signals, so they have no hold relation to the other clock
set_false_path -hold -from [get_clocks clk_core] -to $host_sync
set_false_path -hold -from [get_clocks clk_host] -to $core_sync
# the host reads a FIFO word only once the synchronized write pointer shows it, two host cycles after it was written
set_max_delay 714 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_host]
# the word stays still while the host reads it, so its path has no hold relation to the host clock
set_false_path -hold -from $fifo_words -to [get_clocks clk_host]
