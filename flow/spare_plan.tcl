source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group recipe
# SPARE_GROUP lists master:role:count for every group, SPARE_DENSE_EXTRA the cells that only
# the groups of the dense regions get. Cells are placed largest first, so the flops and the
# clock gate take the gaps nearest the group's point.
proc recipe {spec} {
  set cells {}
  foreach item $spec {
    lassign [split $item :] master role count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${role}_$index]
    }
  }
  return $cells
}

proc by_width {a b} {
  upvar #0 db db
  set difference [expr {[[$db findMaster [lindex $b 0]] getWidth] - [[$db findMaster [lindex $a 0]] getWidth]}]
  if {$difference != 0} {
    return $difference
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}

lassign $::env(SPARE_TIES) tie_low tie_high
set plain_group [lsort -command by_width [concat [recipe $::env(SPARE_GROUP)] \
  [list [list $tie_low tielo] [list $tie_high tiehi]]]]
set dense_group [lsort -command by_width [concat $plain_group [recipe $::env(SPARE_DENSE_EXTRA)]]]

# Free sites
# The gaps are the runs of abutting fillers in each row. Only fill gives up sites, so nothing
# is ever placed on a macro, its halo, a tap or a start cell.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Keep-outs
# Spares stay out of the band in front of each block pin, where the port wires and the port
# buffers are, and out of the band in front of each RAM's pin edge, which holds the RAM
# inputs' hold buffers and their wires.
set keepouts {}
set pin_clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend keepouts [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
      [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
  }
}
set ram_clearance [expr {round($::env(SPARE_RAM_PIN_CLEARANCE) * $dbu)}]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $ram_clearance}] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $ram_clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
}

proc cut_run {run x0 x1} {
  lassign $run start end
  set pieces {}
  if {$x0 > $start} {
    lappend pieces [list $start [expr {min($end, $x0)}]]
  }
  if {$x1 < $end} {
    lappend pieces [list [expr {max($start, $x1)}] $end]
  }
  return $pieces
}

set runs [dict create]
foreach y [lsort -integer [dict keys $fillers]] {
  set merged {}
  foreach span [lsort -integer -index 0 [dict get $fillers $y]] {
    lassign $span x0 x1
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y || $ky0 >= $y + $row_height} continue
    set pieces {}
    foreach run $merged {
      if {[lindex $run 1] <= $kx0 || [lindex $run 0] >= $kx1} {
        lappend pieces $run
      } else {
        lappend pieces {*}[cut_run $run $kx0 $kx1]
      }
    }
    set merged $pieces
  }
  set origin [$core xMin]
  set aligned {}
  foreach run $merged {
    lassign $run x0 x1
    set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($site_width))) * $site_width}]
    set x1 [expr {$origin + int(floor(($x1 - $origin) / double($site_width))) * $site_width}]
    if {$x1 > $x0} {
      lappend aligned [list $x0 $x1]
    }
  }
  dict set runs $y $aligned
}
set row_ys [lsort -integer [dict keys $runs]]

# Wires of release 1.1 on M1 and M2
# A spare's own M1 and M2 shapes must keep clear of them, and each of its input pins must keep
# one M2 track free above it for the tie net's via, or the router finds no access to the pin.
# The shapes are kept by row and by 1 um column.
set tech [$block getTech]
set core_bottom [$core yMin]
set wire_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set wires [dict create]
set column 1000

proc add_wire_box {layer x0 y0 x1 y1} {
  upvar #0 wires wires column column core_bottom core_bottom row_height row_height
  set row [expr {(($y0 + $y1) / 2 - $core_bottom) / $row_height}]
  for {set bucket [expr {$x0 / $column}]} {$bucket <= $x1 / $column} {incr bucket} {
    dict lappend wires [$layer getName],$row,$bucket [list $x0 $y0 $x1 $y1]
  }
}

set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $item begin [$net getWire]
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set dx [expr {[[$shape getBox] xMin] - [$origin xMin]}]
      set dy [expr {[[$shape getBox] yMin] - [$origin yMin]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] in $wire_layers} {
          add_wire_box [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        }
      }
    } elseif {[$shape getTechLayer] in $wire_layers} {
      add_wire_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

proc wire_near {layer x0 y0 x1 y1 clearance} {
  upvar #0 wires wires column column core_bottom core_bottom row_height row_height
  set x0 [expr {$x0 - $clearance}]
  set y0 [expr {$y0 - $clearance}]
  set x1 [expr {$x1 + $clearance}]
  set y1 [expr {$y1 + $clearance}]
  set row [expr {(($y0 + $y1) / 2 - $core_bottom) / $row_height}]
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    for {set bucket [expr {$x0 / $column}]} {$bucket <= $x1 / $column} {incr bucket} {
      if {![dict exists $wires $layer,$near,$bucket]} continue
      foreach box [dict get $wires $layer,$near,$bucket] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Shapes of each master, as {layer x0 y0 x1 y1 pin} in a row of orientation N; a row of
# orientation FS mirrors them in y.
set m2_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M2]] getGridY]]
set master_shapes [dict create]
proc shapes_of {master} {
  upvar #0 master_shapes master_shapes wire_layers wire_layers
  if {[dict exists $master_shapes [$master getName]]} {
    return [dict get $master_shapes [$master getName]]
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [expr {[$mterm getIoType] eq "INPUT" || [$mterm getName] eq "L" ? [$mterm getName] : ""}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] in $wire_layers} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] in $wire_layers} {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
  }
  dict set master_shapes [$master getName] $shapes
  return $shapes
}

# A spare fits at x in the row at y when its M1 and M2 shapes keep SPARE_WIRE_CLEARANCE from
# every wire, and every input pin drawn only in M1 has an M2 track over it with no wire within
# SPARE_VIA_CLEARANCE of the via's centre.
set wire_clearance [expr {round($::env(SPARE_WIRE_CLEARANCE) * $dbu)}]
set via_clearance [expr {round($::env(SPARE_VIA_CLEARANCE) * $dbu)}]
proc fits {master x y} {
  upvar #0 rows_orient rows_orient row_height row_height m2_tracks m2_tracks \
    wire_clearance wire_clearance via_clearance via_clearance
  set mirrored [expr {[dict get $rows_orient $y] eq "FS"}]
  set pins [dict create]
  foreach shape [shapes_of $master] {
    lassign $shape layer x0 y0 x1 y1 pin
    if {$mirrored} {
      lassign [list [expr {$row_height - $y1}] [expr {$row_height - $y0}]] y0 y1
    }
    set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    if {[wire_near $layer {*}$box $wire_clearance]} {
      return 0
    }
    if {$pin ne ""} {
      dict lappend pins $pin [list $layer {*}$box]
    }
  }
  dict for {pin boxes} $pins {
    set open 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq "M2"} {
        set open 1
        break
      }
      set centre [expr {($x0 + $x1) / 2}]
      foreach track $m2_tracks {
        if {$track <= $y0 || $track >= $y1} continue
        if {![wire_near M2 $centre $track $centre $track $via_clearance]} {
          set open 1
          break
        }
      }
      if {$open} break
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

# Nearest free place
# The free run and the site in it whose centre lies nearest the point (Manhattan) and where the
# spare fits, searched row by row outward from the point's row.
set rows_orient [dict create]
foreach row [$block getRows] {
  dict set rows_orient [[$row getBBox] yMin] [$row getOrient]
}

proc nearest_place {px py master} {
  upvar #0 runs runs row_ys row_ys row_height row_height site_width site_width
  set width [$master getWidth]
  set best {}
  set best_distance inf
  set rows [lsort -real -index 0 [lmap y $row_ys {list [expr {abs($y + $row_height / 2.0 - $py)}] $y}]]
  foreach item $rows {
    lassign $item dy y
    if {$dy >= $best_distance} break
    set index 0
    foreach run [dict get $runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set candidates {}
        for {set x $x0} {$x <= $x1 - $width} {incr x $site_width} {
          lappend candidates [list [expr {abs($x + $width / 2.0 - $px) + $dy}] $x]
        }
        set candidates [lsort -real -index 0 $candidates]
        foreach candidate $candidates {
          lassign $candidate distance x
          if {$distance >= $best_distance} break
          if {[fits $master $x $y]} {
            set best_distance $distance
            set best [list $y $index $x]
            break
          }
        }
      }
      incr index
    }
  }
  return $best
}

proc take_place {place width} {
  upvar #0 runs runs
  lassign $place y index x
  set row_runs [dict get $runs $y]
  set pieces [cut_run [lindex $row_runs $index] $x [expr {$x + $width}]]
  dict set runs $y [lreplace $row_runs $index $index {*}$pieces]
}

# Regions of late changes
# Each dense region is the box that holds the middle 80% of its unit's cells in x and in y.
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  lappend standard_cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dense_boxes {}
foreach item $::env(SPARE_DENSE_UNITS) {
  lassign [split $item :] region prefix
  set xs {}
  set ys {}
  foreach cell $standard_cells {
    if {[string match "${prefix}.*" [lindex $cell 0]]} {
      lappend xs [lindex $cell 1]
      lappend ys [lindex $cell 2]
    }
  }
  set box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  lappend dense_boxes [list $region $box]
  puts [format "Dense region %s: %d cells, box %.1f %.1f %.1f %.1f um" $region [llength $xs] \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Points of the groups
# A square grid at SPARE_PITCH over the core, and one at SPARE_DENSE_PITCH over each dense
# region in its place. A point that falls outside the L or on a macro is dropped, and every
# group goes to the free sites nearest its point.
proc inside_box {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set blocked [notch_boxes]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc open_point {x y} {
  upvar #0 blocked blocked core core
  if {![inside_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $x $y]} {
    return 0
  }
  foreach box $blocked {
    if {[inside_box $box $x $y]} {
      return 0
    }
  }
  return 1
}

set points {}
set dense_pitch [expr {$::env(SPARE_DENSE_PITCH) * $dbu}]
foreach item $dense_boxes {
  lassign $item region box
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $dense_pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $dense_pitch))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $columns}]
      set y [expr {$y0 + ($y1 - $y0) * ($j + 0.5) / $rows}]
      set taken 0
      foreach point $points {
        if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) < $dense_pitch / 2} {
          set taken 1
        }
      }
      if {!$taken && [open_point $x $y]} {
        lappend points [list $region $x $y]
      }
    }
  }
}

set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    set in_dense 0
    foreach item $dense_boxes {
      if {[inside_box [lindex $item 1] $x $y]} {
        set in_dense 1
      }
    }
    if {!$in_dense && [open_point $x $y]} {
      lappend points [list grid $x $y]
    }
  }
}
set points [lsort -real -index 1 [lsort -real -index 2 $points]]

# Groups
set groups {}
proc place_group {region px py} {
  upvar #0 groups groups plain_group plain_group dense_group dense_group db db
  set number [format g%02d [expr {[llength $groups] + 1}]]
  set cells {}
  foreach cell [expr {$region eq "grid" ? $plain_group : $dense_group}] {
    lassign $cell master_name role
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set place [nearest_place $px $py $master]
    if {$place eq ""} {
      error "no free run for $master_name of group $number"
    }
    take_place $place $width
    lappend cells [list spare_${number}_$role $master_name [lindex $place 2] [lindex $place 0] $width]
  }
  set xs [lmap cell $cells {expr {[lindex $cell 2] + [lindex $cell 4] / 2.0}}]
  set ys [lmap cell $cells {lindex $cell 3}]
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  lappend groups [list $number $region $centre $cells]
}

foreach point $points {
  place_group {*}$point
}

# Reach
# Groups are added at the cell farthest from every group until each placed cell has a group
# within SPARE_REACH_UM.
proc farthest_cell {} {
  upvar #0 groups groups standard_cells standard_cells
  set centres [lmap group $groups {lindex $group 2}]
  set worst {}
  set worst_distance -1
  foreach cell $standard_cells {
    lassign $cell name x y
    set nearest inf
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $cell
    }
  }
  return [list $worst $worst_distance]
}

set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set grid_groups [llength $groups]
while {1} {
  lassign [farthest_cell] cell distance
  puts [format "Groups %d, farthest cell %s at %.2f um" [llength $groups] [lindex $cell 0] \
    [expr {$distance / double($dbu)}]]
  if {$distance <= $reach} break
  place_group grid [lindex $cell 1] [lindex $cell 2]
}

# Spare table
# One row a cell, with its group's tie net; the place step and the metal-only changes read it.
file mkdir $::env(RESULTS_DIR)
set handle [open $::env(RESULTS_DIR)/spare_plan.csv w]
puts $handle "instance,master,x_um,y_um,width_um,height_um,tie_net,group,region"
set region_counts [dict create]
set master_counts [dict create]
set spare_area 0.0
foreach group $groups {
  lassign $group number region centre cells
  dict incr region_counts $region
  foreach cell $cells {
    lassign $cell name master_name x y width
    dict incr master_counts $master_name
    set spare_area [expr {$spare_area + $width * $row_height / double($dbu * $dbu)}]
    puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f,spare_%s_tie_lo,%s,%s" $name $master_name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$width / double($dbu)}] \
      [expr {$row_height / double($dbu)}] $number $number $region]
  }
}
close $handle

set figures [area_figures]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
foreach box [notch_boxes] {
  lassign $box x0 y0 x1 y1
  set core_area [expr {$core_area - ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
}
puts "Groups by region: $region_counts"
puts "Cells by master: $master_counts"
set by_region [dict create]
dict for {region count} $region_counts {
  dict set by_region groups_$region $count
}
write_figures spare_1_plan [dict merge [dict create \
  groups [llength $groups] groups_from_grid $grid_groups \
  groups_for_reach [expr {[llength $groups] - $grid_groups}] \
  spare_cells [tcl::mathop::+ {*}[dict values $master_counts]] \
  tie_nets [llength $groups] \
  spare_area_um2 [format %.1f $spare_area] \
  utilization_pct [dict get $figures utilization_pct] \
  utilization_with_spares_pct [format %.2f [expr {[dict get $figures utilization_pct] + 100 * $spare_area / $core_area}]] \
  reach_um [format %.2f [expr {$distance / double($dbu)}]]] $by_region]
