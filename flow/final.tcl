source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/5_leakage.odb
read_timing
read_modes 1
source $::env(SET_RC_TCL)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Fill
# Every gap in the rows gets a filler, since the deck wants full rows. Decaps are left out
# here because their metal could break spacing to the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Checks
check_endpoints
check_macros
check_supplies
set scan_flops [check_scan_chains]
set notch [open_notch]
drt::check_drc -output_file $reports/6_drc.rpt
close_notch $notch

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_stage 6_final
write_sdc -mode func $::env(RESULTS_DIR)/6_final_func.sdc
write_sdc -mode shift $::env(RESULTS_DIR)/6_final_shift.sdc

# Extraction
# The kit has one set of extraction rules, so both corners read the same file. The timer
# takes it through the file, for every scene.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Timing
report_checks -path_delay max -scenes {func_slow shift_slow} -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow shift_slow} \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/6_limits.rpt
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

set drc_markers 0
set handle [open $reports/6_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_markers
  }
}
close $handle
write_figures 6_final [dict merge [area_figures] [timing_figures] [clock_figures] \
  [dict create router_violations $drc_markers scan_flops $scan_flops]]
