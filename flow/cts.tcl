source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/3_place.odb
read_timing
read_modes 0
source $::env(SET_RC_TCL)
# The kit's default clock wire is priced at 51 ohm/um. The tree's trunks run on M5 and above.
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Port buffers
# Every switching port gets a buffer of its own. buffer_ports leaves out the ports held by case
# analysis in this mode, so scan_en and test_mode get theirs by hand.
set block [ord::get_db_block]
buffer_ports -buffer_cell $::env(PORT_BUFFER)
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer \
    -net_name ${port}_buffered
}
# test_mode is held in both modes, so no repair sees the slew on its net, and the resizer once
# shrank its second buffer to a delay cell that drove the reset bypasses at 580 ps. Both
# buffers keep their size.
foreach buffer [get_cells test_mode_buffer*] {
  set_dont_touch $buffer
  foreach iterm [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# RAM clock gates off the tree
# Every RAM clock pin has a clock gate of its own, opened by that port's access enable. The
# tree builder would treat the gates as sinks spread over the die, so each gate's clock input
# is taken off here and hung on the register tree, beside its RAM, once the tree stands.
set macro_gates [dict create]
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    dict set macro_gates $gate $iterm
    [$gate findITerm CLK] disconnect
  }
}

# Tree
# The clock-path transition limit holds the tree's leaves to a slew that leaves the sign-off's
# 60 ps at TT a margin, since it is set here at SS.
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end]

# RAM clock gates on the tree
# Each RAM clock gate moves beside its RAM's clock pin, takes the drive that the pin's 25 fF
# needs, and is fed from an ungated core_clk tree net within MACRO_TAP_RADIUS of the pin. Of
# those nets the one is taken whose arrival, plus MACRO_WIRE_DELAY for each um of the way and
# MACRO_GATE_DELAY for the gate, comes closest to MACRO_CLOCK_LEAD before the registers' mean at
# SS. A tree net feeds at most MACRO_TAP_GATES gates, since each gate's clock input and wire slow
# the net for every register on it. The RAMs then capture clear of their 50 ps hold time, at the
# cost of setup slack on paths into them, which have over 600 ps to spare at placement.
proc tree_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean [dict values [flop_arrivals core_clk]]]
set target [expr {$mean - $::env(MACRO_CLOCK_LEAD) - $::env(MACRO_GATE_DELAY)}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/Y]]} continue
  if {[tree_root $inst] ne "core_clk"} continue
  set box [$inst getBBox]
  lappend taps [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts [format "RAM clocks: %d ungated tree nets, register mean %.1f ps, tap target %.1f ps" \
  [llength $taps] $mean $target]

set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set tap_gates [dict create]
dict for {gate iterm} $macro_gates {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  for {set radius $::env(MACRO_TAP_RADIUS)} {$best eq ""} {set radius [expr {2 * $radius}]} {
    foreach tap $taps {
      lassign $tap driver arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      if {$distance > $radius} continue
      if {[dict exists $tap_gates $driver] && [dict get $tap_gates $driver] >= $::env(MACRO_TAP_GATES)} continue
      set cost [expr {abs($arrival + $::env(MACRO_WIRE_DELAY) * $distance - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $driver $arrival $distance]
      }
    }
  }
  lassign $best cost driver arrival distance
  dict incr tap_gates $driver
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect [[$driver findITerm Y] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set width [[$gate getBBox] dx]
  set gate_x [expr {$side > 0 ? $pin_x + 1000 : $pin_x - 1000 - $width}]
  $gate setLocation $gate_x [expr {$pin_y - $pin_y % 270}]
  $gate setPlacementStatus PLACED
  set_dont_touch [get_cells [$gate getName]]
  puts [format "  %s/%s from %s (%.1f ps), %.0f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$driver getName] $arrival $distance]
}
global_connect
detailed_placement

estimate_parasitics -placement
set mean [mean [dict values [flop_arrivals core_clk]]]
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "  %s: %.1f ps at SS, %.1f ps before the mean" $name $arrival [expr {$mean - $arrival}]]
  }
}

# Port budgets from the tree
read_modes 1
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
detailed_placement
check_placement -verbose

# Checks
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -scenes {func_slow shift_slow} -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout

write_figures 4_cts [dict merge [area_figures] [timing_figures] [clock_figures]]
write_stage 4_cts
