# Scan flops in place of plain flops
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend left_out "[$inst getName] ([[$inst getMaster] getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  # The scan twin has two pins more, so its master cannot be swapped in place. The flop is
  # rebuilt under its own name, and SI joins the D net until the chains are stitched.
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
global_connect

# Flops with an asynchronous clear (the reset synchronizers) have no scan twin and stay out
# of the chains. In test mode the raw resets bypass them.
puts "Scan swap: $swapped flops, [llength $left_out] left out"
foreach entry $left_out {
  puts "  not swapped: $entry"
}
