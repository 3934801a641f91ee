source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/5_route.odb
read_timing
read_modes 1
source $::env(SET_RC_TCL)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Parasitics
# The router's extraction goes to the timer through a SPEF file, read for every scene. The
# sign-off's own extraction is read over it when it comes from this route: it must be newer
# than the routed database, and the last ECO must have changed nothing, since a net that it
# split would otherwise take the parasitics of the whole.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
set spef [dict create slow $::env(RESULTS_DIR)/5_route.spef fast $::env(RESULTS_DIR)/5_route.spef]
set unchanged 1
if {[file exists $::env(RESULTS_DIR)/5_eco.json]} {
  set handle [open $::env(RESULTS_DIR)/5_eco.json]
  set unchanged [regexp {"changed_cells": 0,} [read $handle]]
  close $handle
}
foreach {corner name} {slow SS fast FF} {
  set file $::env(SIGNOFF_DIR)/parasitics/$name.spef
  if {![file exists $file]} continue
  if {[file mtime $file] < [file mtime $::env(RESULTS_DIR)/5_route.odb] || !$unchanged} {
    puts "ECO: $file does not come from this route and is not read"
    continue
  }
  dict set spef $corner [list $::env(RESULTS_DIR)/5_route.spef $file]
}
dict for {corner files} $spef {
  foreach file $files {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $file
    }
  }
}
set before [dict merge [area_figures] [timing_figures]]

# Repair
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
set notch [open_notch]
global_route -start_incremental
set keepouts [add_ram_pin_keepouts]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells may move, so the routes of the others stay.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
dict for {name master} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Incremental route
if {$changed} {
  puts "ECO: $changed cells added or changed"
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
} else {
  puts "ECO: nothing to repair"
}
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
close_notch $notch
check_placement -verbose

set figures [dict create changed_cells $changed]
if {$changed} {
  dict set figures router_violations [drt::detailed_route_num_drvs]
}
dict for {key value} $before {
  dict set figures ${key}_before $value
}
write_figures 5_eco $figures
write_stage 5_eco
