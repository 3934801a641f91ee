# Picture of the ECO's routed block, with the cells that the ECO added and their nets marked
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

# Added cells by unit, and their nets
# A cell is a few pixels wide at this scale, so each gets a mark at its centre as well as the
# highlight.
set block [ord::get_db_block]
set handle [open $::env(ECO_ADDED)]
set added [split [string trim [read $handle]] \n]
close $handle
set units [dict create]
set nets [dict create]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name is not in the picture's DEF"
  }
  select -type Inst -name $name -highlight 0
  regexp {^([^.]+)\.} [$inst getName] -> unit
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  dict lappend units $unit $centre
  gui::add_label {*}$centre "+" center yellow 7
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] < 40} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [dict keys $nets] {
  select -type Net -name $name -highlight 1
}
# Labels in the free corner at the bottom left, since the cells sit close together
gui::add_label 6 44 "ECO cells (+) and their nets" "left center" white 12
set line 1
dict for {unit centres} $units {
  gui::add_label 6 [expr {44 - 8 * $line}] "[string map {u_ ""} $unit]: [llength $centres] cells" "left center" white 12
  incr line
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
