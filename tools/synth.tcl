# Synthesis of ldl_preprocessor at the slow corner

# Settings as key=value words, then the RTL files
set settings [dict create out build/synth lanes 4 vt RVT,LVT,SLVT threads 4 effort high sdc constraints/func.sdc]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        if {![dict exists $settings $key]} { error "unknown setting $key" }
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} { error "no RTL files given" }
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# Libraries
# The first file sets the units (ps and fF), and the macros, in ns and pF, come last. RVT
# must be among the flavours, since the RTL places RVT clock gates.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour [split [dict get $settings vt] ,] {
    read_liberty [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_*.lib.gz]]
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# Cells kept out
# Plain flops are swapped for scan flops after the floorplan, so only DFFHQNx1 to x3 may be
# used (twins SDFHx1 to x3). DFFHQx4 has no twin. The xp cells are barred by the platform
# for pin access, and the design has no latches and no falling-edge flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -per_port

# Design
# The sign-off RTL check pairs registers by name, so none may be merged, dropped as constant
# or stored inverted.
read_rtl -top ldl_preprocessor -parameter LANES=[dict get $settings lanes] $sources
set_reset_inputs {core_rst_n fabric_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Hierarchy
# Logic is optimized across module borders but stays grouped by module, which keeps the
# counts by unit and timed better than a flat build. The synchronizers keep their borders,
# so that nothing is merged into their stages.
set_keep_hierarchy -all -across
set_keep_hierarchy -ports ldl_reset_sync ldl_sync2

# Constraints
read_sdc -read_dir /opt/signoff [dict get $settings sdc]
# With test_mode held at 0, gatesyn still times the raw resets through the bypass of the
# reset synchronizers, against a window of some 50 ps whatever the set_max_delay says, and
# then reports the clock as missed. Synthesis takes them as false paths instead, which also
# keeps the gates before the synchronizers as written. The sign-off holds them to the SDC.
set_false_path -from [get_ports {core_rst_n fabric_rst_n}]
# gatesyn keeps no margin of its own and builds each path just to the clock. A late derate
# 5% over the layout's leaves room for what placement and wires lose, for about 1% of cells.
set_timing_derate -late -cell_delay 1.10

# Build
synthesize -effort [dict get $settings effort] -stages $out/stages
set netlist $out/ldl_preprocessor.v
write_netlist -flat -paths $netlist

# Reports
# They time against the SDC's own derate.
set_timing_derate -late -cell_delay 1.05
report_results > $out/results.txt
report_checks -path_count 40 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt

# Cells by unit
# A cell belongs to the top-level instance that begins its flat name. Buffers, delay cells
# and ties are left out of the logic count, as the sign-off does.
set handle [open $netlist]
set text [read $handle]
close $handle
set units [dict create]
set parts [dict create]
set flavours [dict create R 0 L 0 SL 0]
set others [dict create buffers 0 ties 0 macros 0]
foreach {line cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?([^\s(]+)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    if {[regexp {^fake} $cell]} {
        dict incr others macros
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} { error "unknown cell $cell in $netlist" }
    dict incr flavours $flavour
    if {[regexp {^(BUF|HB)} $cell]} {
        dict incr others buffers
        continue
    }
    if {[regexp {^TIE} $cell]} {
        dict incr others ties
        continue
    }
    set path [split $name .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    set part [expr {[llength $path] > 2 ? [lindex $path 1] : "own"}]
    regsub {\[\d+\]$} $unit {} unit
    regsub {\[\d+\]$} $part {} part
    dict incr units $unit
    dict incr parts [list $unit $part]
}

set report [open $out/counts.txt w]
puts $report [format "%-24s %8s" unit cells]
set logic 0
# Parts of 500 cells or more inside a unit get a line of their own
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
    incr logic [dict get $units $unit]
    set rest 0
    set listed 0
    foreach key [lsort [dict keys $parts [list $unit *]]] {
        set part [lindex $key 1]
        set count [dict get $parts $key]
        if {$count >= 500 && $part ne "own"} {
            puts $report [format "  %-22s %8d" $part $count]
            incr listed
        } else {
            incr rest $count
        }
    }
    if {$listed} { puts $report [format "  %-22s %8d" "rest" $rest] }
}
puts $report [format "%-24s %8d" "logic cells" $logic]
dict for {kind count} $others { puts $report [format "%-24s %8d" $kind $count] }
set standard 0
dict for {flavour count} $flavours { incr standard $count }
dict for {flavour count} $flavours {
    puts $report [format "%-24s %8d %5.1f%%" "Vt $flavour" $count [expr {100.0 * $count / max(1, $standard)}]]
}
puts $report [format "%-24s %8s" "LANES" [dict get $settings lanes]]
puts $report [format "%-24s %8.1f" "setup slack, unbuffered" [worst_slack]]
close $report
