source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage floorplan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: rails on M1 and M2, thin M5 straps, and a mesh on M8 and M9 whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.288 -pitch 5.4 -offset 2.7 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 16.0 -offset 4.0 -starts_with POWER
# the last ground strap of the pairs lies 13 um below the top of the core, where the drop on VSS passed 2%,
# so one more ground strap follows it half a pitch above
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set top_ground [expr {8.0 + 16.0 * floor(($core_height - 8.0 - 0.8) / 16.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 16.0 -offset [expr {$top_ground + 8.0}] -nets VSS -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 16.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the stack from M5 to M8 is the only use of M6 and M7 by the grid; its cuts keep the V6 and V7 spacing,
# and its rows stop short of the 640 nm limit on the height of an M6 shape
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
# pdngen's default V8 arrays are denser than the layout rules allow
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: their supply pins run on M4 under the core grid's M5 straps
define_pdn_grid -name memories -macro -cells $tech(memory) -voltage_domains Core -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.txt
}

hook pdn
save_stage pdn
