source $::env(FLOW_TECHNOLOGY)

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_lef $tech(memory_lef)
read_def $::env(FLOW_PICTURE_DEF)
set resolution 0.25
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
  set resolution $::env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(FLOW_PICTURE)
