# Timing scenes, RAM pin keep-outs and figures shared by the stages after placement

# Both modes are timed at SS and FF in one session: setup binds at SS, hold at both corners.
# The RAMs' single (typical) view serves both corners under the SDC's 10% derate. The slow
# cells are read first because the first library sets the units.
proc read_timing {} {
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {[info exists read($file)]} continue
    read_liberty $file
    set read($file) 1
  }
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(HOLD_CELLS)
}

# Before the tree (built 0) the port budgets count from the ideal clock edge, after it from
# the registers' mean arrival. A session reads the constraints once, because an input delay
# with a reference pin cannot be replaced.
proc read_modes {built} {
  set ::clock_tree_built $built
  foreach {mode file} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set_mode $mode
    read_constraints $file
  }
  set_mode func
}

# Late clock arrival at SS at each flop of a clock, by instance name; RAMs are left out.
proc flop_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The register-file RAMs end their M4 supply bars 24 nm from their pins, so a via dropped onto
# a pin puts its M4 enclosure within spacing of a bar end. A V4 blockage along each RAM's pin
# edge makes the router reach the pins on M4 and change layers outside the RAM. The blockages
# are taken out again after routing, since some of the grid's own V4 vias lie under them.
proc add_ram_pin_keepouts {} {
  set block [ord::get_db_block]
  set cut [[$block getTech] findLayer V4]
  set keepout $::env(RAM_PIN_VIA_KEEPOUT)
  set obstructions {}
  foreach inst [macro_instances] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {$x0 - 100}]
      set x1 [expr {$x1 + $keepout}]
    } else {
      set x0 [expr {$x0 - $keepout}]
      set x1 [expr {$x1 + 100}]
    }
    lappend obstructions [odb::dbObstruction_create $block $cut $x0 \
      [expr {[tcl::mathfunc::min {*}$ys] - 100}] $x1 [expr {[tcl::mathfunc::max {*}$ys] + 100}]]
  }
  return $obstructions
}

# Notch for the router
# The router takes all that lies outside the die polygon for an obstruction, and that
# obstruction abuts every est_ pin on the notch's edges: each pin then shows a short and an
# end-of-line fault, though the top's wire will run on into the notch. While the router works,
# the die is its bounding box and the notch is blocked on every routing layer by obstructions of
# the flow's own, which leave a pocket in front of each pin, as deep as NOTCH_POCKET_DEPTH and
# NOTCH_POCKET_SIDE wider than the pin on each side, clear of the kit's end-of-line rules. Two
# guards inside the die flank each pin, NOTCH_GUARD_GAP from it, since without them another
# net's wire could end beside the pin as close to the notch as the pocket lets it, and the
# sign-off's checker, which takes the notch as an obstruction, finds the spacing short.
# open_notch returns what close_notch needs to put the polygon back.
proc open_notch {} {
  set block [ord::get_db_block]
  set polygon [$block getDieAreaPolygon]
  set points [$polygon getPoints]
  set box [$block getDieArea]
  set depth [$block micronsToDbu $::env(NOTCH_POCKET_DEPTH)]
  set side [$block micronsToDbu $::env(NOTCH_POCKET_SIDE)]
  set gap [$block micronsToDbu $::env(NOTCH_GUARD_GAP)]
  set guards [dict create]
  set notches {}
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
      lassign [lrange $ys $j [expr {$j + 1}]] y0 y1
      if {![inside_polygon $points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
        lappend notches [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # Pockets, by layer, from the pins that touch a notch
  set pockets [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        set layer [[$pin getTechLayer] getName]
        foreach notch $notches {
          lassign $notch x0 y0 x1 y1
          if {[$pin xMax] == $x0 && [$pin yMin] >= $y0 && [$pin yMax] <= $y1} {
            dict lappend pockets $layer [list $x0 [expr {[$pin yMin] - $side}] \
              [expr {$x0 + $depth}] [expr {[$pin yMax] + $side}]]
            dict lappend guards $layer \
              [list [expr {$x0 - $depth}] [expr {[$pin yMin] - $side}] $x0 [expr {[$pin yMin] - $gap}]] \
              [list [expr {$x0 - $depth}] [expr {[$pin yMax] + $gap}] $x0 [expr {[$pin yMax] + $side}]]
          } elseif {[$pin yMax] == $y0 && [$pin xMin] >= $x0 && [$pin xMax] <= $x1} {
            dict lappend pockets $layer [list [expr {[$pin xMin] - $side}] $y0 \
              [expr {[$pin xMax] + $side}] [expr {$y0 + $depth}]]
            dict lappend guards $layer \
              [list [expr {[$pin xMin] - $side}] [expr {$y0 - $depth}] [expr {[$pin xMin] - $gap}] $y0] \
              [list [expr {[$pin xMax] + $gap}] [expr {$y0 - $depth}] [expr {[$pin xMax] + $side}] $y0]
          } elseif {[$pin xMin] == $x1 || [$pin yMin] == $y1} {
            error "[$bterm getName] touches a notch on an edge that the flow does not open"
          }
        }
      }
    }
  }

  $block setDieArea $box
  set obstructions {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_pockets [expr {[dict exists $pockets [$layer getName]] ? [dict get $pockets [$layer getName]] : {}}]
    foreach notch $notches {
      foreach piece [cut_pockets $notch $depth $layer_pockets] {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$piece]
      }
    }
    if {[dict exists $guards [$layer getName]]} {
      foreach guard [dict get $guards [$layer getName]] {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$guard]
      }
    }
  }
  puts "Notch: [llength $obstructions] obstructions, [llength [concat {*}[dict values $pockets]]] pin pockets"
  return [list $polygon $obstructions]
}

proc close_notch {state} {
  lassign $state polygon obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  [ord::get_db_block] setDieArea $polygon
}

# A notch box less the pockets along its left and bottom edges, as rectangles
proc cut_pockets {notch depth pockets} {
  lassign $notch x0 y0 x1 y1
  set left {}
  set bottom {}
  foreach pocket $pockets {
    lassign $pocket px0 py0 px1 py1
    if {$px0 == $x0} {
      lappend left [list $py0 $py1]
    } elseif {$py0 == $y0} {
      lappend bottom [list $px0 $px1]
    }
  }
  if {![llength $left] && ![llength $bottom]} {
    return [list $notch]
  }
  set pieces [list [list [expr {$x0 + $depth}] [expr {$y0 + $depth}] $x1 $y1]]
  set start [expr {$y0 + $depth}]
  foreach span [lsort -integer -index 0 $left] {
    lassign $span low high
    if {$low > $start} {
      lappend pieces [list $x0 $start [expr {$x0 + $depth}] $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $y1} {
    lappend pieces [list $x0 $start [expr {$x0 + $depth}] $y1]
  }
  set start $x0
  foreach span [lsort -integer -index 0 $bottom] {
    lassign $span low high
    if {$low > $start} {
      lappend pieces [list $start $y0 $low [expr {$y0 + $depth}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $x1} {
    lappend pieces [list $start $y0 $x1 [expr {$y0 + $depth}]]
  }
  return $pieces
}

# Scan chains
# Each chain is followed from its scan_in port, flop by flop (SI in, QN out), through any
# buffers and inverters that the tree and the repairs put in, to its own scan_out port. A
# chain that forks, stops or ends anywhere else stops the flow.
proc chain_reach {net port} {
  set queue [list $net]
  set seen [dict create]
  set flops {}
  set found_port 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set found_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $found_port]
}

proc check_scan_chains {} {
  set block [ord::get_db_block]
  set faults {}
  set total 0
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    while {1} {
      lassign [chain_reach $net scan_out\[$index\]] flops found_port
      if {[llength $flops] == 0} break
      if {[llength $flops] > 1 || $found_port} {
        lappend faults "chain $index forks after $length flops"
        break
      }
      incr length
      set net [[[lindex $flops 0] findITerm QN] getNet]
    }
    if {!$found_port} {
      lappend faults "chain $index stops after $length flops"
    }
    incr total $length
  }
  if {[llength $faults]} {
    error "broken scan chains:\n[join $faults \n]"
  }
  puts "Scan chains: $index whole, $total flops"
  return $total
}

proc area_figures {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set buffers 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set physical [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"}]
    if {!$physical && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {!$physical} {
      set cell_area [expr {$cell_area + $area}]
    } elseif {![$master isFiller]} {
      set tap_area [expr {$tap_area + $area}]
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  foreach box [notch_boxes] {
    lassign $box x0 y0 x1 y1
    set core_area [expr {$core_area - ($x1 - $x0) * ($y1 - $y0) / 1.0e6}]
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  return [dict create \
    cells $cells \
    slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]] \
    buffers $buffers \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]]
}

proc timing_figures {} {
  set figures [dict create]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    dict set figures setup_wns_${scene}_ps [format %.1f [sta::worst_slack -max -scene $scene]]
    dict set figures setup_tns_${scene}_ps [format %.1f [sta::total_negative_slack -max -scene $scene]]
    dict set figures hold_wns_${scene}_ps [format %.1f [sta::worst_slack -min -scene $scene]]
    dict set figures hold_tns_${scene}_ps [format %.1f [sta::total_negative_slack -min -scene $scene]]
  }
  return $figures
}

# Clock arrival at the flops of each clock at SS (late, derates included): earliest, latest,
# mean, and the farthest from the mean among the flops on port paths, which sign-off holds to
# 5% of the period or 30 ps.
proc clock_figures {} {
  set port_flops {}
  foreach pin [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]] {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
  set figures [dict create]
  foreach clock {core_clk fabric_clk} {
    set arrivals [flop_arrivals $clock]
    set values [dict values $arrivals]
    set mean [mean $values]
    set spread 0.0
    foreach name [lsort -unique $port_flops] {
      if {[dict exists $arrivals $name]} {
        set spread [expr {max($spread, abs([dict get $arrivals $name] - $mean))}]
      }
    }
    dict set figures ${clock}_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
    dict set figures ${clock}_latency_mean_ps [format %.1f $mean]
    dict set figures ${clock}_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
    dict set figures ${clock}_port_flops_from_mean_ps [format %.1f $spread]
  }
  return $figures
}

proc write_figures {name figures} {
  set handle [open $::env(RESULTS_DIR)/$name.json w]
  puts $handle "\{"
  puts $handle [join [dict values [dict map {key value} $figures {
    format "  \"%s\": %s" $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]
  }]] ",\n"]
  puts $handle "\}"
  close $handle
  dict for {key value} $figures {
    puts [format "%-28s %s" $key $value]
  }
}
