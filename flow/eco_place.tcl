source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/eco_1_import.odb
set block [ord::get_db_block]
set tech [$block getTech]
set handle [open $::env(RESULTS_DIR)/eco_added.txt]
set added [split [string trim [read $handle]] \n]
close $handle

# Legalization of the new cells
# Every start cell is locked, so only the new cells move, each to the free site nearest its
# place from the import. The fillers give up their sites and are placed again at the end.
remove_fillers
set targets [dict create]
foreach name $added {
  set inst [$block findInst $name]
  dict set targets $name [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set displacements {}
dict for {name target} $targets {
  lassign [[$block findInst $name] getLocation] x y
  lappend displacements [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / 1000.0}]
}
write_figures eco_2_place [dict create cells_placed [llength $added] \
  displacement_mean_um [format %.2f [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}]] \
  displacement_max_um [format %.2f [tcl::mathfunc::max {*}$displacements]] \
  min_routing_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  max_routing_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  threads [thread_count]]
write_db $::env(RESULTS_DIR)/eco_2_place.odb
