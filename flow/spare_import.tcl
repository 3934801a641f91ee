source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Patched design with the routed tie nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/spare_3_route.def
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the spares and their tie nets get it again here.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      error "tie net [$net getName] has no wire"
    }
    $net setDoNotTouch 1
    incr tie_nets
  }
}
global_connect
check_placement -verbose
puts "Imported: $spares spares, $tie_nets routed tie nets"
write_figures spare_3_route [dict create spare_cells $spares tie_nets $tie_nets]
write_db $::env(RESULTS_DIR)/spare_3_route.odb
