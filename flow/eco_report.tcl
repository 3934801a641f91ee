source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/6_final.odb
read_timing
read_modes 1
foreach scene {func_slow func_fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set reports $::env(RESULTS_DIR)/reports

# Worst paths through the ECO's cells, by the final step's extraction
set handle [open $::env(RESULTS_DIR)/eco_added.txt]
set pins {}
foreach name [split [string trim [read $handle]] \n] {
  lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
close $handle
report_checks -path_delay max -through $pins -scenes {func_slow shift_slow} -group_path_count 3 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -through $pins -scenes {func_fast func_slow shift_fast} -group_path_count 3 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach {kind flag} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $flag -through $pins -scenes $scene -sort_by_slack] 0]
    puts [format "ECO PATH %-10s %-5s %8.1f ps  %s -> %s" $scene $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
