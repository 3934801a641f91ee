# Picture of the release 1.2 layout with every spare cell marked and each group labelled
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

# Spare cells by group
# A cell is a few pixels wide at this scale, so each gets a mark at its centre as well as the
# highlight, and each group its number above its cells.
set block [ord::get_db_block]
set handle [open $::env(SPARE_TABLE)]
gets $handle header
set groups [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name master x y width height tie_net group region
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is not in the picture's DEF"
  }
  select -type Inst -name $name -highlight 0
  set centre [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
  gui::add_label {*}$centre "+" center yellow 7
  dict lappend groups $group $centre
}
dict for {group centres} $groups {
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  gui::add_label [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {[tcl::mathfunc::max {*}$ys] + 2.5}] [string range $group 1 end] center white 8
}
gui::add_label 6 44 "[dict size $groups] spare groups" "left center" white 12

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
