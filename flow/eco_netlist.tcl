source $::env(FLOW_TECHNOLOGY)
read_db $::env(ECO_DB)
write_verilog -remove_cells [concat $tech(fillers) [list $tech(tap)]] $::env(ECO_NETLIST)
