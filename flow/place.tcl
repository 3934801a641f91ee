source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_libraries
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Checks
check_endpoints
check_macros
check_supplies

# Figures
# Clocks are still ideal here. The engine region is the left part below the Gram RAMs.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set block [ord::get_db_block]
set core [$block getCoreArea]
set notch [lindex [notch_boxes] 0]
set gram_bottom [tcl::mathfunc::min {*}[lmap inst [instances_of fakeram7_64x256] {[$inst getBBox] yMin}]]
lassign [cell_density [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
  [expr {[lindex $notch 0] / 1000.0}] [expr {$gram_bottom / 1000.0}]] engine_density engine_peak

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[$box dx] * [$box dy] / 1.0e6}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
foreach box [notch_boxes] {
  lassign $box nx0 ny0 nx1 ny1
  set core_area [expr {$core_area - ($nx1 - $nx0) * ($ny1 - $ny0) / 1.0e6}]
}
set tech [$block getTech]
set figures [dict create \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  engine_density_pct [format %.1f [expr {100 * $engine_density}]] \
  engine_peak_density_pct [format %.1f [expr {100 * $engine_peak}]] \
  scan_chains [dict size $chains] \
  scan_wire_um [format %.0f $scan_wire] \
  min_routing_layer "\"[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\"" \
  max_routing_layer "\"[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]\"" \
  threads [thread_count]]
set handle [open $::env(RESULTS_DIR)/3_place.json w]
puts $handle "\{"
puts $handle [join [lmap {key value} $figures {format "  \"%s\": %s" $key $value}] ",\n"]
puts $handle "\}"
close $handle
dict for {key value} $figures {
  puts [format "%-26s %s" $key $value]
}

write_stage 3_place
