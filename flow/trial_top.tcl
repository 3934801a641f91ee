source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)

set results $::env(TRIAL_DIR)
file mkdir $results
set design $::env(DESIGN_NAME)
set ram_name $::env(TRIAL_RAM)

# Libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(PLATFORM_DIR)/lef/$ram_name.lef
read_liberty $::env(TRIAL_BLOCK_LIB)
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$ram_name.lib
read_verilog $::env(TRIAL_NETLIST)
link_design ldl_trial_top

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master [$db findMaster $design]
set ram_master [$db findMaster $ram_name]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Outline of the block
# The kit's technology LEF has no OVERLAP layer, so the reader drops the L polygon with a
# warning. It is taken from the abstract's text instead.
set handle [open $::env(TRIAL_BLOCK_LEF)]
set text [read $handle]
close $handle
if {![regexp {LAYER OVERLAP ;\s*POLYGON ([^;]+);} $text -> coordinates]} {
  error "the abstract gives no OVERLAP polygon"
}
set outline {}
foreach {x y} $coordinates {
  lappend outline [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
set xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
if {[lindex $xs end] != [$master getWidth] || [lindex $ys end] != [$master getHeight]} {
  lappend faults "SIZE [$master getWidth] x [$master getHeight] is not the outline's box"
}
set inside {}
set notch {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
    lassign $cell x0 y0 x1 y1
    if {[inside_polygon $outline [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
      lappend inside $cell
    } else {
      lappend notch $cell
    }
  }
}
if {[llength $notch] != 1} {
  error "the outline leaves [llength $notch] boxes out of its bounding box, not one notch"
}
lassign [lindex $notch 0] notch_x0 notch_y0 notch_x1 notch_y1
puts [format "Notch: %.3f x %.3f um at (%.3f, %.3f)" [expr {($notch_x1 - $notch_x0) / double($dbu)}] \
  [expr {($notch_y1 - $notch_y0) / double($dbu)}] [expr {$notch_x0 / double($dbu)}] [expr {$notch_y0 / double($dbu)}]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Floorplan
# The top is the block's bounding box, with the block at the origin and the RAM in the notch.
initialize_floorplan -die_area [list 0 0 [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}]] -core_area [list 0 0 \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block_inst [$block findInst u_block]
$block_inst setOrient R0
$block_inst setOrigin 0 0
$block_inst setPlacementStatus FIRM

# The RAM stands TRIAL_RAM_CHANNEL um right of the notch's vertical edge, with its pins on
# the M4 tracks and its lower edge at least one um above the horizontal edge.
set ram [$block findInst u_ram]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
set track_origin [lindex [$track_grid getGridY] 0]
set track_pitch [expr {[lindex [$track_grid getGridY] 1] - $track_origin}]
set first_pin [lindex [[lindex [[$ram_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]
set ram_x [expr {$notch_x0 + round($::env(TRIAL_RAM_CHANNEL) * $dbu)}]
set low [expr {$notch_y0 + $dbu + $pin_offset - $track_origin}]
set ram_y [expr {$track_origin + (($low + $track_pitch - 1) / $track_pitch) * $track_pitch - $pin_offset}]
$ram setOrient R0
$ram setOrigin $ram_x $ram_y
$ram setPlacementStatus FIRM
set ram_box [box_list [$ram getBBox]]
puts [format "RAM %s at (%.3f, %.3f), %.3f x %.3f um" $ram_name [expr {$ram_x / double($dbu)}] \
  [expr {$ram_y / double($dbu)}] [expr {[$ram_master getWidth] / double($dbu)}] \
  [expr {[$ram_master getHeight] / double($dbu)}]]

# RAM against the block
# It must lie in the notch, outside the L, and none of its shapes may meet an obstruction or
# a pin of the block on the same layer.
lassign $ram_box ram_x0 ram_y0 ram_x1 ram_y1
if {$ram_x0 < $notch_x0 || $ram_y0 < $notch_y0 || $ram_x1 > $notch_x1 || $ram_y1 > $notch_y1} {
  lappend faults "the RAM is not inside the notch"
}
foreach cell $inside {
  if {[overlaps $ram_box $cell]} {
    lappend faults "the RAM overlaps the block's outline"
  }
}
# The block stands at the origin in R0, so its master's shapes are already in place.
set block_shapes {}
foreach box [$master getObstructions] {
  lappend block_shapes [list [[$box getTechLayer] getName] [box_list $box]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend block_shapes [list [[$box getTechLayer] getName] [box_list $box]]
    }
  }
}
set transform [$ram getTransform]
set ram_shapes [$ram_master getObstructions]
foreach mterm [$ram_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend ram_shapes {*}[$mpin getGeometry]
  }
}
set conflicts 0
foreach box $ram_shapes {
  set layer [[$box getTechLayer] getName]
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $transform apply $rect
  set placed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  foreach shape $block_shapes {
    if {[lindex $shape 0] eq $layer && [overlaps $placed [lindex $shape 1]]} {
      incr conflicts
    }
  }
}
if {$conflicts} {
  lappend faults "$conflicts overlaps of RAM shapes with block shapes"
}
puts "RAM against the block: $conflicts overlaps of its [llength $ram_shapes] shapes with block shapes"

# Block pins
# Every signal pin must touch the outline from inside, face out on at least one side, and
# keep its layer's spacing to wide metal free of obstructions. A supply strap must itself be
# free of them, since the top reaches it from above.
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
}
set checked 0
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lassign [box_list $box] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set open 0
      foreach {px py} [list [expr {$x0 - 1}] $y [expr {$x1 + 1}] $y $x [expr {$y0 - 1}] $x [expr {$y1 + 1}]] {
        if {![inside_polygon $outline $px $py]} {
          incr open
        }
      }
      if {!$supply && !$open} {
        lappend faults "pin $name does not reach the outline"
      }
      set spacing [expr {$supply ? 0 : [$layer getSpacing [$master getWidth] [$master getWidth]]}]
      set pocket [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      set layer_name [$layer getName]
      if {[dict exists $obstructions $layer_name]} {
        foreach obstruction [dict get $obstructions $layer_name] {
          if {[overlaps $pocket $obstruction]} {
            lappend faults "pin $name meets an obstruction on $layer_name"
            break
          }
        }
      }
      incr checked
    }
  }
}
puts "Block pins: $checked pin shapes checked"

# Liberty against LEF
# Every signal pin of the abstract must have a Liberty pin of the same direction, and the
# Liberty cell no pin that the abstract lacks.
set lib_cell [lindex [get_lib_cells */$design] 0]
if {$lib_cell eq ""} {
  error "no Liberty cell $design"
}
set lib_pins [dict create]
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  dict set lib_pins [get_property $lib_pin name] [get_property $lib_pin direction]
}
set lef_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $lib_pins $name]} {
    lappend faults "pin $name is not in the Liberty cell"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend faults "pin $name is [dict get $lib_pins $name] in Liberty and $direction in the abstract"
  }
  dict unset lib_pins $name
  incr lef_pins
}
foreach name [dict keys $lib_pins] {
  lappend faults "pin $name of the Liberty cell is not in the abstract"
}
puts "Liberty against LEF: $lef_pins signal pins"

# Top ports
# A port for a pin on the horizontal edge enters from the top of the die, one for a pin on
# the vertical edge from its right side, each at the pin's track.
set die [$block getDieArea]
foreach bterm [lsort -command compare_names [$block getBTerms]] {
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $block_inst} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "port [$bterm getName] does not reach the block"
  }
  set box [$target getBBox]
  set layer [[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [expr {[$layer getWidth] / double($dbu)}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]]
  } else {
    set location [list [expr {[$die xMax] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location $location \
    -pin_size [list $width $width] -force_to_die_boundary
}

if {[llength $faults]} {
  error "TRIAL TOP FAIL before routing:\n[join $faults \n]"
}

# Routing
set_routing_layers -signal $::env(TRIAL_ROUTING_LAYERS)
global_route -verbose
detailed_route -output_drc $results/trial_top_drc.rpt -verbose 1
write_def $results/trial_top.def
write_db $results/trial_top.odb

set violations 0
if {[file exists $results/trial_top_drc.rpt]} {
  set handle [open $results/trial_top_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$violations} {
  lappend faults "$violations routing violations"
}
set total 0
set routed 0
foreach net [lsort -command compare_names [$block getNets]] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "net [$net getName] is not routed"
    continue
  }
  set length [expr {[$wire getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  incr routed
  puts [format "Net %-14s %8.2f um" [$net getName] $length]
}
puts [format "Routed: %.2f um, %d violations" $total $violations]

# Timing through the views
# One clock on the block's and the RAM's clock pins, which stay unrouted here.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/trial_top.spef
read_spef $results/trial_top.spef
create_clock -name core_clk -period $::env(TRIAL_PERIOD_PS) [get_pins {u_block/core_clk u_ram/clk}]
set_input_delay 200 -clock core_clk [all_inputs]
set_output_delay 200 -clock core_clk [all_outputs]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  -to [get_pins -of_objects [get_cells u_block] -filter "direction == input"]
report_checks -path_delay max -from [get_pins u_ram/clk] -format full -digits 1
report_checks -path_delay max -to [get_ports est_ready] -format full -digits 1

if {[llength $faults]} {
  error "TRIAL TOP FAIL:\n[join $faults \n]"
}
puts "TRIAL TOP PASS: $ram_name in the notch, $routed nets routed to the est_ pins without violations"
