source [file join [file dirname [info script]] procs.tcl]
set_thread_count $::env(NUM_CORES)

# Netlist and constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
check_endpoints

# Area to place
# Every plain flop is counted as its scan twin, since the swap follows straight after the
# outline and the utilization target holds for the scan netlist.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# Outline
# The die is an L in a 2:1 box of height h, with the top-right 45% of the width by 40% of the
# height cut out, and the core lies a margin m inside it. The core area is then
# (2h - 2m)(h - 2m) - 0.36 h^2 = 1.64 h^2 - 6 m h + 4 m^2, solved here for h.
set row 0.27
set site 0.054
set margin [expr {4 * $row}]
set root [expr {sqrt(36 * $margin ** 2 - 4 * 1.64 * (4 * $margin ** 2 - $core_target))}]
set height [expr {(6 * $margin + $root) / (2 * 1.64)}]
set height [expr {2 * $margin + round(($height - 2 * $margin) / $row) * $row}]
# The outline was fixed at RTL freeze. The height that the area asks for is still printed, so
# that a netlist which outgrows the frozen outline shows.
set area_height $height
if {[info exists ::env(DIE_HEIGHT)]} {
  set height $::env(DIE_HEIGHT)
}
set width [expr {2 * $height}]
set notch_width [expr {round(0.45 * $width / $site) * $site}]
set notch_height [expr {round(0.40 * $height / $row) * $row}]
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set notch_left [expr {$notch_x - $margin}]
set notch_bottom [expr {$notch_y - $margin}]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_bottom \
  $notch_left $notch_bottom $notch_left $core_top $core_left $core_top]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts [format "Outline: die %.3f x %.3f um, notch %.3f x %.3f um, core target %.1f um2\
  (cells %.1f, macros %.1f), height for %s%% %.3f um" $width $height $notch_width $notch_height \
  $core_target $cell_area $macro_area $::env(CORE_UTILIZATION) $area_height]

# Gram RAMs
# Both RAMs take the same 256 write-data nets from the accumulator, so they sit flush with the
# top edge with their pin edges facing each other across one channel. The pair is centred on
# the left part, and the channel opens down into the middle of the engine, which reads the
# Gram words. The channel's rows (about 830 um2) hold about five hold buffers for each of its
# 272 input nets (100 um2) with room for the logic at the pins.
set gram_channel 20.0
set gram_rams [instances_of fakeram7_64x256]
set gram_height [expr {[[[lindex $gram_rams 0] getMaster] getHeight] / 1000.0}]
set gram_width [expr {[[[lindex $gram_rams 0] getMaster] getWidth] / 1000.0}]
set gram_x [expr {round((($core_left + $notch_left) / 2 - $gram_width - $gram_channel / 2) / $site) * $site}]

# The RAMs' pins lie on the M4 tracks when the RAM's origin is on the 48 nm track grid, so the
# top edge is rounded down to it and may stand up to 47 nm below the core's edge.
set m4_pitch 0.048
set gram_y [expr {floor(($core_top - $gram_height) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name [[lindex $gram_rams 0] getName] -location [list $gram_x $gram_y] \
  -orientation MY
place_macro -macro_name [[lindex $gram_rams 1] getName] \
  -location [list [expr {$gram_x + $gram_width + $gram_channel}] $gram_y] -orientation R0

# Factor RAMs
# The slice of a set that both banks store arrives on the same 64 write-data nets, so the two
# RAMs that share the most input nets face each other across one channel. The four pairs fill
# the bottom arm with their backs abutting, the last flush with the right edge. Each channel's
# rows (about 260 um2) hold the hold buffers of its 82 input nets (30 um2), and the channel
# opens up toward the neck and down to the output skid in the 14 um band below the RAMs.
set factor_channel 10.0
set skid_band [expr {52 * $row}]
set unpaired [instances_of fakeregfile_128x64]
set pairs {}
while {[llength $unpaired]} {
  set first [lindex $unpaired 0]
  set unpaired [lrange $unpaired 1 end]
  set partner [lindex $unpaired 0]
  foreach other $unpaired {
    if {[shared_inputs $first $other] > [shared_inputs $first $partner]} {
      set partner $other
    }
  }
  set unpaired [lsearch -all -inline -not -exact $unpaired $partner]
  lappend pairs [list $first $partner]
}
set factor_width [expr {[[[lindex $pairs 0 0] getMaster] getWidth] / 1000.0}]
set pair_width [expr {2 * $factor_width + $factor_channel}]
set factor_y [expr {ceil(($core_bottom + $skid_band) / $m4_pitch) * $m4_pitch}]
set pair_x [expr {$core_right - [llength $pairs] * $pair_width}]
foreach pair $pairs {
  lassign $pair left right
  place_macro -macro_name [$left getName] -location [list $pair_x $factor_y] -orientation MY
  place_macro -macro_name [$right getName] \
    -location [list [expr {$pair_x + $factor_width + $factor_channel}] $factor_y] -orientation R0
  set pair_x [expr {$pair_x + $pair_width}]
}

# Taps
# Rows stop 1.08 um short of every macro. Taps stand every 50 um along a row, shifted by 25 um
# from one row to the next, so no cell lies more than 25 um from a tap on either well, inside
# the kit's 30 um. Each row piece also ends in a tap.
set macro_halo 1.08
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel-estimate pins
# place_pins leaves a polygon's inner edges alone, so these are placed one by one, in bit order
# out from the notch's inner corner: the sideband and est_data[95:48] on M4 up the vertical
# edge, est_data[47:0] on M5 along the horizontal edge. Every pin sits on a track, 12 tracks
# from the next. Note that the router reports an end-of-line fault between each of these pins
# and the notch, which it counts as an obstruction.
set corner_gap 2.0
set pin_length 0.084
set track_offset 0.012
set m5_pitch 0.048
set vertical_pins [concat [get_ports {est_valid est_ready est_streams[*] est_antenna[*] est_tone[*]}] \
  [lrange [ports_by_bit est_data] 48 end]]
set y [expr {ceil(($notch_y + $corner_gap - $track_offset) / $m4_pitch) * $m4_pitch + $track_offset}]
foreach port $vertical_pins {
  place_pin -pin_name [get_full_name $port] -layer M4 -pin_size [list $pin_length 0.024] \
    -location [list [expr {$notch_x - $pin_length / 2}] $y]
  set y [expr {$y + 12 * $m4_pitch}]
}
set x [expr {ceil(($notch_x + $corner_gap - $track_offset) / $m5_pitch) * $m5_pitch + $track_offset}]
foreach port [lrange [ports_by_bit est_data] 0 47] {
  place_pin -pin_name [get_full_name $port] -layer M5 -pin_size [list 0.024 $pin_length] \
    -location [list $x [expr {$notch_y - $pin_length / 2}]]
  set x [expr {$x + 12 * $m5_pitch}]
}

# Pins on the outer edges
set_io_pin_constraint -pin_names [get_ports {fac_*}] -region bottom:$notch_x-$width
set_io_pin_constraint -pin_names [get_ports {ahb_* core_* fabric_* scan_* test_mode}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# Power grid
# M1 and M2 follow the rows. M5 straps come in VDD/VSS pairs every 2.7 um and M6 pairs every
# 5.4 um, and the M7 straps, every 5.4 um, are the block's supply pins. The top feeds them
# where its M8 straps cross, taken as every 20 um for each net. The grid is sized for at most
# 1.5% of drop from those points, at 4 W/mm2 over the core and the RAMs' own figures, which
# leaves the other half of the 3% to the top.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The factor RAMs draw twice the core's power density, and the last pair is flush with the right
# edge, so the M7 pairs stand every 5.4 um and the last VSS strap lies just inside that edge.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 0.72
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the 45 nm that the kit's deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The RAMs' supply pins are M4 bars across the whole macro. The core's M5 straps run over
# them, and this grid drops the vias.
define_pdn_grid -name rams -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}
pdngen

source [file join [file dirname [info script]] scan_swap.tcl]

check_macros
check_supplies
write_stage 2_floorplan
