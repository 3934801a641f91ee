source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set before_pins [net_pins]
set before_masters [cell_masters]

# Start database by flop name
set flops [dict create]
foreach inst [$block getInsts] {
  if {[is_flop_master [$inst getMaster]]} {
    dict set flops [flop_key [$inst getName]] $inst
  }
}

# New flops
# They enter as the scan twins of what synthesis chose, since every flop of the block is a scan
# flop; their scan pins are joined to the chains below.
set created {}
set new_flops {}
foreach flop [dict get $patch flops] {
  set key [dict get $flop key]
  if {[dict exists $flops $key]} {
    error "flop $key of the patch is in the start database already"
  }
  set inst [odb::dbInst_create $block [scan_twin [$db findMaster [dict get $flop master]]] \
    [db_name [dict get $flop name]]]
  set output [odb::dbNet_create $block [db_name "${key}_eco1_qn"]]
  [$inst findITerm QN] connect $output
  dict set flops $key $inst
  lappend new_flops [list $inst $flop]
  lappend created $inst
}

# Cells of the cones
# A new cell keeps its place in the module's path and gets eco1 in its own name.
# An input port reaches the logic through its port buffer (or a hold buffer in its place), which
# new loads share
proc port_net {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set nets [dict create]
proc reference {ref} {
  upvar #0 block block flops flops nets nets
  if {[dict exists $ref net]} {
    set name [dict get $ref net]
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
  }
  if {[dict exists $ref database]} {
    set net [$block findNet [db_name [dict get $ref database]]]
  } elseif {[dict exists $ref port]} {
    set net [port_net [[$block findBTerm [dict get $ref port]] getNet]]
  } elseif {[dict exists $ref flop]} {
    set net [[[dict get $flops [dict get $ref flop]] findITerm [dict get $ref pin]] getNet]
  } elseif {[dict exists $ref instance]} {
    set inst [$block findInst [db_name [dict get $ref instance]]]
    if {$inst eq "NULL"} {
      error "instance [dict get $ref instance] of the patch is not in the start database"
    }
    set net [[$inst findITerm [dict get $ref pin]] getNet]
  } else {
    error "unknown reference $ref: constants are not handled"
  }
  if {$net eq "NULL"} {
    error "reference $ref has no net in the start database"
  }
  return $net
}

foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set leaf [lindex [split $name .] end]
  set path [join [lrange [split $name .] 0 end-1] .]
  set new_name [expr {$path eq "" ? "eco1$leaf" : "$path.eco1$leaf"}]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [db_name $new_name]]
  if {$inst eq "NULL"} {
    error "cannot create $new_name"
  }
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [reference $ref]
  }
  lappend created $inst
}

foreach entry $new_flops {
  lassign $entry inst flop
  dict for {pin ref} [dict get $flop pins] {
    if {$pin eq "QN"} continue
    [$inst findITerm $pin] connect [reference $ref]
  }
}

# Changed endpoints take their new cones
set old_nets {}
foreach endpoint [dict get $patch endpoints] {
  set name [dict get $endpoint instance]
  if {[dict exists $flops $name]} {
    set inst [dict get $flops $name]
  } else {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "endpoint $name is not in the start database"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set new [reference [dict get $endpoint source]]
  set old [$iterm getNet]
  if {$old eq $new} continue
  $iterm disconnect
  $iterm connect $new
  lappend old_nets $old
}

# Dead gates
# Cells that drove only the old cones are removed, back to the first cell that still has a load.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_flop_master $master] || [$master isBlock] || [regexp {^(ICG|TAP|FILL)} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend queue [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Places
# A new flop starts at the mean place of the placed cells and ports in its fan-in cone, so that it
# sits with the logic that feeds it, and a flop that only new flops feed starts at its clock gate.
# A new gate starts at the mean place of the placed cells that drive it or that it drives and of
# its new neighbours, repeated until the places settle. The legalizer then moves them onto free
# sites.
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc fanin_points {inst} {
  set points {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set small [expr {[llength [$net getITerms]] <= $::placed_net_limit}]
    foreach bterm [$net getBTerms] {
      if {$small} {
        lappend points [pin_location $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver getPlacementStatus] ne "NONE"} {
        if {$small} {
          lappend points [pin_location $iterm]
        }
      } elseif {![is_flop_master [$driver getMaster]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return $points
}

set placed_net_limit 8
set location [dict create]
foreach entry $new_flops {
  lassign $entry inst flop
  set points [fanin_points $inst]
  if {![llength $points] && [regexp {^pin (\S+) GCLK$} [dict get $flop clock] -> gate]} {
    set points [list [pin_location [[$block findInst [db_name $gate]] findITerm GCLK]]]
  }
  if {![llength $points]} {
    error "[$inst getName] has no placed cell in its fan-in and no clock gate"
  }
  dict set location $inst [mean_point $points]
}

set gates {}
set anchors [dict create]
foreach inst $created {
  if {[dict exists $location $inst]} continue
  lappend gates $inst
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set inst_other [$other getInst]
      if {$inst_other eq $inst} continue
      if {[$inst_other getPlacementStatus] ne "NONE"} {
        # Large nets such as resets and enables span the block and do not pull
        if {[llength [$net getITerms]] <= $placed_net_limit} {
          lappend points [pin_location $other]
        }
      } else {
        lappend neighbours $inst_other
      }
    }
    foreach bterm [$net getBTerms] {
      if {[llength [$net getITerms]] <= $placed_net_limit} {
        lappend points [pin_location $bterm]
      }
    }
  }
  dict set anchors $inst [list $points $neighbours]
  dict set location $inst ""
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $gates {
    lassign [dict get $anchors $inst] points neighbours
    foreach other $neighbours {
      if {[dict get $location $other] ne ""} {
        lappend points [dict get $location $other]
      }
    }
    if {[llength $points]} {
      dict set location $inst [mean_point $points]
    }
  }
}
foreach inst $created {
  set point [dict get $location $inst]
  if {$point eq ""} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Clock pins
# Each new flop joins the leaf of its clock, or of its clock gate, with the sink nearest to the
# flop's place, so that it shares that sink's arrival.
foreach entry $new_flops {
  lassign $entry inst flop
  set clock [dict get $flop clock]
  if {[regexp {^port (\S+)$} $clock -> port]} {
    set root [[$block findBTerm $port] getNet]
  } elseif {[regexp {^pin (\S+) GCLK$} $clock -> gate]} {
    set root [[[$block findInst [db_name $gate]] findITerm GCLK] getNet]
  } else {
    error "clock $clock of [$inst getName] is neither a port nor a clock gate"
  }
  set here [pin_location [$inst findITerm QN]]
  set best ""
  set best_distance ""
  foreach leaf [clock_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set d [distance $here [pin_location $iterm]]
      if {$best eq "" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "clock $clock has no leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts "ECO: [$inst getName] on clock leaf [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its nearest sink"
}

# Scan chains
# Each new flop goes after the last flop of the nearest chain of its clock, and the chain's tail
# to scan_out moves behind it.
set chain_ends [dict create]
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set last ""
  while {1} {
    lassign [chain_reach $net scan_out\[$index\]] members found_port
    if {[llength $members] != 1} break
    set last [lindex $members 0]
    set net [[$last findITerm QN] getNet]
  }
  if {$last eq ""} {
    error "chain $index has no flop"
  }
  dict set chain_ends $index $last
}

proc chain_tail {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
    if {![is_buffer_master [[$iterm getInst] getMaster]]} continue
    lassign [chain_reach [[[$iterm getInst] findITerm Y] getNet] $port] members found_port
    if {$found_port && ![llength $members]} {
      return $iterm
    }
  }
  error "no path from [$net getName] to $port"
}

foreach entry $new_flops {
  lassign $entry inst flop
  set domain [clock_port_of [[$inst findITerm CLK] getNet]]
  set here [pin_location [$inst findITerm QN]]
  set best ""
  dict for {index last} $chain_ends {
    if {[clock_port_of [[$last findITerm CLK] getNet]] ne $domain} continue
    set d [distance $here [pin_location [$last findITerm QN]]]
    if {$best eq "" || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  set last [dict get $chain_ends $best]
  set tail [chain_tail [[$last findITerm QN] getNet] scan_out\[$best\]]
  set output [[$inst findITerm QN] getNet]
  $tail disconnect
  $tail connect $output
  [$inst findITerm SI] connect [[$last findITerm QN] getNet]
  [$inst findITerm SE] connect [[$last findITerm SE] getNet]
  dict set chain_ends $best $inst
  puts "ECO: [$inst getName] after [$last getName] at the end of chain $best"
}
set scan_flops [check_scan_chains]

# Record
set touched [unroute_changed $before_pins $before_masters]
foreach {file names} [list eco_removed.txt $removed eco_added.txt [lmap inst $created {$inst getName}]] {
  set handle [open $::env(RESULTS_DIR)/$file w]
  puts $handle [join [lsort $names] \n]
  close $handle
}
puts "ECO: [llength $created] cells added ([llength $new_flops] flops), [llength $removed] removed, \
[llength $touched] nets to route"
write_figures eco_1_import [dict create cells_added [llength $created] flops_added [llength $new_flops] \
  cells_removed [llength $removed] nets_touched [llength $touched] endpoints [llength [dict get $patch endpoints]] \
  scan_flops $scan_flops]
write_db $::env(RESULTS_DIR)/eco_1_import.odb
