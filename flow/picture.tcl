# Picture of the placed block for the documents
set_thread_count $::env(NUM_CORES)

# The open tool cannot read the flow's databases, so the picture is drawn from DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units by size
set block [ord::get_db_block]
set units [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set largest [lsort -decreasing -integer -index 1 [lmap {unit centres} $units {list $unit [llength $centres]}]]

set group 0
foreach entry [lrange $largest 0 5] {
  set unit [lindex $entry 0]
  select -type Inst -name "$unit.*" -highlight $group
  set centres [dict get $units $unit]
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  gui::add_label $x $y [string map {u_ ""} $unit] center white 11
  incr group
}
gui::clear_selections

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
