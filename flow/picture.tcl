source $::env(FLOW_TECHNOLOGY)

read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
  read_lef $lef
}
read_lef $tech(memory_lef)
read_def $::env(FLOW_PICTURE_DEF)

# the supply straps on M8 and M9 cover the whole die, so the layers above M7 stay hidden
set options {}
foreach layer {V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(FLOW_PICTURE)

if {![file exists $::env(FLOW_PICTURE)] || [file size $::env(FLOW_PICTURE)] == 0} {
  error "picture: no image written to $::env(FLOW_PICTURE)"
}
