# Worst hold slack of every endpoint of a routed database in both modes, at one corner a session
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
read_modes 1
foreach mode {func shift} {
  read_spef -corner ${mode}_$corner [file rootname $::env(TIMING_DB)].spef
}

foreach mode {func shift} {
  set scene ${mode}_$corner
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -scenes $scene] {
    puts [format "END %s %s %.3f" $mode [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  puts "ENDPOINTS $mode $count"
}

# Endpoints that the change reaches
# The change reaches the fan-out of each net it routes and of each net whose extraction it
# moves (METAL_EXTRA_NETS, the neighbours of its wires). A clock pin in that fan-out stands for
# its register: the register's data and asynchronous reset pins and its own fan-out are
# reached, and behind a clock gate, every register on the gated clock.
proc escaped {name} {
  return [string map {[ \[ ] \]} $name]
}

proc reach_from {objects} {
  set seen [dict create]
  set queue $objects
  while {[llength $queue]} {
    set ends [get_fanout -from $queue -endpoints_only]
    set queue {}
    foreach pin $ends {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      puts "AFFECTED $name"
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name ne "CLK"} continue
      set cell_name [escaped [get_full_name $cell]]
      foreach data {D SI ENA SE RESETN SETN} {
        foreach item [get_pins -quiet $cell_name/$data] {
          puts "AFFECTED [get_full_name $item]"
        }
      }
      lappend queue {*}[get_pins -quiet $cell_name/QN] {*}[get_pins -quiet $cell_name/GCLK]
    }
  }
}

set sources {}
foreach variable {METAL_NETS METAL_EXTRA_NETS} {
  if {![info exists ::env($variable)]} continue
  set handle [open $::env($variable)]
  set column [expr {$variable eq "METAL_NETS" ? 1 : 0}]
  foreach line [split [read $handle] \n] {
    set name [lindex [split $line ,] $column]
    if {$name eq "" || $name eq "net"} continue
    lappend sources {*}[get_pins -quiet -of_objects [get_nets -quiet [escaped $name]] -filter "direction == output"]
    lappend sources {*}[get_ports -quiet -of_objects [get_nets -quiet [escaped $name]]]
  }
  close $handle
}
if {[llength $sources]} {
  reach_from $sources
}
puts "HOLD ENDPOINTS DONE"
