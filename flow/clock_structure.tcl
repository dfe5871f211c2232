set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# clock gates on clk_core, found by master
set gates {}
foreach iterm [clock_loads [[$block findBTerm clk_core] getNet]] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {![$master isSequential]} {
    error "clock structure: clk_core reaches [$inst getName], which is no register or clock gate"
  }
}

# a memory's gate stands at the memory's clock pin, at the top of its pin edge in the channel,
# so the gated net is a few um long; register gates stay where placement put them
set memory_gates 0
foreach gate $gates {
  set loads [clock_loads [[$gate findITerm GCLK] getNet]]
  set memory [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  set y [expr {[$box yMax] - 2 * [[$gate getMaster] getHeight]}]
  set halo [expr {round($flow(macro_halo) * $dbu)}]
  if {[$memory getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr memory_gates
}
stage_log "clock structure: $memory_gates memory gates at their memories"
detailed_placement
