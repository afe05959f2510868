# tansy_ecc clock tree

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

# Constraints, ideal clocks
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "the constraints did not read cleanly"
}

# Parasitics
# The tree routes on M4 to M7, so we estimate its wires as M5 (19 ohm/um) rather than with the platform's
# 51 ohm/um, which would overstate the insertion delay.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them well before the flops. We take
# their clock pins off and give each macro a leaf buffer of the register tree afterwards. The flops that
# shared the macro's clock net tell which leaves belong to the same branch.
set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} continue
        set net_name [$net getName]
        if {![info exists branch_flops($net_name)]} {
            set branch_flops($net_name) {}
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] isSequential] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend branch_flops($net_name) [$load getInst]
                }
            }
        }
        dict lappend macro_pins $inst [list [[$iterm getMTerm] getName] $net_name]
        $iterm disconnect
    }
}
step_done "macro pins off"

# Tree
# clk_core and clk_csr each get a tree from their own port. Leaves are LVT buffers with sink clusters of
# about 20 flops, and gated branches are balanced by level against the free ones.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none
step_done "clock_tree_synthesis"

# Macro leaf buffers
# Each macro gets its own BUFx8 beside its clock pins, fed from the net that feeds the nearest leaf of its
# branch, so the macro sits at leaf depth. Hanging the pins on a flop leaf instead overloaded that leaf and
# put 90 ps of skew between its flops and their neighbours.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set macro_lines {}
set index 0
dict for {inst pins} $macro_pins {
    set net_name [lindex $pins 0 1]
    set pin_x 0
    set pin_y 0
    foreach entry $pins {
        lassign [[$inst findITerm [lindex $entry 0]] getAvgXY] found x y
        set pin_x [expr {$pin_x + $x / [llength $pins]}]
        set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set best ""
    foreach flop $branch_flops($net_name) {
        foreach load [[[$flop findITerm CLK] getNet] getITerms] {
            if {![$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list [$load getInst] $distance]
            }
        }
    }
    if {$best eq ""} {
        error "no register leaf found for [$inst getName] on $net_name"
    }
    set leaf [lindex $best 0]
    set feed [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$index]
    set clock_net [odb::dbNet_create $block clknet_macro_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $clock_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend macro_lines [list [$inst getName] [join [lmap entry $pins {lindex $entry 0}] ,] [$buffer getName] \
        [$feed getName] [expr {double([lindex $best 1]) / $dbu}]]
    incr index
}
global_connect
step_done "macro leaf buffers"

# Constraints, propagated clocks
# Port budgets now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
}
set before_repair "setup WNS [worst max slow] ps at SS, hold WNS [worst min fast] ps at FF"

# Timing repair
# Setup first, with the SDC as it is. Hold runs with scan_en free, so that the short QN to SI hops of the
# chains get their hold buffers here and not only in shift mode at sign-off.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
step_done "setup repair"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
step_done "hold repair"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
step_done "detailed placement"

write_db $::env(OUTPUT_DB)

# Report
estimate_parasitics -placement
set buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        incr buffers
    } elseif {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

set setup_slack [worst max slow]
set setup_total [format %.1f [sta::total_negative_slack -corner slow -max]]
set hold_fast [worst min fast]
set hold_slow [worst min slow]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
step_done "report"

set report [open $reports/5_cts.txt w]
puts $report "clock buffers: $buffers (root BUFx24, tree BUFx4/8/12, LVT), wires estimated on M5"
puts $report "before repair: $before_repair"
puts $report "setup WNS $setup_slack ps, TNS $setup_total ps (SS, func)"
puts $report "hold WNS $hold_fast ps at FF, $hold_slow ps at SS (func), after $hold_buffers hold buffers"
puts $report ""
puts $report "macro leaf buffers (macro, clock pins, buffer, feed net, distance from the pins to the nearest leaf in um)"
puts $report [join [lmap entry $macro_lines {format {%-56s %-10s %-16s %-28s %5.1f} {*}$entry}] \n]
puts $report ""
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report
