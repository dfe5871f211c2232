# functional change on the spare cells of a routed layout

# a spare may stand this far from the register or gate that it mends (Manhattan, um); the floorplan's
# tile size is derived from the same detour budget
set flow(spare_reach) 32

# the cell that the change adds where no spare within reach can carry it
set flow(eco_new_cell) AO21x1_ASAP7_75t_L
