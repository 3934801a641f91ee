source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Patched design with the routed change
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_3_route.def
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the spares, used or free, and the tie nets get it again.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
set unwired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match spare_* $name]} {
    $net setDoNotTouch 1
  }
  if {[string match eco3_* $name] && [$net getWire] eq "NULL"} {
    lappend unwired $name
  }
}
if {[llength $unwired]} {
  error "nets of the change without a wire: $unwired"
}
global_connect
check_placement -verbose

# The scratch route reports false markers where the held wiring of a branch net touches pins
# that it did not connect there, so the router's own check on the spliced design decides.
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set notch [open_notch]
drt::check_drc -output_file $reports/metal_3_drc.rpt
close_notch $notch
set markers 0
set handle [open $reports/metal_3_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
if {$markers} {
  error "$markers router markers on the spliced design, see $reports/metal_3_drc.rpt"
}
puts "Imported: $spares spare and tie cells"
write_figures metal_3_route [dict create spare_cells $spares router_violations $markers]
write_db $::env(RESULTS_DIR)/metal_3_route.odb
