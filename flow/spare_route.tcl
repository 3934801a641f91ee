source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

# Scratch session
# The tie nets are routed in a design of their own, read from the placed DEF, in which every
# release 1.1 net is special wiring. The router then cannot move a 1.1 wire, and the routed tie
# nets are spliced into the placed DEF afterwards. The router crashes on this conversion when
# the design comes from a database, so it is read from the DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/spare_2_place.def
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Held nets
# Each shape of a routed net's wire becomes a special box of the same size on the same layer,
# and each via the same via at the same origin.
set held 0
set shapes 0
set tie_nets {}
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $item begin $wire
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
        [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held: $held nets as special wiring, $shapes shapes; [llength $tie_nets] tie nets to route"

# Route
set notch [open_notch]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/spare_congestion.rpt
set keepouts [add_ram_pin_keepouts]
detailed_route -output_drc $reports/spare_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
close_notch $notch

set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "tie nets without a wire: $unrouted"
}
if {$violations} {
  error "$violations router violations on the tie nets, see $reports/spare_route_drc.rpt"
}
set tech [$block getTech]
write_figures spare_3_scratch [dict create tie_nets_routed [llength $tie_nets] nets_held $held \
  router_violations $violations \
  min_routing_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  max_routing_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  threads [thread_count]]
write_def $::env(RESULTS_DIR)/spare_3_scratch.def
