# Helpers of the functional ECO stages

# A flop's name without the suffix that synthesis gives its kind (pivot_pending$_SDFF_PP0_) and
# without the escapes that the database keeps before brackets
proc flop_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" key
  return $key
}

# A netlist name as the database keeps it, with its brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_flop_master {master} {
  return [regexp {^S?DFF|^SDF} [$master getName]]
}

proc is_buffer_master {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins of every signal net, by net name, to find what a step changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Nets whose pins changed between two snapshots, nets that are new, and the nets of resized
# cells. Their wires no longer fit their pins, so they are taken out, and the route step routes
# every signal net that has no wire.
proc unroute_changed {before_pins before_masters} {
  set block [ord::get_db_block]
  set after_pins [net_pins]
  set changed {}
  dict for {name pins} $after_pins {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      lappend changed $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend changed [$net getName]
        }
      }
    }
  }
  set changed [lsort -unique $changed]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Centre of an instance or a port, in database units
proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_port_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "clock path through [$inst getName] is not a buffer or a clock gate"
    }
    set net [$input getNet]
  }
  error "clock path of [$net getName] is over 64 cells deep"
}

# Nets below a clock net, through clock buffers and inverters, that drive flop clock pins
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [is_flop_master $master]} {
        incr sinks
      } elseif {$pin eq "A" && [is_buffer_master $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}
