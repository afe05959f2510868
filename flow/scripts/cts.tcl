# tansy_ecc clock tree

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/stage_check.tcl
read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set step_times {}

proc step_done {name} {
    global step_times start_time
    lappend step_times "$name [expr {[clock seconds] - $start_time}] s"
}

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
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
# 51 ohm/um, which would overstate the insertion delay and make the tree builder space its buffers too closely.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macro branches
# The tree builder would put the macros and their row gates on a macro tree of their own, balanced only
# coarsely against the registers. We take each row gate (and each ungated macro) off the tree here and hang it
# on the register tree afterwards, at the depth that clocks the macros where the registers that talk to them
# want it. Write clocks follow the registers that drive the write pins (M4), read clocks the registers that
# take the read data (R6), and the address macros both.
proc clock_pin_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        if {[sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

source [file dirname [info script]]/talking_registers.tcl

set macro_groups [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [clock_pin_iterms $inst] {
        set pin_name [[$iterm getMTerm] getName]
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set key [[$driver getInst] getName]
            dict set macro_groups $key gate [$driver getInst]
        } else {
            set key "[$inst getName]/$pin_name"
            dict set macro_groups $key gate ""
        }
        set pins {}
        if {[dict exists $macro_groups $key pins]} {
            set pins [dict get $macro_groups $key pins]
        }
        dict set macro_groups $key pins [lappend pins [list $inst $pin_name]]
        foreach register [talking_registers $inst $pin_name] {
            dict set macro_groups $key registers $register 1
        }
    }
}
dict for {key group} $macro_groups {
    if {![dict exists $group registers]} {
        error "no register talks to the macros behind $key"
    }
    set gate [dict get $group gate]
    if {$gate ne ""} {
        set clock_iterm [$gate findITerm CLK]
        $clock_iterm disconnect
    } else {
        foreach entry [dict get $group pins] {
            [[lindex $entry 0] findITerm [lindex $entry 1]] disconnect
        }
    }
}
step_done "macro branches off"

# Tree
# clk_core and clk_csr each get a tree from their own port. Leaves are LVT buffers with sink clusters of about
# 20 flops, and the subtrees under the clock gates are balanced against the free registers by the tree builder.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -apply_ndr none
step_done "clock_tree_synthesis"

# Constraints, propagated clocks
# Port budgets now count from the mean arrival of each clock at its registers.
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set times {}
    dict for {clock corners} $found {
        dict for {corner time} $corners {
            dict set times $corner [expr {$time * 1e12}]
        }
    }
    return $times
}

proc mean_arrival {pin_names} {
    set sums {slow 0.0 fast 0.0}
    foreach pin_name $pin_names {
        dict for {corner time} [arrival $pin_name] {
            dict set sums $corner [expr {[dict get $sums $corner] + $time / [llength $pin_names]}]
        }
    }
    return $sums
}

# Taps for the macro branches
# Every net of the register tree that no clock gate sits above, with its arrival at the driver.
sta::worst_slack_cmd max
set taps {}
set queue [list [list [[$block findBTerm clk_core] getNet] clk_core]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver_name
    if {$driver_name eq "clk_core"} {
        set box [[$block findBTerm clk_core] getBBox]
    } else {
        set box [[$block findInst [file dirname $driver_name]] getBBox]
    }
    set latency [arrival $driver_name]
    lappend taps [list $net [expr {[dict exists $latency slow] ? [dict get $latency slow] : 0.0}] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
            lappend queue [list $next "[[$iterm getInst] getName]/Y"]
        }
    }
}

# Macro branch placement
# Each row gate moves into the channel beside the clock pin nearest the middle of its five macros' pins, and
# becomes an ICGx4, which drives the pins directly. An ungated macro gets a BUFx8 beside its pin instead.
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {key group} $macro_groups {
    set pins [dict get $group pins]
    set places {}
    foreach entry $pins {
        lassign [[[lindex $entry 0] findITerm [lindex $entry 1]] getAvgXY] found pin_x pin_y
        lappend places [list $pin_x $pin_y]
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
    lassign [lindex [lsort -real -index 2 [lmap place $places {list {*}$place \
        [expr {abs([lindex $place 0] - $middle_x) + abs([lindex $place 1] - $middle_y)}]}]] 0] x y
    set gate [dict get $group gate]
    if {$gate ne ""} {
        replace_cell [$gate getName] ICGx4_ASAP7_75t_L
        set head $gate
        set input [$gate findITerm CLK]
    } else {
        set head [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
        set clock_net [odb::dbNet_create $block clknet_macro_$index]
        $clock_net setSigType CLOCK
        [$head findITerm Y] connect $clock_net
        foreach entry $pins {
            [[lindex $entry 0] findITerm [lindex $entry 1]] connect $clock_net
        }
        set input [$head findITerm A]
        incr index
    }
    $head setLocation [expr {round($x - [[$head getMaster] getWidth] / 2)}] [expr {round($y)}]
    $head setPlacementStatus PLACED
    dict set macro_groups $key head $head
    dict set macro_groups $key input $input
    dict set macro_groups $key place [list $x $y]
    set register_pins [lmap register [dict keys [dict get $group registers]] {string cat $register /CLK}]
    dict set macro_groups $key target [mean_arrival $register_pins]
    dict set macro_groups $key pin_names [lmap entry $pins {string cat [[lindex $entry 0] getName] / [lindex $entry 1]}]
}

# Macro branch depth
# The macro pins lead their registers by macro_lead at SS. The 50 ps input hold of the macros is then met
# by the register's own clock-to-output instead of a string of hold buffers, and the read data leaves earlier
# for R6. The first pass guesses the delay from the tap to the pins, the second uses the delay it measured.
set macro_lead 35.0
set ps_per_um 0.4

proc choose_tap {group delay} {
    global taps macro_lead ps_per_um dbu
    lassign [dict get $group place] x y
    set want [expr {[dict get $group target slow] - $macro_lead - $delay}]
    set best ""
    foreach tap $taps {
        lassign $tap net latency tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($latency + $ps_per_um * $distance - $want)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $latency $distance]
        }
    }
    return $best
}

proc hang {key tap} {
    global macro_groups
    set input [dict get $macro_groups $key input]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [lindex $tap 0]
    dict set macro_groups $key tap $tap
}

proc measure_branches {} {
    global macro_groups
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {key group} $macro_groups {
        set arrival [mean_arrival [dict get $group pin_names]]
        dict set macro_groups $key arrival $arrival
        dict set macro_groups $key delay [expr {[dict get $arrival slow] - [lindex [dict get $group tap] 2] \
            - $::ps_per_um * [lindex [dict get $group tap] 3]}]
    }
}

proc branch_error {group} {
    return [expr {abs([dict get $group arrival slow] - [dict get $group target slow] + $::macro_lead)}]
}

dict for {key group} $macro_groups {
    hang $key [choose_tap $group [expr {[dict get $group gate] ne "" ? 55.0 : 25.0}]]
}
measure_branches
set first_pass $macro_groups
dict for {key group} $macro_groups {
    hang $key [choose_tap $group [dict get $group delay]]
}
measure_branches
dict for {key group} $macro_groups {
    if {[branch_error [dict get $first_pass $key]] < [branch_error $group]} {
        hang $key [dict get $first_pass $key tap]
    }
}
measure_branches
global_connect
step_done "macro branches"

# Early port registers
# Port budgets count from the mean clock arrival, and every register on a port path must sit within 5% of
# the period (47.05 ps) of that mean. A small gated branch, an ICG and two BUFx24 above 42 registers of
# lane0.taken_address, clocked them 48 ps before the mean at SS in release 1.0.1's first builds. A clock net
# whose port registers lead the mean by more than port_lead_limit at SS gets a BUFx4 in front of them,
# which delays them by about 25 ps.
set port_lead_limit 30.0
set port_inputs [get_ports {in0_* in1_* sched*_alloc_valid sched*_alloc_addr* sched*_write_valid sched*_write_addr*
    sched*_retry_ready out*_ready csr_req csr_write csr_addr* csr_wdata*}]
set port_outputs [get_ports {out*_valid out*_data* out*_poison* out*_class* out*_slot* sched*_alloc_ready
    sched*_alloc_slot* sched*_retry_valid sched*_retry_addr* sched*_retry_slot* csr_ack csr_rdata*}]
set port_registers [dict create]
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $inst] 1
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set core_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set core_mean [expr {[tcl::mathop::+ {*}[lmap corners [dict values $core_latencies] {dict get $corners slow}]] \
    / [dict size $core_latencies] * 1e12}]
set early_pins [dict create]
dict for {pin corners} $core_latencies {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    if {$core_mean - [dict get $corners slow] * 1e12 > $port_lead_limit} {
        dict lappend early_pins [get_full_name [$pin net]] $pin
    }
}
set port_buffers 0
dict for {name pins} $early_pins {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]] \
        -buffer_name port_clock_$port_buffers -net_name port_clock_net_$port_buffers
    incr port_buffers
}
set early_port_registers [llength [concat {*}[dict values $early_pins]]]
estimate_parasitics -placement
step_done "early port registers"

# Long clock nets
# A register left on a trunk net, or a gate's leaf that reaches registers far apart, sees a slow clock pin.
# The closure stage used to put a BUFx8 amid such pins on the routed database, where hold repair saw the new
# net without parasitics: lane1.i1_valid's clock came 10 ps later than repair had counted, and hold ended at
# -2.7 ps at FF in release 1.0.1's third builds. The same split is made here, before any timing repair, for
# every clock net with register clock pins over 70 ps at SS.
sta::worst_slack_cmd max
set slow_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[$pin net] ne "NULL" && [get_property $pin slew_max] > 70.0} {
        dict lappend slow_pins [get_full_name [$pin net]] $pin
    }
}
set clock_splits 0
dict for {name pins} $slow_pins {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]] \
        -buffer_name tree_split_$clock_splits -net_name tree_split_net_$clock_splits
    incr clock_splits
}
set slow_clock_pins [llength [concat {*}[dict values $slow_pins]]]
estimate_parasitics -placement
step_done "long clock nets"

# Scan chains by leaf
# The chains were stitched by location at placement. Now that each flop has its leaf, they are stitched again
# so that neighbours on a chain share a leaf buffer, and the shift path needs no hold buffer there.
source [file dirname [info script]]/scan.tcl
estimate_parasitics -placement
step_done "scan chains"

set before_repair "setup WNS [worst max slow] ps at SS, hold WNS [worst min fast] ps at FF"

# Timing repair
# Setup first, with the SDC as it is. Hold runs with scan_en free, so that the QN to SI hops of the chains
# get their hold buffers here and not only in shift mode at sign-off.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
step_done "setup repair"
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/hold_repair.tcl
repair_hold 15 0 20 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
step_done "hold repair"

# Detailed placement
# No optimize_mirroring: on one input it flipped different cells from one run to the next (run 13), and the
# stage would then not repeat.
detailed_placement
check_placement -verbose
global_connect
step_done "detailed placement"

write_db $::env(OUTPUT_DB)

# Report
estimate_parasitics -placement
set buffers 0
set hold_buffers 0
set scan_hold_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        incr buffers
    } elseif {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set driver [net_driver [$scan_input getNet]]
    while {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
        incr scan_hold_buffers
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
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
puts $report "hold WNS $hold_fast ps at FF, $hold_slow ps at SS (func), after $hold_buffers hold buffers ($scan_hold_buffers of them on scan inputs)"
puts $report "port registers over $port_lead_limit ps ahead of the mean at SS: $early_port_registers, behind $port_buffers BUFx4"
puts $report "register clock pins over 70 ps at SS: $slow_clock_pins, behind $clock_splits BUFx8"
puts $report ""
puts $report "macro branches, lead $macro_lead ps at SS (branch, pins, registers, tap net, tap ps, tap um, registers ps, pins ps at SS)"
dict for {key group} $macro_groups {
    lassign [dict get $group tap] net cost latency distance
    puts $report [format {%-50s %2d %4d  %-36s %6.1f %5.1f  %6.1f %6.1f} [string map {\\ ""} $key] \
        [llength [dict get $group pins]] [dict size [dict get $group registers]] [$net getName] $latency $distance \
        [dict get $group target slow] [dict get $group arrival slow]]
}
puts $report ""
# The row gates' clock nets are left over their limits for the closure stage's row clock buffers, and timing
# for the route stage's repair with routed wires.
set left [stage_violations $reports/5_cts_electrical.txt [list "setup at SS" $setup_slack "hold at FF" $hold_fast \
    "hold at SS" $hold_slow]]
puts $report "left to the route and closure stages: [expr {[llength $left] ? [join $left {; }] : {none}}]"
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report
