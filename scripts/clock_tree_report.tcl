# Clock tree skew and insertion delay of a post-CTS or routed database, at one corner
if {![info exists ::env(CLOCK_TREE_DB)]} {
  puts "CLOCK TREE FAIL: CLOCK_TREE_DB names no database"
  exit 1
}
set database $::env(CLOCK_TREE_DB)
set work_dir [expr {[info exists ::env(CLOCK_TREE_WORK)] ? $::env(CLOCK_TREE_WORK) : "build/checks/clock_tree"}]
set sdc_file [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "constraints/func.sdc"}]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# A clock net with more loads than this has no tree below it. Leaf buffers and clock gates of a
# built tree drive up to about 64 registers here, while an unbuilt gate drives hundreds.
set max_clock_fanout 128

if {![file exists $database]} {
  puts "CLOCK TREE FAIL: $database is missing"
  exit 1
}

# Corner
# One corner a session, so that no latency mixes corners. The RAM macros have one view at all three.
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "slow"}]
set libraries [dict create slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES]
if {![dict exists $libraries $corner]} {
  puts "CLOCK TREE FAIL: no corner named $corner"
  exit 1
}
set variable [dict get $libraries $corner]
if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
  puts "CLOCK TREE FAIL: $variable names no Liberty files"
  exit 1
}
foreach file $::env($variable) {
  read_liberty $file
}

read_db $database
read_sdc $sdc_file
set block [ord::get_db_block]

# Tree structure
# Each clock port's network is walked through buffers, inverters and clock gates. A built tree
# has a buffer at its root, so no register or gate sits on the port's own net.
proc clock_role {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
    return buffer
  }
  return sink
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set tree_faults {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [list [get_name $clock] [get_full_name $source]]
  }
}
if {![llength $clock_ports]} {
  puts "CLOCK TREE FAIL: the constraints define no clock"
  exit 1
}

puts [format "%-12s %8s %6s %8s %10s %7s" clock buffers gates sinks "max loads" levels]
foreach entry $clock_ports {
  lassign $entry clock port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend tree_faults "$clock: port $port is not connected"
    continue
  }
  set port_net [$bterm getNet]
  set pending [list [list $port_net 0]]
  set buffers 0
  set gates 0
  set sinks 0
  set widest 0
  set deepest 0
  set port_sinks 0
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net level
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set role [clock_role $inst]
      if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        set role sink
      }
      if {$role eq "sink"} {
        incr sinks
        if {$net eq $port_net} {
          incr port_sinks
        }
        set deepest [expr {max($deepest, $level)}]
        continue
      }
      if {$role eq "buffer"} {
        incr buffers
      } else {
        incr gates
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending [list $next [expr {$level + ($role eq "buffer")}]]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts [format "%-12s %8d %6d %8d %10d %7d" $clock $buffers $gates $sinks $widest $deepest]
  if {$port_sinks} {
    lappend tree_faults "$clock: $port_sinks registers or gates sit on the port's own net"
  }
  if {$widest > $max_clock_fanout} {
    lappend tree_faults "$clock: a clock net drives $widest loads, more than $max_clock_fanout"
  }
  if {$buffers == 0} {
    lappend tree_faults "$clock: no clock buffer"
  }
}

# Parasitics
# A routed database is extracted with the kit's rules, and a placed one is estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  file mkdir $work_dir
  set spef $work_dir/[file rootname [file tail $database]].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts "Parasitics: extracted from the routing"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement"
}
set_propagated_clock [all_clocks]

# Skew and insertion delay
# Insertion delay runs from the clock port to the clock pins of registers and macros.
puts "\nCorner $corner"
puts [format "%-12s %8s %10s %10s %8s   (ps, rising edge)" clock sinks "min delay" "max delay" spread]
foreach clock [all_clocks] {
  set pins [all_registers -clock_pins -clock $clock]
  if {![llength $pins]} {
    lappend tree_faults "[get_name $clock]: no register clock pin"
    continue
  }
  set earliest Inf
  set latest -Inf
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "%-12s %8d %10.1f %10.1f %8.1f" [get_name $clock] [llength $pins] $earliest $latest \
    [expr {$latest - $earliest}]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[llength $tree_faults]} {
  foreach fault $tree_faults {
    puts "  $fault"
  }
  puts "CLOCK TREE FAIL: no built tree in $database, $corner corner"
  exit 1
}
puts "CLOCK TREE PASS: [llength $clock_ports] clocks with a built tree in $database, $corner corner"
