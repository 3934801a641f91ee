source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)

set views $::env(RESULTS_DIR)/views
file mkdir $views
set view $::env(VIEW)

# Abstract and netlist
if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef $views/$::env(DESIGN_NAME).lef.full

  # The abstract obstructs the notch on every layer, M8 and M9 too. Those layers belong to
  # the top's grid, which must cross the block and the notch, and the block draws nothing on
  # them, so their obstructions are dropped.
  set handle [open $views/$::env(DESIGN_NAME).lef.full]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $views/$::env(DESIGN_NAME).lef w]
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9 Pad}}]
    } elseif {[regexp {^\s*END} $line]} {
      set skip 0
    }
    if {!$skip} {
      puts $handle $line
    }
  }
  close $handle
  file delete $views/$::env(DESIGN_NAME).lef.full
  write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
    $views/$::env(DESIGN_NAME).v
  exit
}

# Timing view of one corner
# Each corner is written in a session of its own, since with several corners loaded every
# view takes the slow clock-to-output. The constraints are a run-time copy of the functional
# SDC without set_driving_cell, whose slow input cell would otherwise be counted into every
# arc of the view.
foreach file $::env([string toupper $view]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set copy $views/$::env(DESIGN_NAME)_views.sdc
set handle [open $copy w]
foreach line $lines {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  puts $handle $line
}
close $handle

set ::clock_tree_built 1
read_constraints $copy
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$view $views/$::env(DESIGN_NAME)_$view.lib
