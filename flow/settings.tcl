# outline
# 64.6% keeps the die of the cells of the claimed write-back and the ingress pool of 16 words within the 55,000 um2
# goal, since the height rounds down to 181.44 um
set flow(utilization) 0.646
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

# spare cells, placed after global placement
# one group in each tile of the band between the bank rows, tiles of at most this side in um
set flow(spare_tile) 32
# a change of 24 registers at any register's place finds this many merge cells within reach, a quarter more than
# it needs, since the packing also seeks term gates, the select and the value drives there
set flow(spare_change) 24
set flow(spare_merges) 30
# a register asks for merge cells where its bucket of this side in um and the eight around it hold a change
set flow(spare_bucket) 4.0
# a group fills runs of at most this length in um on the rows nearest its spot
set flow(spare_span) 4.0
# every group holds these, then merges, drives and flip-flops by its tile's load
# the kit has no MUX2, so AO22x1 with a spare inverter on the select stands in for it
set flow(spare_base) {
  INVx2_ASAP7_75t_L 2
  INVx4_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  NAND2x2_ASAP7_75t_L 1
  NOR2x2_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
}
# one BUFx4 and one INVx2 more for each this many logic cells of the tile
set flow(spare_logic_per_drive) 1000
# one DFFASRHQNx1 for each this many registers of the tile
set flow(spare_registers_per_flop) 400
# spare inputs tied high; all others are tied low, so a spare flip-flop is held in reset
set flow(spare_high_pins) {SETN}

# unit placement bounds
# the ends are shares of the core width, counted from its west edge
set flow(unit_west_end) 0.25
set flow(unit_east_end) 0.85
# Manhattan distance in um from a lane register to the farthest mouth of its banks' channels, which the bank
# read's timing allows (doc/floorplan.rst, Unit placement check)
set flow(lane_reach) 229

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
# of its worst slack, on the layout of the unit plan with the margins before these (doc/floorplan.rst, Setup margins)
set flow(setup_margin,place) 55
set flow(setup_margin,cts) 25
set flow(setup_margin,route) 5
set flow(hold_margin) 10

# long nets in the ECO stage, in um of pin spread or routed wire: the nets routed again keep to the upper
# layers, and a driver is upsized where the slew at the pins passes 80% of the libraries' 320 ps limit, in ps
set flow(long_net) 80
set flow(long_net_layers) M4-M7
set flow(eco_long_net_slew) 256
# rounds of repair and routing in the ECO stage at most
set flow(eco_rounds) 3

# power recovery after the ECO stage: an SLVT cell of a data path takes LVT where every path through it keeps
# this setup slack at the slow corner, in ps; three times the routing stage's margin, while the sign-off read
# 3.3 ps more slack than the ECO stage on release 2.0's layout (run 24)
set flow(recover_floor) 15

# clock skew repair
# clk_core skew aimed at in the ECO stage, at the slow corner on the extracted wires, in ps; the tree stage's
# bound, since a setup path into an early register pays the whole spread
set flow(clock_repair_skew) 30
# latest clk_core arrival aimed at in the ECO stage, at the slow corner on the extracted wires, in ps; 25 ps
# below the 380 ps cap, since the leaves come out about 6 ps later once the resized drivers are placed and
# routed; a lower aim resizes more leaf drivers, whose load then slows the clock gates above them
set flow(clock_repair_latest) 355
# largest clock slew at the sinks of a delayed or advanced net, at the slow corner, in ps
set flow(clock_repair_slew) 45
# setup slack at the slow corner below which a path takes useful skew in the ECO stage, and the slack that
# its other paths keep, in ps
set flow(clock_repair_setup) 30

# unit regions for global placement, in um
# nets read by more registers than this serve every unit and do not pull logic into one
set flow(region_wide_net) 64
set flow(region_density) 0.6
set flow(region_min_width) 8.0
