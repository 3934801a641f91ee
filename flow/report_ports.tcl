set_thread_count $::env(NUM_CORES)

# Libraries and the final netlist at SS, with the sign-off's SS parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(PORTS_SDC)
read_spef $::env(PORTS_SPEF)

# Worst setup path of each port interface against its budget
set interfaces [list \
  "est_ inputs" [list -from [get_ports {est_valid est_data[*] est_tone[*] est_antenna[*] est_streams[*]}]] \
  "est_ready output" [list -to [get_ports est_ready]] \
  "fac_ready input" [list -from [get_ports fac_ready]] \
  "fac_ outputs" [list -to [get_ports {fac_valid fac_data[*] fac_tone[*] fac_perm[*]}]] \
  "ahb_ inputs" [list -from [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]] \
  "ahb_ outputs" [list -to [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]]]
foreach {name selection} $interfaces {
  set path [lindex [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no setup path for the $name"
  }
  puts [format "PORT PATH %-18s slack %7.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max {*}$selection -format full_clock_expanded -fields {cap slew} -digits 1
}
