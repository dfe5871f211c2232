# outline
set flow(utilization) 0.63
set flow(aspect) 1.6
set flow(core_margin) 2.16

# memories
set flow(pin_channel) 10.0
set flow(macro_halo) 0.54
# banks back to back stand apart by the wide-metal spacing of M4, since their obstructions are wide metal
set flow(macro_back_gap) 0.072
set flow(channel_mouth) 6.0
set flow(min_row_width) 2.0

# taps
set flow(tap_distance) 25

# routing and supply layers
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(supply_layers) {M8 M9}

# placement
set flow(place_density) 0.70

# unit placement bounds
# the ends and the middle are shares of the core width, counted from its west edge
set flow(unit_west_end) 0.25
set flow(unit_east_end) 0.85
set flow(unit_middle) 0.22
# Manhattan distance in um from a lane register to the farthest mouth of its banks' channels
set flow(lane_reach) 70

# clock tree
# clk_core enters 1 um above the core's south edge, in um
set flow(clock_entry) 1.0
# the skew bound, in ps, sits below the 60 ps cap, since paths into gated branches pay the full skew
set flow(clock_skew) 30

# scan
set flow(scan_chains) 32
set flow(scan_host_chains) {31}

# setup margins, in ps
# each margin covers the worst slack lost to the extraction by the endpoints that its stage left within 20 ps
# of its worst slack, on the layout of build/rc (doc/floorplan.rst, setup margins)
set flow(setup_margin,place) 45
set flow(setup_margin,cts) 30
set flow(setup_margin,route) 10
set flow(hold_margin) 10
