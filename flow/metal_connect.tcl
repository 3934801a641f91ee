source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(METAL_START_DB)
set block [ord::get_db_block]

# Connections of the mapped gates
source [file join [file dirname [info script]] metal_procs.tcl]
source $::env(METAL_CONNECT_TCL)

foreach name [dict keys $metal_touched] {
  if {[string match spare_* $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
puts "Connected: $metal_pins pins, $metal_new_nets new nets"

# Wiring of the nets that lose a pin
# Such a net would keep a stub onto a pin that now belongs to another net, so its wiring goes
# and it is routed again in full. A net that only gains a pin keeps its wiring.
set handle [open $::env(METAL_NETS)]
gets $handle
set destroyed 0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] kind name
  set net [find_or_create_net $name]
  if {$kind eq "reroute"} {
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "$name has no wiring in the start database"
    }
    odb::dbWire_destroy $wire
    incr destroyed
  } elseif {$kind eq "new" && [$net getWire] ne "NULL"} {
    error "new net $name has wiring"
  }
}
close $handle
puts "Wiring removed from $destroyed nets"

write_figures metal_2_connect [dict create pins_connected $metal_pins nets_created $metal_new_nets \
  nets_unwired $destroyed]
write_db $::env(RESULTS_DIR)/metal_2_connect.odb
write_def $::env(RESULTS_DIR)/metal_2_connect.def
