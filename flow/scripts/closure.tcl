# tansy_ecc closure on the routed database

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/stage_check.tcl
source [file dirname [info script]]/route_pins.tcl
read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set step_times {}
set route_tries {}
set script_dir [file dirname [file normalize [info script]]]

proc step_done {name} {
    global step_times start_time
    lappend step_times "$name [expr {[clock seconds] - $start_time}] s"
}

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
}

# OpenSTA's own violation counters crash in the fanout check, so the report's lines are counted.
proc electrical {file_name} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file_name
    set file [open $file_name]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    return $count
}

proc summary {file_name} {
    return "setup WNS [worst max slow] ps, TNS [format %.1f [sta::total_negative_slack -corner slow -max]] ps at SS,\
        hold WNS [worst min fast] ps at FF, [worst min slow] ps at SS, [electrical $file_name] electrical violations"
}

# Pins of every signal net, with their cells' masters, places and orientations
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend found "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

proc reroute_changed {} {
    global pins_before rerouted
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            destroy_wire [[ord::get_db_block] findNet $name]
            dict set pins_before $name $pins
            lappend rerouted $name
        }
    }
}

# Extraction as sign-off does it
# Extraction rewrites the routed wires, and the router then finds every net broken, so it runs in a session
# of its own.
proc extract {db spef} {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    exec openroad -no_init -threads [ord::thread_count] -exit << "
        read_db $db
        source $::script_dir/cut_resistance.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    " >@ stdout 2>@ stderr
    read_spef -corner slow $spef
    read_spef -corner fast $spef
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
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Routed timing
set spef [file rootname $::env(OUTPUT_DB)].spef
extract $::env(INPUT_DB) $spef
# The constraints choose the register at the clock mean that port budgets count from by the arrivals they
# see, so they are read again with the extracted parasitics in.
read_sdc $::env(SDC_FILE)
set before [summary $reports/6_closure_electrical_before.txt]
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_closure_hold_before.txt
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
step_done "extraction"

# Incremental routing starts before any edit, so that every net the edits make gets its guides.
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

# The clock network stays as the tree stage built it.
source [file dirname [info script]]/clock_cells.tcl
set tree_cells [clock_cells $block]

# Repair
# With the same parasitics, sign-off read the register paths of run 04 within 1 ps of the flow and every port
# path 6.5 ps worse, because it counts the port budgets from another register near the mean clock arrival. Hold
# is repaired to that gap and no further. Setup keeps the margin that the route stage gave it.
set hold_margin 7
set setup_margin 20
repair_design -slew_margin 5 -cap_margin 5

# Long wires
# repair_design estimates the new nets only, so a routed wire whose own resistance gives a slew over the
# limit is left as it is. Each such signal net gets a buffer halfway between its driver and the loads that
# miss, which halves the wire on each side.
set split_nets [dict create]
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    dict lappend split_nets [get_full_name [$pin net]] $pin
}
set split 0
dict for {name pins} $split_nets {
    set db_net [sta::sta_to_db_net [[lindex $pins 0] net]]
    set driver [lindex [lmap iterm [$db_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name wire_split_$split -net_name wire_split_net_$split
    incr split
}
source [file dirname [info script]]/hold_repair.tcl
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin $setup_margin 20
set_case_analysis 0 [get_ports scan_en]
# No gate cloning here: a clone hangs on its original's input net, which is then routed again with the
# other cells locked. In run 24 two clones of a BUFx24 with 67 loads left that net at 337 ps of slew once
# rerouted, and setup fell from -0.7 to -85.2 ps at SS.
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
}
step_done "repair"
set clock_cell_count [check_clock_cells $block $tree_cells closure]

# New and resized cells
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}
set removed 0
foreach name [dict keys $masters_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set hold_buffers [llength [lsearch -all -glob [dict keys $changed_names] hold*]]

# Legalize the changed cells only
# A site of padding either side keeps new cells from covering the pins of their neighbours, whose access
# points the router would otherwise lose (DRT-1231).
set rerouted {}
set markers 0
if {[llength $changed] || $removed} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set padded [lmap inst $changed {sta::find_instance [$inst getName]}]
    set_placement_padding -instances $padded -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    step_done "detailed placement"

    # Reroute every net whose pins changed or moved, antenna diodes included
    reroute_changed
    global_route -end_incremental -congestion_report_file $reports/6_closure_congestion.rpt
    repair_antennas -iterations 5
    reroute_changed
    check_antennas -report_file $reports/6_closure_antennas.txt
    step_done "global route"

    # Detailed route
    # Each try runs in a session of its own (closure_route.tcl) from the same globally routed database, so
    # that no try starts from what a stopped one left. A pin that loses its access points to the new cells
    # stops the router with DRT-1231; its net's wires are then destroyed too in the next try, which frees
    # the pin. In run 12 a third try in one session, after two such stops, left 461 markers that the router
    # no longer worked on. A try that ends with markers, or a third DRT-1231 stop, is therefore followed by
    # one try that routes every signal net again from its guides, as the route stage does.
    set groute_db [file rootname $::env(OUTPUT_DB)]_groute.odb
    set routed_db [file rootname $::env(OUTPUT_DB)]_routed.odb
    write_db $groute_db
    step_done "global route written"
    set drc_report $reports/6_closure_drc.rpt
    set extra_pins $reports/6_closure_route_pins.txt
    file delete $extra_pins $routed_db
    set route_script [file join $script_dir closure_route.tcl]
    set routed 0
    for {set try 1} {$try <= 4} {incr try} {
        set all [expr {$try == 4 ? 1 : 0}]
        set log $reports/6_closure_route_$try.log
        set result_file $reports/6_closure_route_$try.txt
        file delete $result_file
        catch {exec env INPUT_DB=$groute_db OUTPUT_DB=$routed_db ROUTE_EXTRA_PINS=$extra_pins ROUTE_ALL=$all \
                   ROUTE_DRC=$drc_report ROUTE_RESULT=$result_file \
                   openroad -no_init -threads [ord::thread_count] -exit $route_script > $log 2>@1}
        set file [open $log]
        set route_log [read $file]
        close $file
        set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]
        if {[file exists $result_file]} {
            set file [open $result_file]
            regexp {^markers ([0-9]+)} [read $file] match markers
            close $file
            lappend route_tries "try $try[expr {$all ? " (every net)" : ""}]: $markers markers"
            step_done "detailed route try $try"
            if {$markers == 0} {
                set routed 1
                break
            }
            if {!$all} {
                set try 3
                continue
            }
        } elseif {[llength $pins] && !$all} {
            set file [open $extra_pins a]
            puts $file [join [lsort -unique $pins] \n]
            close $file
            lappend route_tries "try $try: DRT-1231 on [llength [lsort -unique $pins]] pins"
            step_done "detailed route try $try"
            puts "closure: try $try stopped on [llength [lsort -unique $pins]] pins without access points, whose nets are rerouted"
            continue
        }
        break
    }
    if {!$routed} {
        if {[file exists $routed_db]} {
            file rename -force $routed_db [file rootname $::env(OUTPUT_DB)]_markers.odb
        }
        error "detailed route failed: [join $route_tries {; }]; see $reports/6_closure_route_*.log and $drc_report"
    }
    # The nets that the tries rerouted besides the changed ones
    if {$all} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend rerouted [$net getName]
            }
        }
    } elseif {[file exists $extra_pins]} {
        foreach net [nets_of_listed_pins $block $extra_pins] {
            lappend rerouted [$net getName]
        }
    }
}

# The routed database comes from the try that passed; this session holds the same netlist and placement
# without the new wires. Extraction reads the routed database, and rewrites its wires, so it runs after the
# copy, in a session of its own.
if {[llength $changed] || $removed} {
    file copy -force $routed_db $::env(OUTPUT_DB)
    file delete $routed_db $groute_db
    extract $::env(OUTPUT_DB) $spef
} else {
    write_db $::env(OUTPUT_DB)
}
set after [summary $reports/6_closure_electrical.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_closure_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_closure_hold.txt
step_done "report"

set report [open $reports/6_closure.txt w]
puts $report "before: $before"
puts $report "after: $after"
puts $report "margins: hold $hold_margin ps, setup $setup_margin ps"
puts $report "clock network cells: $clock_cell_count, as the tree stage built them"
puts $report "long wires split: $split"
puts $report "cells changed or added [llength $changed] ($hold_buffers hold buffers), removed $removed"
puts $report "nets rerouted [llength [lsort -unique $rerouted]], detailed route markers $markers"
puts $report "detailed route tries: [expr {[llength $route_tries] ? [join $route_tries {; }] : {none}}]"
# Nothing is left to the final stage, which only fills, so any violation stops the flow here.
set violations [stage_violations $reports/6_closure_electrical.txt [list "setup at SS" [worst max slow] \
    "hold at FF" [worst min fast] "hold at SS" [worst min slow]]]
puts $report "violations left: [expr {[llength $violations] ? [join $violations {; }] : {none}}]"
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report
stop_on_violations closure $violations [list $::env(OUTPUT_DB)]
