source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)

set views $::env(VIEWS_DIR)
file mkdir $views
set view $::env(VIEW)
set design $::env(DESIGN_NAME)

# Abstract
# The router's own abstract obstructs the notch, so the abstract is written here from the
# database: the L outline as an OVERLAP polygon, every pin as drawn, and obstructions over the
# L on the signal layers with a pocket at each pin.
proc lef_number {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc lef_rect {box} {
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {lef_number $value}]
  return "RECT [join $corners] ;"
}

if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
  }
  set outline [[$block getDieAreaPolygon] getPoints]

  set lef [open $views/$design.lef w]
  puts $lef "VERSION 5.8 ;"
  puts $lef "BUSBITCHARS \"\[\]\" ;"
  puts $lef "DIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS $::dbu ;\nEND UNITS\n"
  puts $lef "MACRO $design"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  FOREIGN $design 0 0 ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  SIZE [lef_number [$die xMax]] BY [lef_number [$die yMax]] ;"

  # Pins
  # Supply pins must be the M7 straps alone, since M8 and M9 belong to the top.
  set supply_layer $::env(MAX_ROUTING_LAYER)
  set wide [$die dx]
  set pockets [dict create]
  foreach bterm [lsort -command compare_names [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    set supply [expr {$use in {POWER GROUND}}]
    if {[llength [$bterm getBPins]] == 0} {
      error "pin $name has no shape"
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        if {$supply && $layer_name ne $supply_layer} {
          error "supply pin $name has a shape on $layer_name"
        }
        puts $lef "      LAYER $layer_name ;"
        puts $lef "        [lef_rect $box]"
        # A signal pin keeps a margin free around it, so that the top can reach it from
        # outside the die. The router counts an obstruction as wide metal, so the margin is
        # the layer's spacing to a wide shape (72 nm on M4 and M5), not its minimum spacing.
        # A strap is open only where it is drawn.
        set margin [expr {$supply ? 0 : [$layer getSpacing $wide $wide]}]
        dict lappend pockets $layer_name [list \
          [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
      puts $lef "    END"
    }
    puts $lef "  END $name"
  }

  # Outline
  # The L as rectangles: the die box less every cell of the vertex grid that lies outside
  # the polygon.
  set xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  set shape [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
      lassign [lrange $ys $j [expr {$j + 1}]] y0 y1
      if {[inside_polygon $outline [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} continue
      set shape [odb::subtractSet $shape [odb::newSetFromRect $x0 $y0 $x1 $y1]]
    }
  }

  # Obstructions
  puts $lef "  OBS"
  puts $lef "    LAYER OVERLAP ;"
  puts $lef "      POLYGON [join [lmap point $outline {
    list [lef_number [lindex $point 0]] [lef_number [lindex $point 1]]}]] ;"
  set last [$tech findLayer $supply_layer]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] > [$last getRoutingLevel]} continue
    set layer_name [$layer getName]
    set cover $shape
    if {[dict exists $pockets $layer_name]} {
      foreach pocket [dict get $pockets $layer_name] {
        set cover [odb::subtractSet $cover [odb::newSetFromRect {*}$pocket]]
      }
    }
    puts $lef "    LAYER $layer_name ;"
    foreach box [odb::getRectangles $cover] {
      puts $lef "      [lef_rect $box]"
    }
  }
  puts $lef "  END"
  puts $lef "END $design\n\nEND LIBRARY"
  close $lef
  puts "Abstract: $views/$design.lef"
  exit
}

# Netlists
# Cells without devices (fillers and taps) are left out. The second copy carries the supply
# connections for the top's LVS.
if {$view eq "netlist"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
  write_verilog -remove_cells $physical $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v
  exit
}

# Timing view of one corner
# Each corner is written in a session of its own, since with several corners loaded every
# view takes the slow clock-to-output. The constraints are a run-time copy of the functional
# SDC without set_driving_cell, whose slow input cell would otherwise be counted into every
# arc of the view.
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $view]
foreach file $::env($libraries) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set copy $views/${design}_$view.sdc
set handle [open $copy w]
foreach line $lines {
  if {[string match "set_driving_cell *" [string trim $line]]} continue
  puts $handle $line
}
close $handle

set ::clock_tree_built 1
read_constraints $copy
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
