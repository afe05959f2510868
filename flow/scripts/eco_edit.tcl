# tansy_ecc change order: changed cones into the routed database, placement and incremental global route

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/stage_check.tcl
read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set step_times {}

proc step_done {name} {
    global step_times start_time
    lappend step_times "$name [expr {[clock seconds] - $start_time}] s"
}

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
}

proc timing_summary {} {
    return "setup WNS [worst max slow] ps at SS, hold WNS [worst min fast] ps at FF, hold WNS [worst min slow] ps at SS"
}

# Pins of every signal net, with their cells' places
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Constraints, propagated clocks, extracted parasitics of the start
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
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
# The constraints choose the register at the clock mean that port budgets count from by the arrivals they
# see, so they are read again with the extracted parasitics in (run 21).
read_sdc $::env(SDC_FILE)
set at_start [timing_summary]
set start_setup [sta::worst_slack -corner slow -max]
set start_hold [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]

# Start cells
set listing [open $reports/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $listing
set listing [open $reports/start_connections.txt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $listing [join [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
    }
}
close $listing
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set signatures_before [net_signatures $block]
step_done "start"

remove_fillers
global_route -start_incremental

# The clock network stays as the tree stage built it.
source [file dirname [info script]]/clock_cells.tcl
source [file dirname [info script]]/hold_repair.tcl
set tree_cells [clock_cells $block]

proc is_output {iterm} {
    return [expr {[$iterm getIoType] eq "OUTPUT"}]
}

# Nets named by the edit list
# An input port's own net feeds only the port buffer, so new loads go on the buffer's output.
proc source_net {kind args} {
    global block
    switch $kind {
        new {
            return [$block findNet [lindex $args 0]]
        }
        pin {
            lassign $args inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "no instance $inst_name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "no pin $pin on $inst_name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_open_[incr ::open_nets]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[is_output $iterm]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
    }
    error "unknown source $kind"
}

set open_nets 0
set edits [open $::env(EDITS)]
set added {}
set opened {}
foreach line [split [read $edits] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            set inst [$block findInst [lindex $fields 1]]
            set net [source_net {*}[lrange $fields 3 end]]
            [$inst findITerm [lindex $fields 2]] connect $net
        }
        endpoint {
            if {[lindex $fields 1] eq "inst"} {
                lassign $fields - - inst_name pin
                set net [source_net {*}[lrange $fields 4 end]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "no instance $inst_name in the database"
                }
                set iterm [$inst findITerm $pin]
            } else {
                # An output port is reached through its port buffer where it has one.
                set net [source_net {*}[lrange $fields 3 end]]
                set bterm [$block findBTerm [lindex $fields 2]]
                set iterm NULL
                foreach driver [[$bterm getNet] getITerms] {
                    if {[is_output $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                        foreach input [[$driver getInst] getITerms] {
                            if {[$input isInputSignal]} {
                                set iterm $input
                            }
                        }
                    }
                }
                if {$iterm eq "NULL"} {
                    lappend opened [$bterm getNet]
                    $bterm disconnect
                    $bterm connect $net
                    continue
                }
            }
            if {[$iterm getNet] ne "NULL"} {
                lappend opened [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
        }
    }
}
close $edits
global_connect

# Dead logic
# Only cells with signal outputs are swept, and macros and spare cells (dont_touch) never. Starting from the
# nets that lost a load keeps the search local.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![is_output $iterm]} {
            incr count
        }
    }
    return $count
}

set removed {}
set pending $opened
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[load_count $net] > 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[is_output $iterm]} {
            if {[load_count $other] > 0} {
                set live 1
            }
        } else {
            lappend inputs $other
        }
    }
    if {$live} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[is_output $iterm] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend pending {*}$inputs
}
set opened {}
step_done "edits"

# New cells start at the mean of the pins that they join.
proc place_near_pins {insts} {
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
            if {[llength $xs] == 0} continue
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize new and resized cells only
# Padding keeps the new cells off the pins of their neighbours, whose access points the router must find again.
proc legalize_new {block start_masters} {
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend free $name
        }
    }
    set padded [lsearch -all -inline -not $free {*\\*}]
    if {[llength $padded] > 0} {
        set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -global -left 0 -right 0
    check_placement -verbose
}

place_near_pins $added
legalize_new $block $start_masters
set after_edits [timing_summary]
step_done "placement"

# Electrical repair of the change order's nets
# The start's parasitics hold only the start's wires, so every net whose pins the edits changed is estimated
# from placement, and every other net, and every cell of the start, is held for the repair, so that resizing
# falls on new cells only. Margins are the closure stage's. A rebuild of release 1.0 left eco_1, an INVx1 on the spare bit of
# two register files, at 328.9 ps of slew against 320 at SS. The start's parasitics are read again for the
# closure round.
set electrical_nets {}
dict for {name pins} [net_signatures $block] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
        lappend electrical_nets $name
    }
}
set held_nets {}
# Nets and cells that are dont_touch already (the spare cells and their ties) stay so afterwards.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $electrical_nets ||
        [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
# Repair refuses a buffer in front of a held load, so the start's cells that an estimated net reaches
# stay free. Their own outputs are on held nets, which repair never sizes for.
set reached [dict create]
foreach name $electrical_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set reached [[$iterm getInst] getName] 1
        }
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && ![dict exists $reached [$inst getName]] &&
        ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set masters_before_repair [dict create]
foreach inst [$block getInsts] {
    dict set masters_before_repair [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.txt
set estimated_violations {}
foreach violation [stage_violations $reports/eco_electrical_before.txt {}] {
    regexp {on (\S+):} $violation match pin_name
    set pin [sta::find_pin $pin_name]
    if {$pin ne "NULL" && [$pin net] ne "NULL" && [[sta::sta_to_db_net [$pin net]] getName] in $electrical_nets} {
        lappend estimated_violations $violation
    }
}
repair_design -slew_margin 5 -cap_margin 5
set repair_buffers 0
set repair_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before_repair $name]} {
        incr repair_buffers
    } elseif {[dict get $masters_before_repair $name] ne [[$inst getMaster] getName]} {
        incr repair_resized
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
if {$repair_buffers || $repair_resized} {
    legalize_new $block $start_masters
}
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
# The change's registers move the clock mean, so the constraints are read again here too.
read_sdc $::env(SDC_FILE)
set electrical_repair "[llength $electrical_nets] nets estimated, [llength $estimated_violations] violations\
    ([join $estimated_violations {; }]), $repair_resized cells resized, $repair_buffers buffers added"
step_done "electrical repair"

# Closure round
# Only what the edits made worse than at the start, and below the limit, is repaired.
set repairs {}
set worst_hold [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
if {$worst_hold < 0 && $worst_hold < $start_hold} {
    repair_hold 2 0 20
    lappend repairs hold
}
if {[sta::worst_slack -corner slow -max] < 0 && [sta::worst_slack -corner slow -max] < $start_setup} {
    repair_timing -setup -setup_margin 2
    lappend repairs setup
}
if {[llength $repairs] > 0} {
    legalize_new $block $start_masters
}
set after_repair [timing_summary]
step_done "closure"

# Repair buffers take the name eco_repair_*, so that the [frozen] list's eco_* covers them.
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]] && ![string match eco_* [$inst getName]]} {
        $inst rename eco_repair_$repair_cells
        incr repair_cells
    }
}

# Wires of every net whose pins changed or moved
set rerouted {}
dict for {name pins} [net_signatures $block] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
step_done "global route"

set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
        incr new_cells
    }
}
set clock_cell_count [check_clock_cells $block $tree_cells "the change order"]
set report [open $reports/eco_edit.txt w]
puts $report "clock network cells: $clock_cell_count, as the tree stage built them"
puts $report "start: $at_start"
puts $report "after the edits: $after_edits"
puts $report "electrical repair of the change order's nets: $electrical_repair"
puts $report "after the closure round ([expr {[llength $repairs] ? [join $repairs {, }] : {no repair}}]): $after_repair"
puts $report "cells added $new_cells (edit list [llength $added]), removed [llength $removed], nets rerouted [llength $rerouted]"
puts $report "removed: [join $removed { }]"
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report
write_db $::env(OUTPUT_DB)
