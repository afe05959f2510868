# tansy_ecc routing

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set step_times {}

proc step_done {name} {
    global step_times start_time
    lappend step_times "$name [expr {[clock seconds] - $start_time}] s"
}

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
}

# Constraints, propagated clocks
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "the constraints did not read cleanly"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global route
# Without -allow_congestion the router stops on any overflow that it can't resolve.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
pin_access
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# The constraints choose the register at the clock mean that port budgets count from by the arrivals they
# see, so they are read again with the routed wires' parasitics in (run 21).
read_sdc $::env(SDC_FILE)
set at_global_route "setup WNS [worst max slow] ps, TNS [format %.1f [sta::total_negative_slack -corner slow -max]] ps at SS, hold WNS [worst min fast] ps at FF"
step_done "global route"

# Repair with routed wires
# Setup is repaired to 20 ps above the limit, which leaves room for the change order's retire logic, and hold
# buffers may not take that margin back. Hold runs with scan_en free as in the clock tree stage, in the two
# passes of hold_repair.tcl.
# Setup repair itself aims 15 ps higher, because global-route parasitics can read a path kinder than
# extraction does: in run 24 the route stage left lane 0's skid count to ready flag path at +21.0 ps and
# extraction read -0.7 ps.
source [file dirname [info script]]/hold_repair.tcl
set setup_margin 20
source [file dirname [info script]]/clock_cells.tcl
set tree_cells [clock_cells $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin + 15}] -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold 10 $setup_margin 20
set_case_analysis 0 [get_ports scan_en]
set clock_cell_count [check_clock_cells $block $tree_cells "the route stage's repair"]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
set after_repair "setup WNS [worst max slow] ps, TNS [format %.1f [sta::total_negative_slack -corner slow -max]] ps at SS, hold WNS [worst min fast] ps at FF"
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_route_global_paths.txt

# West inputs
set die [$block getDieArea]
set west_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[[lindex [$bterm getBPins] 0] getBBox] xMin] == [$die xMin]} {
        lappend west_ports [get_ports [$bterm getName]]
    }
}
set west_hold [get_property [lindex [find_timing_paths -from $west_ports -path_delay min -scenes fast] 0] slack]
set west_setup [get_property [lindex [find_timing_paths -from $west_ports -path_delay max -scenes slow] 0] slack]
set west_slew 0.0
foreach path [find_timing_paths -from $west_ports -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1] {
    set west_slew [expr {max($west_slew, [get_property [get_property $path endpoint] slew_max])}]
}
set west_inputs "hold WNS [format %.1f $west_hold] ps at FF, setup WNS [format %.1f $west_setup] ps at SS,\
    slew at the registers at most [format %.1f $west_slew] ps"
step_done "repair"

# Antennas
repair_antennas -iterations 5
check_antennas -report_file $reports/6_route_antennas.txt
step_done "antennas"

# Detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
step_done "detailed route"

# DRC markers
set markers 0
if {[file exists $reports/6_route_drc.rpt]} {
    set drc [open $reports/6_route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc
}

set report [open $reports/6_route.txt w]
puts $report "after global route: $at_global_route"
puts $report "after repair: $after_repair"
puts $report "west inputs after repair: $west_inputs"
puts $report "detailed route markers: $markers"
puts $report "clock network cells: $clock_cell_count, as the tree stage built them"
# Timing that misses here is left to the closure stage, which repairs against extracted parasitics.
set left {}
foreach {name slack} [list "setup at SS" [worst max slow] "hold at FF" [worst min fast] "hold at SS" [worst min slow]] {
    if {$slack < 0} {
        lappend left "$name $slack ps"
    }
}
puts $report "left to the closure stage: [expr {[llength $left] ? [join $left {; }] : {none}}]"
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report

# A database with markers is kept aside for inspection, so that the flow stops here.
if {$markers > 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_markers.odb
    error "detailed route left $markers markers, see $reports/6_route_drc.rpt"
}
write_db $::env(OUTPUT_DB)
