source $::env(FLOW_TECHNOLOGY)

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_lef $tech(memory_lef)
read_def $::env(FLOW_PICTURE_DEF)
save_image -resolution 0.25 $::env(FLOW_PICTURE)
