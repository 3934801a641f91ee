source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Fillers by row
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict lappend fillers [[$inst getBBox] yMin] $inst
  }
}

set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}

# Spares
# Each spare takes the sites of the plan. Only the fillers under it are taken out, and the
# start cells are never touched. Spares are locked and dont_touch, since they are part of the
# base layers and no later repair may size, move or remove them.
set handle [open $::env(RESULTS_DIR)/spare_plan.csv]
gets $handle header
set removed {}
set spares {}
set tie_nets [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name master_name x_um y_um width_um height_um tie_net group region
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]

  set row_fillers {}
  foreach filler [dict get $fillers $y] {
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x_end} {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend row_fillers $filler
    }
  }
  dict set fillers $y $row_fillers

  set orient ""
  foreach row [dict get $rows $y] {
    if {[[$row getBBox] xMin] <= $x && [[$row getBBox] xMax] >= $x_end} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    error "no row under $name at $x_um $y_um"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend spares $inst

  if {![dict exists $tie_nets $tie_net]} {
    set net [odb::dbNet_create $block $tie_net]
    $net setSigType SIGNAL
    dict set tie_nets $tie_net $net
  }
  set net [dict get $tie_nets $tie_net]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" || [$mterm getName] eq "L"} {
      $iterm connect $net
    }
  }
}
close $handle
foreach inst $spares {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Gaps beside the spares
# What is left of each gap is filled again, under a prefix of its own, so that the frozen check
# can tell the new fillers from those of release 1.1.
set before [llength [$block getInsts]]
filler_placement -prefix SPAREFILL_ $::env(FILL_CELLS)
set refilled [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose

set handle [open $::env(RESULTS_DIR)/spare_removed_fillers.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
puts "Spares: [llength $spares] cells, [dict size $tie_nets] tie nets,\
  [llength $removed] fillers taken out, $refilled placed again"
write_figures spare_2_place [dict merge [area_figures] [dict create \
  spare_cells [llength $spares] tie_nets [dict size $tie_nets] \
  fillers_removed [llength $removed] fillers_added $refilled]]
write_db $::env(RESULTS_DIR)/spare_2_place.odb
write_def $::env(RESULTS_DIR)/spare_2_place.def
