source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

# Scratch session
# As in the spare stage, the changed nets are routed in a design of their own read from the
# connected DEF, in which every other net is special wiring that the router cannot move.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_2_connect.def
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set top_layer $::env(METAL_TOP_LAYER)

# Nets of the change
set handle [open $::env(METAL_NETS)]
gets $handle
set routed_nets {}
set branches [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] kind name anchor pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the connected DEF"
  }
  lappend routed_nets $net
  if {$kind eq "branch"} {
    dict set branches [$net getName] [list $anchor $pins]
  }
}
close $handle

# An existing pin that had no access point beside the held wiring in an earlier try is not taken
# as a branch's anchor again; the make rule lists such pins.
set avoided {}
if {[info exists ::env(METAL_AVOID_PINS)] && [file exists $::env(METAL_AVOID_PINS)]} {
  set handle [open $::env(METAL_AVOID_PINS)]
  set avoided [split [string trim [read $handle]] \n]
  close $handle
}

proc to_special {net} {
  set item [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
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
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[lsearch -exact $routed_nets $net] >= 0} continue
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} continue
  incr shapes [to_special $net]
  $net setSpecial
  incr held
}

# Branches
# A net that only gains pins keeps its wiring, held as special wiring of the same net, and in
# this session keeps only the existing pin nearest to the new ones, so that the router draws
# just the branch from that pin. The other pins are taken off here only.
set branch_pins 0
dict for {name item} $branches {
  lassign $item anchors pins
  set anchor {}
  foreach candidate [split $anchors " "] {
    if {[lsearch -exact $avoided $candidate] < 0} {
      set anchor $candidate
      break
    }
  }
  if {$anchor eq {}} {
    error "$name has no existing pin left to branch from"
  }
  puts "Branch $name from $anchor"
  set net [$block findNet $name]
  to_special $net
  set keep [concat [list $anchor] [split $pins " "]]
  foreach iterm [$net getITerms] {
    set key "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $keep $key] < 0} {
      $iterm disconnect
    } else {
      incr branch_pins
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
}
puts "Held: $held nets as special wiring, $shapes shapes; [llength $routed_nets] nets to route, \
[dict size $branches] of them branches with $branch_pins pins; top layer $top_layer"

# Route
set notch [open_notch]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/metal_congestion.rpt
set keepouts [add_ram_pin_keepouts]
detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
close_notch $notch

set violations [drt::detailed_route_num_drvs]
set unrouted {}
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set tech [$block getTech]
write_figures metal_3_scratch [dict create nets_routed [llength $routed_nets] branches [dict size $branches] \
  anchors_avoided [llength $avoided] \
  nets_held $held router_violations $violations unrouted [llength $unrouted] \
  min_routing_layer $::env(MIN_ROUTING_LAYER) max_routing_layer $top_layer threads [thread_count]]
if {[llength $unrouted]} {
  error "nets without a wire: $unrouted"
}
write_def $::env(RESULTS_DIR)/metal_3_scratch.def
