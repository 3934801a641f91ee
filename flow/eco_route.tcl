source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/eco_2_place.odb
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Incremental route
# Only the nets that lost their wires in the import are routed: the new nets, the nets that
# gained or lost a pin, and the nets of cells that were removed. Connecting a pin again inside
# the incremental window marks its net for the global router.
set notch [open_notch]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
set keepouts [add_ram_pin_keepouts]
set nets [unrouted_nets]
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "ECO: [llength $nets] nets to route"
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
close_notch $notch
check_placement -verbose

set unrouted [llength [unrouted_nets]]
if {$unrouted} {
  error "$unrouted nets have no wire after the incremental route"
}
write_figures 5_route [dict create nets_routed [llength $nets] router_violations [drt::detailed_route_num_drvs]]
write_stage 5_route
