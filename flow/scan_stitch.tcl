# Scan chains by location
set block [ord::get_db_block]
set core_chains 15
set lane_height 2.0

proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops lane_height} {
  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [flop_place $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set bottom [lindex $placed 0 2]
  set top [lindex $placed end 2]
  set lanes [expr {max(2, 2 * round(($top - $bottom) / 1000.0 / $lane_height / 2))}]
  set per_lane [expr {int(ceil(double([llength $placed]) / $lanes))}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members [lrange $placed [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would then also leave the
# block. The wrappers name that flop first_stage.
proc move_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *first_stage* [[lindex $chain $i] getName]]} break
  }
  if {$i != $last} {
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  }
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "chain ends on a synchronizer stage: [[lindex $chain end] getName]"
  }
  return $chain
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Once the port is taken off that net, the tie and any
# buffer behind it drive nothing and are removed.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  remove_dead_logic $net
}

proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set output [lindex [$net getITerms] 0]
  if {![$output isOutputSignal]} return
  set driver [$output getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

# Returns the chain's length in microns, from flop to flop.
proc stitch {block chain index} {
  set previous [port_net $block scan_in\[$index\]]
  set length 0
  set last ""
  foreach inst $chain {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $block $inst QN]
    set here [flop_place $inst]
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  free_output $block scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect $previous
  return [expr {$length / 1000.0}]
}

# Flops by clock
# Each clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {ENA SE}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [[$driver getMaster] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from $clock"
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "scan flop [$inst getName] takes the falling edge"
  }
  dict lappend domains $clock $inst
}

# Core chains
set core_flops {}
foreach inst [dict get $domains core_clk] {
  lappend core_flops [list $inst [lindex [flop_place $inst] 1]]
}
set core_flops [lsort -integer -index 1 $core_flops]

set core_ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  set box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
  lappend core_ports [list $index [$box yMin]]
}
set core_ports [lsort -integer -index 1 $core_ports]

set chains [dict create]
set count [llength $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last [expr {($band + 1) * $count / $core_chains - 1}]
  set chain [move_end [snake [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}] $lane_height]]
  set index [lindex $core_ports $band 0]
  dict set chains $index [list [llength $chain] [stitch $block $chain $index]]
}

# Fabric chain
set chain [move_end [snake [dict get $domains fabric_clk] $lane_height]]
dict set chains $core_chains [list [llength $chain] [stitch $block $chain $core_chains]]

set scan_wire 0.0
puts "Scan chains: [dict size $chains]"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] flops length
  puts [format "  chain %2d: %4d flops, %6.0f um" $index $flops $length]
  set scan_wire [expr {$scan_wire + $length}]
}
