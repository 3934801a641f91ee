source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/4_cts.odb
read_timing
read_modes 1
source $::env(SET_RC_TCL)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# RAM pin keep-outs and the notch
set keepouts [add_ram_pin_keepouts]
set notch [open_notch]

# Global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

# Repair on global routes
# The repairs change the netlist inside an incremental session, so only the nets that they
# touch are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt
estimate_parasitics -global_routing
write_figures 5_global_route [dict merge [area_figures] [timing_figures] [clock_figures]]

# Detailed routing starts only when setup is nearly met on the global routes.
if {[sta::worst_slack -max -scene func_slow] < -$::env(ROUTE_SETUP_LIMIT)} {
  error "setup misses by more than $::env(ROUTE_SETUP_LIMIT) ps on global routes"
}

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
check_placement -verbose
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
close_notch $notch

set violations [drt::detailed_route_num_drvs]
write_figures 5_route [dict merge [area_figures] [dict create router_violations $violations]]
write_stage 5_route
