# Steps and checks shared by the layout stages

proc read_libraries {} {
  foreach file $::env(LIB_FILES) {
    read_liberty $file
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# A constraint whose object list comes back empty stops the flow, so that a renamed port or
# register cannot drop a budget unnoticed.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set misses [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
  if {[llength $misses]} {
    error "constraints in $file match nothing:\n[join $misses \n]"
  }
}

# Register data pins and outputs without a setup requirement, other than those held
# constant, are unconstrained endpoints.
proc check_endpoints {} {
  set unconstrained {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_max] ne "INF"} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend unconstrained [get_full_name $pin]
  }
  foreach port [all_outputs] {
    if {[get_property $port slack_max] ne "INF"} continue
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} continue
    lappend unconstrained [get_full_name $port]
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as\n[join [lrange $unconstrained 0 19] \n]"
  }
  puts "Endpoints: all constrained"
}

proc ports_by_bit {bus} {
  set ports {}
  foreach port [get_ports $bus\[*\]] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    lappend ports [list $bit $port]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command compare_names $macros]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

proc shared_inputs {first second} {
  set count 0
  set theirs [input_nets $second]
  foreach net [input_nets $first] {
    if {$net in $theirs} {
      incr count
    }
  }
  return $count
}

# A macro is legal when it is placed and fixed in R0 or MY, lies inside the core and outside
# the notch, has its pins on the M4 tracks, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set track_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set track_origin [lindex [$track_grid getGridY] 0]
  set track_pitch [expr {[lindex [$track_grid getGridY] 1] - $track_origin}]
  set faults {}
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach notch [notch_boxes] {
      lassign $notch nx0 ny0 nx1 ny1
      if {$lx < $nx1 && $ux > $nx0 && $ly < $ny1 && $uy > $ny0} {
        lappend faults "$name reaches into the notch"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch != 0} {
        lappend faults "$name has its pins off the M4 tracks"
      }
      break
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$lx < $ox1 && $ux > $ox0 && $ly < $oy1 && $uy > $oy0} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [llength $boxes] legal"
}

# Boxes of the core's bounding box that the outline leaves out. The database keeps the die as
# a polygon but the core only as its bounding box, so each notch of the die is widened by the
# core margin along its inner edges.
proc notch_boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin [expr {[$core xMin] - [$die xMin]}]
  set points [[$block getDieAreaPolygon] getPoints]
  set boxes {}
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
      lassign [lrange $ys $j [expr {$j + 1}]] y0 y1
      if {[inside_polygon $points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} continue
      lappend boxes [list \
        [expr {$x0 == [$die xMin] ? [$core xMin] : $x0 - $margin}] \
        [expr {$y0 == [$die yMin] ? [$core yMin] : $y0 - $margin}] \
        [expr {$x1 == [$die xMax] ? [$core xMax] : $x1 + $margin}] \
        [expr {$y1 == [$die yMax] ? [$core yMax] : $y1 + $margin}]]
    }
  }
  return $boxes
}

proc inside_polygon {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    if {($ay > $y) != ($by > $y)} {
      set cross [expr {$ax + double($y - $ay) * ($bx - $ax) / ($by - $ay)}]
      if {$x < $cross} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

# Every supply pin of every instance must sit on VDD or VSS, and both grids must be joined
# to their pins without islands.
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on their net, such as\n[join [lrange $open 0 19] \n]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "Supplies: every pin on VDD or VSS, both grids joined"
}

proc write_stage {name} {
  set base $::env(RESULTS_DIR)/$name
  write_def $base.def
  write_verilog $base.v
  write_db $base.odb
}

# The scan twin of a plain flop keeps its drive, edge and flavour (DFFHQNx2_ASAP7_75t_L becomes
# SDFHx2_ASAP7_75t_L). A flop with a true Q output has no twin, since every scan flop of the
# kit has only QN, so it stops the flow.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_(.+)$} $name -> edge inverted drive suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if {$inverted eq "" || $twin eq "NULL"} {
    error "flop $name has no scan twin"
  }
  return $twin
}

proc add_to {name key value} {
  upvar $name table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

# Share of the free sites that cells take in a box (microns), as a whole and in the fullest
# bin of 10 x 10 um; macros are not free.
proc cell_density {x0 y0 x1 y1} {
  set bin 10.0
  set columns [expr {int(ceil(($x1 - $x0) / $bin))}]
  set rows [expr {int(ceil(($y1 - $y0) / $bin))}]
  set used [dict create]
  set blocked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / 1000.0}]
    set ly [expr {[$box yMin] / 1000.0}]
    set ux [expr {[$box xMax] / 1000.0}]
    set uy [expr {[$box yMax] / 1000.0}]
    if {[[$inst getMaster] isBlock]} {
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
          set bx0 [expr {$x0 + $column * $bin}]
          set by0 [expr {$y0 + $row * $bin}]
          set bx1 [expr {min($x1, $bx0 + $bin)}]
          set by1 [expr {min($y1, $by0 + $bin)}]
          set width [expr {min($ux, $bx1) - max($lx, $bx0)}]
          set height [expr {min($uy, $by1) - max($ly, $by0)}]
          if {$width > 0 && $height > 0} {
            add_to blocked "$column $row" [expr {$width * $height}]
          }
        }
      }
      continue
    }
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set key "[expr {int(($x - $x0) / $bin)}] [expr {int(($y - $y0) / $bin)}]"
    add_to used $key [expr {($ux - $lx) * ($uy - $ly)}]
  }
  set total_used 0.0
  set total_free 0.0
  set peak 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set key "$column $row"
      set area [expr {(min($x1, $x0 + ($column + 1) * $bin) - ($x0 + $column * $bin)) *
        (min($y1, $y0 + ($row + 1) * $bin) - ($y0 + $row * $bin))}]
      set free [expr {$area - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0.0)}]
      set cells [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
      set total_used [expr {$total_used + $cells}]
      set total_free [expr {$total_free + $free}]
      if {$free > 0.5 * $bin * $bin} {
        set peak [expr {max($peak, $cells / $free)}]
      }
    }
  }
  return [list [expr {$total_used / $total_free}] $peak]
}
