set_thread_count $::env(NUM_CORES)

# Libraries
# The LEFs only give the cells for linking; the timing comes from Liberty at SS.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}

# Hand-off views
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Worst setup path
report_checks -path_delay max -format full_clock_expanded -digits 3
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
  error "no setup path found"
}
puts "WORST SETUP [format %.4f [get_property $path slack]] ps\
  from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"

# Worst path of each of the worst endpoints, so that a near tie with the sign-off's endpoint can be judged
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  puts "ENDPOINT SETUP [format %.4f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"
}
