source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] stages.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/5_eco.odb

# The typical libraries give the leakage figures. They are read ahead of the timing scenes,
# since a library read once there are several scenes must name one, and their units equal
# those of the slow libraries.
set timing_libraries [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]
foreach file $::env(TYPICAL_LIB_FILES) {
  if {$file ni $timing_libraries} {
    read_liberty $file
  }
}
read_timing
define_scene func_typical -mode func -liberty $::env(TYPICAL_LIB_FILES)
read_modes 1
source $::env(SET_RC_TCL)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Parasitics
# A swap keeps every wire, so one extraction holds throughout. Only the router's own is read,
# not the sign-off's, so that the stage gives the same cells from a clean checkout as in a
# tree that has been signed off. It reads about 6 ps of setup slack under the sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_leakage.spef
foreach scene {func_slow func_fast shift_slow shift_fast func_typical} {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_leakage.spef
}

set setup_floor $::env(LEAKAGE_SETUP_FLOOR)
set hold_floor $::env(LEAKAGE_HOLD_FLOOR)
set block [ord::get_db_block]
set typical [sta::find_scene func_typical]

# Leakage at the typical corner under the timer's default activity. It reads lower than the
# sign-off's power runs, where the testbench's activity sets the states of the cells.
proc leakage_figures {} {
  set sums [dict create R 0.0 L 0.0 SL 0.0]
  set cells [dict create R 0 L 0 SL 0]
  foreach inst [get_cells *] {
    set name [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [string match TAPCELL* $name]} continue
    set leakage [lindex [sta::instance_power $inst $::typical] 2]
    dict set sums $flavour [expr {[dict get $sums $flavour] + $leakage}]
    dict incr cells $flavour
  }
  set figures [dict create]
  dict for {flavour watts} $sums {
    set vt [string tolower $flavour]vt
    dict set figures cells_$vt [dict get $cells $flavour]
    dict set figures leakage_${vt}_uw [format %.2f [expr {$watts * 1e6}]]
  }
  return $figures
}

proc limit_figures {} {
  return [dict create \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]]
}

proc worst {slacks} {
  set low INF
  foreach slack $slacks {
    if {$slack ne "INF" && ($low eq "INF" || $slack < $low)} {
      set low $slack
    }
  }
  return $low
}

# A slack may fall only while it stays at or above its floor, and one already under the floor
# may not fall at all.
proc allowed {slack_before slack_after floor} {
  if {$slack_after eq "INF"} {
    return 1
  }
  if {$slack_before eq "INF"} {
    return [expr {$slack_after >= $floor}]
  }
  return [expr {$slack_after >= min($slack_before, $floor)}]
}

# Endpoints under a floor before any swap, with their slack
proc ends_under {delay floor} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 \
      -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $ends
}

set before [dict merge [area_figures] [timing_figures] [leakage_figures] [limit_figures]]
set setup_ends [ends_under max $setup_floor]
set hold_ends [ends_under min $hold_floor]

# Candidates
# Cells on a clock network keep their flavour, so that the tree's latency and skew stay as
# built. Each candidate is judged by the slack at its own data pins.
proc candidates {flavour} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![regexp "^(.+)_ASAP7_75t_${flavour}\$" [$master getName]]} continue
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set pins {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength [get_property $pin clocks]]} {
        if {[$iterm isOutputSignal]} {
          set clock 1
        }
        continue
      }
      lappend pins $pin
    }
    if {$clock || ![llength $pins]} continue
    set cell [sta::db_inst_to_sta $inst]
    lappend found [list [get_full_name $cell] [worst [lmap pin $pins {get_property $pin slack_max}]] $pins $cell]
  }
  # Most slack first; the sort is stable, so equal slacks keep the order of names.
  set found [lsort -index 0 $found]
  return [lsort -real -decreasing -index 1 [lmap entry $found {
    lreplace $entry 1 1 [expr {[lindex $entry 1] eq "INF" ? 1e9 : [lindex $entry 1]}]
  }]]
}

# Swaps
# Each cell is swapped alone and timed at once. It stays when no data pin of it lost setup
# slack below the setup floor or hold slack below the hold floor. The swapped cells are kept
# by the timer's names, which differ from the database's in their escapes.
set swapped [dict create]
set counts [dict create]
proc recover {from to} {
  set kept 0
  set refused 0
  set skipped 0
  foreach entry [candidates $from] {
    lassign $entry name slack pins cell
    set master [get_property $cell ref_name]
    set target [regsub "_${from}\$" $master _$to]
    if {[[ord::get_db] findMaster $target] eq "NULL" || ![llength [get_lib_cells -quiet */$target]]} {
      incr skipped
      continue
    }
    # A swap was never seen to cost the paths through a cell under a picosecond at SS, so a
    # cell with less than that above the floor is not tried.
    set setup_before [lmap pin $pins {get_property $pin slack_max}]
    if {[worst $setup_before] ne "INF" && [worst $setup_before] < $::setup_floor + 1.0} {
      incr skipped
      continue
    }
    set hold_before [lmap pin $pins {get_property $pin slack_min}]
    if {![replace_cell $cell $target]} {
      incr refused
      continue
    }
    set keep 1
    foreach pin $pins setup $setup_before hold $hold_before {
      if {![allowed $setup [get_property $pin slack_max] $::setup_floor] ||
          ![allowed $hold [get_property $pin slack_min] $::hold_floor]} {
        set keep 0
        break
      }
    }
    if {$keep} {
      incr kept
      if {![dict exists $::swapped $name]} {
        dict set ::swapped $name [list $cell $master]
      }
    } else {
      replace_cell $cell $master
      incr refused
    }
  }
  dict set ::counts swapped_[string tolower $from]vt_to_[string tolower $to]vt $kept
  dict set ::counts refused_[string tolower $from]vt_to_[string tolower $to]vt $refused
  puts "Leakage: $from to $to, $kept swapped, $refused refused, $skipped without slack or twin"
}

recover SL L
recover L R

# The list is written now for a look at any endpoint that stops the stage below, and again at
# the end.
proc write_swaps {} {
  set handle [open $::reports/5_leakage_swaps.txt w]
  dict for {name entry} $::swapped {
    lassign $entry cell master
    puts $handle "$name $master [get_property $cell ref_name]"
  }
  close $handle
}
write_swaps

# Endpoints
# A swap also changes the load and slew on the nets around the cell, and a register's load on
# its clock net, which the pin checks do not see. An endpoint that ends under its floor gets
# back the swapped cells on its worst path, or failing those, the swapped cells on the nets of
# that path's cells, then those on the clock nets of its two registers, then those of its
# whole fan-in.
proc swapped_on {nets} {
  set names {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $::swapped $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

proc restore_paths {delay floor ends_before} {
  set restored 0
  set stuck {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set limit $floor
    if {[dict exists $ends_before $endpoint]} {
      set limit [dict get $ends_before $endpoint]
    }
    if {[get_property $end slack] >= $limit} continue
    set on_path {}
    set nets {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $::swapped $name]} {
        lappend on_path $name
      }
      if {![get_property $pin is_port]} {
        foreach other [get_pins -quiet -of_objects [get_property $pin instance]] {
          lappend nets {*}[get_property $other net]
        }
      }
    }
    if {![llength $on_path]} {
      set on_path [swapped_on $nets]
    }
    if {![llength $on_path]} {
      set clock_nets {}
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_property $pin instance]] {
          if {[llength [get_property $clock_pin clocks]] && [get_property $clock_pin direction] eq "input"} {
            lappend clock_nets {*}[get_property $clock_pin net]
          }
        }
      }
      set on_path [swapped_on $clock_nets]
    }
    if {![llength $on_path]} {
      foreach cell [get_fanin -to [get_property $end endpoint] -flat -only_cells] {
        if {[dict exists $::swapped [get_full_name $cell]]} {
          lappend on_path [get_full_name $cell]
        }
      }
    }
    if {![llength $on_path]} {
      lappend stuck "$endpoint ([get_property $end slack] ps, floor $limit ps)"
    }
    foreach name [lsort -unique $on_path] {
      replace_cell {*}[dict get $::swapped $name]
      dict unset ::swapped $name
      incr restored
    }
  }
  return [list $restored $stuck]
}

set restored 0
while {1} {
  lassign [restore_paths max $setup_floor $setup_ends] setup_restored setup_stuck
  lassign [restore_paths min $hold_floor $hold_ends] hold_restored hold_stuck
  if {$setup_restored + $hold_restored == 0} break
  incr restored [expr {$setup_restored + $hold_restored}]
}
puts "Leakage: $restored swaps taken back for endpoints under their floor"
if {[llength $setup_stuck] || [llength $hold_stuck]} {
  error "Leakage: endpoints under their floor with no swapped cell near them:\n[join [concat $setup_stuck $hold_stuck] \n]"
}
dict set counts restored $restored
dict set counts swapped [dict size $swapped]

set after [dict merge [area_figures] [timing_figures] [leakage_figures] [limit_figures]]
foreach key {slew_violations capacitance_violations fanout_violations} {
  if {[dict get $after $key] > [dict get $before $key]} {
    error "Leakage: $key rose from [dict get $before $key] to [dict get $after $key]"
  }
}

# Summary
write_swaps
puts [format "%-28s %12s %12s" figure before after]
dict for {key value} $after {
  if {[regexp {^(cells_|leakage_|slvt_pct|setup_wns_(func|shift)_slow|hold_wns_(func|shift)_(fast|slow)|.*_violations)} $key]} {
    puts [format "%-28s %12s %12s" $key [dict get $before $key] $value]
  }
}
set figures $counts
dict for {key value} $before {
  dict set figures ${key}_before $value
}
write_figures 5_leakage [dict merge $figures $after]
write_stage 5_leakage
