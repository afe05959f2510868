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
            dict set macro_groups $key kind macro
        } else {
            set key "[$inst getName]/$pin_name"
            dict set macro_groups $key gate ""
            dict set macro_groups $key kind macro
        }
        set pins {}
        if {[dict exists $macro_groups $key pins]} {
            set pins [dict get $macro_groups $key pins]
        }
        dict set macro_groups $key pins [lappend pins [list $inst $pin_name]]
        set registers [talking_registers $inst $pin_name]
        foreach register $registers {
            dict set macro_groups $key registers $register 1
        }
        dict set macro_groups $key pin_registers "[$inst getName]/$pin_name" $registers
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

# Port-enabled gates
# The retire stage's skid and output gates take their enable from out*_ready, and each clocks 270 registers.
# The tree builder hung such a gate above a subtree of its own, with about 155 ps from the gate's clock pin
# to its registers at SS, so the gate's clock came about 150 ps before the register mean, and the port path
# into its enable had that much less of the cycle. Clones of the gate, one per 34 registers, or copies of it
# at the leaves, put the enable on 8 or 9 gates across the lane and lost more on the enable than they gained
# on the clock (run 19). Here each such gate stays one gate, becomes an ICGx4, and drives a BUFx8 amid each
# cluster of at most gate_cluster_size of its registers (split in halves across the longer side). The branch
# is then hung on the register tree like the macros', at the depth that puts its registers at the clock mean.
# Its registers spread across the lane, so the gate's clock moved little (247 ps against 243 ps at SS in run
# 19); what the branch gains is balance: the gated registers sit at the mean, and the spread at the clk_core
# registers fell from 94 to 62 ps at SS at this stage.
set gate_cluster_size 34
proc split_cluster {members} {
    global gate_cluster_size
    if {[llength $members] <= $gate_cluster_size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index [lsort -index 4 $members]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] [split_cluster [lrange $sorted $half end]]]
}
set port_gates [dict create]
foreach cell [get_fanout -from [get_ports {out0_ready out1_ready}] -endpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set port_gates [$inst getName] $inst
    }
}
if {[dict size $port_gates] != 6} {
    error "found [dict size $port_gates] gates in the fanout of out*_ready, expected 6"
}
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set cluster_master [$db findMaster BUFx8_ASAP7_75t_L]
set gate_index 0
foreach name [lsort [dict keys $port_gates]] {
    set gate [dict get $port_gates $name]
    set clock_net [[$gate findITerm GCLK] getNet]
    set members {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            error "gate $name drives [[$iterm getInst] getName], which is not a register"
        }
        lassign [$iterm getAvgXY] found x y
        lappend members [list [$iterm getInst] $x $y [[$iterm getMTerm] getName] [[$iterm getInst] getName]]
    }
    [$gate findITerm CLK] disconnect
    $gate swapMaster $gate_master
    set count 0
    set leaves {}
    foreach cluster [split_cluster $members] {
        set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / [llength $cluster]}]
        set leaf [odb::dbInst_create $block $cluster_master clkbuf_gate_${gate_index}_$count]
        set net [odb::dbNet_create $block clknet_gate_${gate_index}_$count]
        $net setSigType CLOCK
        [$leaf findITerm Y] connect $net
        [$leaf findITerm A] connect $clock_net
        foreach member $cluster {
            set iterm [[lindex $member 0] findITerm [lindex $member 3]]
            $iterm disconnect
            $iterm connect $net
        }
        $leaf setLocation [expr {round($x - [$cluster_master getWidth] / 2)}] [expr {round($y)}]
        $leaf setPlacementStatus PLACED
        lappend leaves $leaf
        incr count
    }
    dict set macro_groups $name [dict create kind registers gate $gate pins $leaves \
        registers [dict create {*}[concat {*}[lmap member $members {list [lindex $member 4] 1}]]] \
        pin_names [lmap member $members {string cat [lindex $member 4] / [lindex $member 3]}]]
    incr gate_index
}
step_done "port-enabled gates"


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

# The tree builder leaves its buffers where it put them, over other cells, and the final legalization moved
# some of them far enough to make the registers behind lane 0's d3 gate 18 ps later at SS than when the
# branches below were planned (run 19). The tree is legalized here, so that the branches are planned against
# the arrivals that the stage ends with.
detailed_placement
step_done "tree legalized"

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

# Mean over the pins that the clock reaches; a register of a branch not yet hung has no arrival.
proc mean_arrival {pin_names} {
    set sums {slow 0.0 fast 0.0}
    set counts {slow 0 fast 0}
    foreach pin_name $pin_names {
        dict for {corner time} [arrival $pin_name] {
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
            dict incr counts $corner
        }
    }
    return [dict map {corner sum} $sums {expr {$sum / max(1, [dict get $counts $corner])}}]
}

# Taps for the macro branches
# Every net of the register tree that no clock gate sits above, with its arrival at the driver at SS and FF.
# The port's own net is left out: a tap buffer there sits at the die edge, behind the port's driving cell.
sta::worst_slack_cmd max
set taps {}
set queue [list [list [[$block findBTerm clk_core] getNet] clk_core]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver_name
    if {$driver_name ne "clk_core"} {
        set box [[$block findInst [file dirname $driver_name]] getBBox]
        lappend taps [list $net [arrival $driver_name] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
            lappend queue [list $next "[[$iterm getInst] getName]/Y"]
        }
    }
}

# Routed correlation
# The branches are planned with the placement estimate, but the lead is judged at sign-off, on extracted
# wires. In release 1.1 (run 20a) the estimate and extraction differed by branch: the read-clock registers came
# 9 to 16 ps earlier at SS once routed, and a pin came from 24 ps earlier to 14 ps later than its tap buffer's
# input would say, by the tap wire and the gate's load (run 22). flow/clock_correlation.tcl holds those
# differences per pin, generated by flow/scripts/clock_correlation.tcl from routed builds. Each pin's target
# moves by its registers' difference, and its planned arrival by its branch's difference on a tap where it
# has been measured; on another tap, by the median of all measured differences, with unknown_tap_cost ps
# added to that tap's cost when the tap is chosen.
source [file dirname [info script]]/../clock_correlation.tcl
set unknown_tap_cost 5.0
set median_below [dict create]
foreach corner {slow fast} {
    set values {}
    dict for {pin entry} $clock_correlation {
        dict for {tap figures} [dict get $entry taps] {
            lappend values [dict get $figures $corner]
        }
    }
    set values [lsort -real $values]
    dict set median_below $corner [lindex $values [expr {[llength $values] / 2}]]
}

proc correlation {pin_name} {
    global clock_correlation
    set key [string map {\\ ""} $pin_name]
    if {![dict exists $clock_correlation $key]} {
        error "no entry for $key in flow/clock_correlation.tcl"
    }
    return [dict get $clock_correlation $key]
}

# The difference below the tap for a pin hung on tap_net, and whether it was measured on that tap
proc below_tap {pin_name tap_net corner} {
    global median_below
    set taps [dict get [correlation $pin_name] taps]
    set tap [string map {\\ ""} [$tap_net getName]]
    if {[dict exists $taps $tap]} {
        return [list [dict get $taps $tap $corner] 1]
    }
    return [list [dict get $median_below $corner] 0]
}

# Targets
# Each macro clock pin is planned against the mean clock arrival of its own registers, moved by their routed
# difference, and each port-enabled gate's registers against the mean of all clk_core registers, at SS and FF.
proc set_targets {} {
    global macro_groups
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latencies [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]]
    set core_mean [dict create]
    foreach corner {slow fast} {
        dict set core_mean $corner [expr {[tcl::mathop::+ {*}[lmap corners $latencies {dict get $corners $corner}]] \
            / [llength $latencies] * 1e12}]
    }
    dict for {key group} $macro_groups {
        if {[dict get $group kind] eq "registers"} {
            dict set macro_groups $key targets [dict create mean $core_mean]
            continue
        }
        dict for {pin_name registers} [dict get $group pin_registers] {
            set reg [dict get [correlation $pin_name] reg]
            dict set macro_groups $key targets $pin_name [dict map {corner time} \
                [mean_arrival [lmap register $registers {string cat $register /CLK}]] {expr {$time + [dict get $reg $corner]}}]
        }
    }
}
set_targets

# Macro branch placement
# Each branch sits in the channel beside the clock pin nearest the middle of its macros' pins. A row gate
# there becomes an ICGx2 driving a BUFx4 at each of its five register files' clock pins. One BUFx16f for the
# row, as in release 1.0, put the 50 um of wire with all five 25 fF pins behind one driver, and the far
# pins came 30 ps after the near ones at SS (run 19). An ungated macro gets a BUFx8 beside its pin instead.
# Each branch hangs on the register tree through a BUFx4 of its own beside the tap's driver, so that the
# branch's long wire loads no net of the registers' tree.
set macro_lead {slow 58.0 fast 45.0}
set pin_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set tap_master [$db findMaster BUFx4_ASAP7_75t_L]

proc clock_buffer {master name x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $inst
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# The channel side of a macro pin, a micron out from the macro's edge
proc beside_pin {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set x [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? $x + $dbu : $x - $dbu}]
    return [list $x $y]
}

set index 0
dict for {key group} $macro_groups {
    if {[dict get $group kind] eq "registers"} {
        set gate [dict get $group gate]
        lassign [$gate getLocation] x y
        set x [expr {$x + [[$gate getMaster] getWidth] / 2}]
        set tap_buffer [clock_buffer $tap_master clkbuf_tap_$index $x $y]
        [$gate findITerm CLK] connect [[$tap_buffer findITerm Y] getNet]
        dict set macro_groups $key head $gate
        dict set macro_groups $key tap_buffer $tap_buffer
        dict set macro_groups $key place [list $x $y]
        dict set macro_groups $key lead {slow 0.0 fast 0.0}
        incr index
        continue
    }
    set pins [dict get $group pins]
    set places {}
    foreach entry $pins {
        lappend places [beside_pin [[lindex $entry 0] findITerm [lindex $entry 1]]]
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
    lassign [lindex [lsort -real -index 2 [lmap place $places {list {*}$place \
        [expr {abs([lindex $place 0] - $middle_x) + abs([lindex $place 1] - $middle_y)}]}]] 0] x y
    set gate [dict get $group gate]
    if {$gate ne ""} {
        replace_cell [$gate getName] ICGx2_ASAP7_75t_L
        place_at $gate $x $y
        set gate_net [[$gate findITerm GCLK] getNet]
        set count 0
        foreach entry $pins place $places {
            set iterm [[lindex $entry 0] findITerm [lindex $entry 1]]
            set driver [clock_buffer $pin_buffer_master clkbuf_macro_${index}_$count {*}$place]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [[$driver findITerm Y] getNet]
            [$driver findITerm A] connect $gate_net
            incr count
        }
        set head $gate
        set input [$gate findITerm CLK]
    } else {
        set driver [clock_buffer $buffer_master clkbuf_macro_$index $x $y]
        foreach entry $pins {
            set iterm [[lindex $entry 0] findITerm [lindex $entry 1]]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [[$driver findITerm Y] getNet]
        }
        set head $driver
        set input [$driver findITerm A]
    }
    set tap_buffer [clock_buffer $tap_master clkbuf_tap_$index $x $y]
    $input connect [[$tap_buffer findITerm Y] getNet]
    dict set macro_groups $key head $head
    dict set macro_groups $key tap_buffer $tap_buffer
    dict set macro_groups $key place [list $x $y]
    dict set macro_groups $key pin_names [dict keys [dict get $group targets]]
    dict set macro_groups $key lead $macro_lead
    incr index
}

# Branch depth
# Each macro clock pin leads its registers by macro_lead: 58 ps at SS, and 45 ps at FF, where run 19
# measured the leads of these branches at 0.7 to 0.8 of their SS leads. The 50 ps input hold of the macros is
# then met by the registers' own clock-to-output instead of a string of hold buffers, and the read data
# leaves earlier for R6. A port-enabled gate's registers have no lead. A branch's arrival is modelled as the
# tap's arrival, a delay through the tap buffer, the gate and the pin or cluster drivers, the wire from the tap
# to the branch, and each macro pin's own offset from the branch's mean. The tap is the one whose worst pin,
# at either corner, is nearest its plan (for a gate's registers, their mean), with 3 ps per 100 um of wire
# added, since a long wire from the tap, whose delay is the same at both corners, moves the FF lead away from
# the SS one. The first pass guesses the delays, the later ones use what the pass before measured, and each
# branch keeps its best pass.
set ps_per_um {slow 0.4 fast 0.25}

proc predicted_error {group tap} {
    global ps_per_um dbu
    lassign [dict get $group place] x y
    lassign $tap net latency tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set worst 0.0
    set known 1
    foreach corner {slow fast} {
        set branch [expr {[dict get $latency $corner] + [dict get $group delay $corner] \
            + [dict get $ps_per_um $corner] * $distance}]
        dict for {pin_name target} [dict get $group targets] {
            set offset [expr {[dict exists $group offsets $pin_name] ? [dict get $group offsets $pin_name $corner] : 0.0}]
            set below 0.0
            if {[dict get $group kind] eq "macro"} {
                lassign [below_tap $pin_name $net $corner] below measured
                set known [expr {$known && $measured}]
            }
            set worst [expr {max($worst, abs($branch + $offset + $below - [dict get $target $corner] \
                + [dict get $group lead $corner]))}]
        }
    }
    return [list $worst $distance $known]
}

proc choose_tap {group} {
    global taps unknown_tap_cost
    set best ""
    foreach tap $taps {
        lassign [predicted_error $group $tap] cost distance known
        set cost [expr {$cost + 0.03 * $distance + ($known ? 0.0 : $unknown_tap_cost)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $tap $distance]
        }
    }
    return [list {*}[lindex $best 1] [lindex $best 2]]
}

proc hang {key tap} {
    global macro_groups
    set input [[dict get $macro_groups $key tap_buffer] findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [lindex $tap 0]
    place_at [dict get $macro_groups $key tap_buffer] [lindex $tap 2] [lindex $tap 3]
    dict set macro_groups $key tap $tap
}

proc measure_branches {} {
    global macro_groups ps_per_um
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {key group} $macro_groups {
        lassign [dict get $group tap] net latency tap_x tap_y distance
        set worst 0.0
        foreach corner {slow fast} {
            set arrivals [dict create]
            foreach pin_name [dict get $group pin_names] {
                dict set arrivals $pin_name [dict get [arrival $pin_name] $corner]
            }
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
            dict set group delay $corner [expr {$mean - [dict get $latency $corner] - [dict get $ps_per_um $corner] * $distance}]
            set lead_plan [dict get $group lead $corner]
            if {[dict get $group kind] eq "registers"} {
                dict set group arrivals mean $corner $mean
                set worst [expr {max($worst, abs([dict get $group targets mean $corner] - $mean - $lead_plan))}]
                continue
            }
            dict for {pin_name time} $arrivals {
                dict set group offsets $pin_name $corner [expr {$time - $mean}]
                dict set group arrivals $pin_name $corner $time
                set below [lindex [below_tap $pin_name $net $corner] 0]
                set lead [expr {[dict get $group targets $pin_name $corner] - $time - $below}]
                set worst [expr {max($worst, abs($lead - $lead_plan))}]
            }
        }
        dict set group error $worst
        dict set macro_groups $key $group
    }
}

# Each pass hangs every branch on its best tap by the delays that the last measure gave; each branch keeps
# the tap of its best pass.
proc tune_branches {passes} {
    global macro_groups
    measure_branches
    set best $macro_groups
    for {set pass 0} {$pass < $passes} {incr pass} {
        dict for {key group} $macro_groups {
            hang $key [choose_tap $group]
        }
        measure_branches
        dict for {key group} $macro_groups {
            if {[dict get $group error] < [dict get $best $key error]} {
                dict set best $key $group
            }
        }
    }
    dict for {key group} $best {
        if {[dict get $group tap] ne [dict get $macro_groups $key tap]} {
            hang $key [dict get $group tap]
        }
    }
    measure_branches
}

dict for {key group} $macro_groups {
    if {[dict get $group kind] eq "registers"} {
        set guess {slow 80.0 fast 45.0}
    } elseif {[dict get $group gate] ne ""} {
        set guess {slow 90.0 fast 50.0}
    } else {
        set guess {slow 45.0 fast 25.0}
    }
    dict set macro_groups $key delay $guess
    hang $key [choose_tap [dict get $macro_groups $key]]
}
# The macros' targets count registers of the port-enabled gates, which have their clock only from here on.
tune_branches 1
set_targets
tune_branches 2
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

# Branches again
# The early port registers' buffers and the splits moved registers that the branches are planned against,
# so the targets are taken again and the branches tuned once more.
set_targets
tune_branches 2
global_connect
step_done "branches again"

# Scan chains by leaf
# The chains were stitched by location at placement. Now that each flop has its leaf, they are stitched again
# so that neighbours on a chain share a leaf buffer, and the shift path needs no hold buffer there.
source [file dirname [info script]]/scan.tcl
estimate_parasitics -placement
step_done "scan chains"

# The constraints choose the register at the clock mean that port budgets count from by the arrivals they
# see. They were read above before the tree's wires had parasitics, so they are read again before repair
# (run 21).
source $::env(SDC_FILE)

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

# Spare flops
# The tree builder stops on a dont_touch sink, so the spare flops are held only from here on.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}

write_db $::env(OUTPUT_DB)

# Report
# The branches as the stage leaves them, after repair and legalization
set tuned_errors [dict map {key group} $macro_groups {dict get $group error}]
measure_branches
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
puts $report "spare flops on the ungated trunks, held dont_touch from here on: $spare_flops"
puts $report ""
puts $report "macro branches, lead [dict get $macro_lead slow] ps at SS and [dict get $macro_lead fast] ps at FF (branch, pins,\
    registers, tap net, tap ps SS/FF, tap um, worst pin's distance from plan when tuned and as the stage ends, ps,\
    with the routed correlation; * where the tap was not measured in it)"
dict for {key group} $macro_groups {
    lassign [dict get $group tap] net latency tap_x tap_y distance
    set mark [expr {[dict get $group kind] eq "macro" && ![lindex [below_tap [lindex [dict get $group pin_names] 0] $net slow] 1] ? "*" : " "}]
    puts $report [format {%-50s %2d %4d  %-36s %6.1f/%5.1f %5.1f  %5.1f %5.1f} [string map {\\ ""} $key] \
        [llength [dict get $group pins]] [dict size [dict get $group registers]] "[$net getName]$mark" \
        [dict get $latency slow] [dict get $latency fast] $distance [dict get $tuned_errors $key] [dict get $group error]]
}
puts $report ""
# Timing is left to the route stage's repair with routed wires.
set left [stage_violations $reports/5_cts_electrical.txt [list "setup at SS" $setup_slack "hold at FF" $hold_fast \
    "hold at SS" $hold_slow]]
puts $report "left to the route and closure stages: [expr {[llength $left] ? [join $left {; }] : {none}}]"
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report
