# Worst setup slack of every endpoint of a routed or placed database in both modes, at one corner
source [file join [file dirname [info script]] .. flow procs.tcl]
source [file join [file dirname [info script]] .. flow stages.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]

set corner $::env(TIMING_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
set files $::env([dict get $libraries $corner])
foreach file $files {
  read_liberty $file
}
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $files
}
read_db $::env(TIMING_DB)

# Parasitics
# A routed database comes with the router's extraction beside it. A placed one has no tree and no
# wires, so its clocks stay ideal, the port budgets count from the clock edge, and the wires are
# estimated from the placement, as the placement stage does.
if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "placement"} {
  read_modes 0
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  read_modes 1
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner [file rootname $::env(TIMING_DB)].spef
  }
}

# Endpoints below the margin
# Each line gives the mode, the start and end points and the slack in ps.
set margin [expr {[info exists ::env(SLACK_MARGIN)] ? $::env(SLACK_MARGIN) : 0}]
foreach mode {func shift} {
  set scene ${mode}_$corner
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin -scenes $scene] {
    puts [format "END %s %s %s %.3f" $mode [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  puts [format "ENDPOINTS %s %d worst %.3f total %.3f" $mode $count \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
}
