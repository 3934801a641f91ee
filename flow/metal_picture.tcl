# Picture of the release 1.3 change: the used spares and the wiring of the changed nets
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

# Changed nets
# New nets and nets routed again in full in one colour, the nets that only gained a branch in
# another; a branch net shows all its wiring, the kept part included.
set block [ord::get_db_block]
set handle [open $::env(METAL_NETS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] kind name
  set colour [expr {$kind eq "branch" ? 3 : 1}]
  select -type Net -name $name -highlight $colour
}
close $handle

# Used spares, marked, and each group with the number of its cells in use
set handle [open $::env(METAL_PLAN)]
gets $handle
set groups [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] gate spare master group region x y
  select -type Inst -name $spare -highlight 0
  gui::add_label $x $y "+" center cyan 12
  dict lappend groups $group [list $x $y]
}
close $handle
dict for {group points} $groups {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  gui::add_label [expr {[tcl::mathfunc::max {*}$xs] + 1.0}] [expr {[tcl::mathfunc::max {*}$ys] + 1.0}] \
    "$group: [llength $points] used" "left center" white 11
}
lassign [split $::env(PICTURE_AREA) ,] left bottom
gui::add_label [expr {$left + 1}] [expr {$bottom + 3}] "used spares (+), new and rerouted nets (yellow)," "left center" white 10
gui::add_label [expr {$left + 1}] [expr {$bottom + 1.5}] "nets with a new branch, drawn whole (red)" "left center" white 10

set area [split $::env(PICTURE_AREA) ,]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
