# Worst setup and hold slack of a routed database in both modes, at one corner a session
source [file join [file dirname [info script]] .. flow procs.tcl]
source [file join [file dirname [info script]] .. flow stages.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

set database $::env(TIMING_DB)
set parasitics [file rootname $database].spef
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "TIMING FAIL: $file is missing"
    exit 1
  }
}

# Corner
# One corner a session, so that no clock latency mixes corners. The RAMs have one view at all
# three, under the SDC's derate.
set corner $::env(TIMING_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
if {![dict exists $libraries $corner]} {
  puts "TIMING FAIL: no corner named $corner"
  exit 1
}
set files $::env([dict get $libraries $corner])
foreach file $files {
  read_liberty $file
}
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $files
}

read_db $database
read_modes 1
foreach mode {func shift} {
  read_spef -corner ${mode}_$corner $parasitics
}

foreach mode {func shift} {
  set scene ${mode}_$corner
  puts [format "TIMING %s %s setup %.1f %.1f hold %.1f %.1f" $corner $mode \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
