# Floorplan of the 1,080 MHz grade: that of release 1.0, with the pins of release 1.x
source [file join [file dirname [info script]] floorplan.tcl]

# Pins of release 1.x
# The 1.0 floorplan spreads the left and bottom pins by the netlist, so the grade's own netlist
# would move them. The grade drops into the slot of 1.x, so every signal pin takes the layer,
# centre and size that it has there, and the floorplan is written again.
set block [ord::get_db_block]
set handle [open $::env(PIN_PLACES)]
set moved 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name of $::env(PIN_PLACES) is not a port of the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr moved
}
close $handle

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$moved != $signal_ports} {
  error "$::env(PIN_PLACES) places $moved pins of $signal_ports signal ports"
}
puts "Pins: $moved placed as in release 1.x"

write_stage 2_floorplan
