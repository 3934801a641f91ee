# Hold slack of the paths that a metal-only change reaches, at one corner a session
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

if {$::env(METAL_APPLY)} {
  source [file join [file dirname [info script]] .. flow metal_procs.tcl]
  source $::env(METAL_CONNECT_TCL)
}
if {$::env(TIMING_PARASITICS) eq "spef"} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner [file rootname $::env(TIMING_DB)].spef
  }
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# Nets that gain a pin
set handle [open $::env(METAL_NETS)]
gets $handle
set items {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] kind name
  if {$kind eq "branch"} {
    lappend items $name
  }
}
close $handle

# A register's output pin stands for its cell as a startpoint; a name without a pin is a port.
proc timing_object {name start} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  if {$start} {
    return [get_cells [file dirname $name]]
  }
  return [get_pins $name]
}

# Paths of the start, timed again by name in the other sessions
if {[info exists ::env(METAL_PATHS)]} {
  set paths [dict create]
  set handle [open $::env(METAL_PATHS)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^METAL TIMING \S+ (\S+) (\S+) [-\d.]+ (\S+) (\S+)$} $line -> name scene from to]} {
      dict set paths "$name [string map [list _$corner {}] $scene]_$corner" [list $from $to]
    }
  }
  close $handle
}

foreach name $items {
  set net [get_nets $name]
  set clock_pins [get_pins -of_objects $net -filter "direction == input && name == CLK"]
  if {[llength $clock_pins]} {
    set ends {}
    foreach pin $clock_pins {
      set cell [get_cells -of_objects $pin]
      foreach data {D SI} {
        set data_pin [get_pins -quiet [get_full_name $cell]/$data]
        if {[llength $data_pin]} {
          lappend ends $data_pin
        }
      }
    }
    set kind leaf
    set select [list -to $ends]
  } else {
    set kind net
    set select [list -through $net]
  }
  set capacitance 0.0
  foreach scene [list func_$corner shift_$corner] {
    set path [lindex [find_timing_paths -path_delay min {*}$select -scenes $scene -sort_by_slack] 0]
    if {$path eq ""} {
      puts [format "METAL TIMING %s %s %s none" $kind $name $scene]
      continue
    }
    puts [format "METAL TIMING %s %s %s %.2f %s %s" $kind $name $scene [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[info exists paths]} {
    foreach scene [list func_$corner shift_$corner] {
      set key "$name $scene"
      if {![dict exists $paths $key]} continue
      lassign [dict get $paths $key] from to
      set through [expr {$kind eq "net" ? [list -through $net] : {}}]
      set path [lindex [find_timing_paths -path_delay min -from [timing_object $from 1] {*}$through \
        -to [timing_object $to 0] \
        -scenes $scene -sort_by_slack] 0]
      if {$path eq ""} {
        puts [format "METAL PATH %s %s none" $name $scene]
      } else {
        puts [format "METAL PATH %s %s %.2f" $name $scene [get_property $path slack]]
      }
    }
  }
  puts "METAL NET $name [llength [get_pins -of_objects $net]] pins"
  report_net -digits 3 $net
}
puts "METAL TIMING DONE"
