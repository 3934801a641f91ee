# Connections of a metal-only change, shared by its stage and its timing estimate

# A spare and its tie net carry dont_touch from release 1.2, which the database enforces on
# every connection; it is lifted for the pins that change and set again afterwards.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco3_* $name]} {
      error "no net $name"
    }
    set net [odb::dbNet_create $block $name]
    incr ::metal_new_nets
  }
  return $net
}

set metal_new_nets 0
set metal_pins 0
set metal_touched {}
proc metal_connect {instance pin net_name} {
  set inst [find_instance $instance]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  set net [find_or_create_net $net_name]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::metal_touched [$inst getName] 1
  incr ::metal_pins
}

