# tansy_ecc timing models: one corner each, with the arcs that chip timing needs

set corners {SS TT FF}
set libraries [dict create]
foreach corner $corners path $::env(LIBERTY_FILES) {
    dict set libraries $corner $path
}
if {[dict size $libraries] != 3 || [llength $::env(LIBERTY_FILES)] != 3} {
    error "LIBERTY_FILES must name the SS, TT and FF models in that order"
}
set failures {}

# Port groups by clock
# csr_addr[1:0] are left out, because the register port ignores them and the model has no arcs there.
set input_groups {
    south clk_core {in0_* in1_*}
    west clk_core {sched*_alloc_valid sched*_alloc_addr* sched*_write_valid sched*_write_addr* sched*_retry_ready}
    north clk_core {out*_ready}
    east clk_csr {csr_req csr_write csr_addr[2] csr_addr[3] csr_addr[4] csr_addr[5] csr_addr[6] csr_addr[7]
        csr_addr[8] csr_addr[9] csr_addr[10] csr_addr[11] csr_wdata*}
}
set output_groups {
    west clk_core {sched*_alloc_ready sched*_alloc_slot* sched*_retry_valid sched*_retry_addr* sched*_retry_slot*}
    north clk_core {out*_valid out*_data* out*_poison* out*_class* out*_slot*}
    east clk_csr {csr_ack csr_rdata*}
}

# Models and their arcs
define_corners {*}$corners
foreach corner $corners {
    set path [dict get $libraries $corner]
    if {[catch {read_liberty -corner $corner $path} message]} {
        lappend failures "$corner: $path does not read: $message"
        continue
    }
    set name [file rootname [file tail $path]]
    set cell [lindex [get_lib_cells -quiet $name/tansy_ecc] 0]
    if {$cell eq ""} {
        lappend failures "$corner: no cell tansy_ecc in library $name"
        continue
    }
    set model($corner) $cell
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set from] eq "NULL"} continue
        dict lappend arcs($corner) [get_name [$arc_set to]] "[$arc_set role] [get_name [$arc_set from]]"
    }
}
if {[llength $failures]} {
    puts [join $failures \n]
    puts "FAIL: [llength $failures] problems in the timing models"
    exit 1
}

proc matching {cell patterns} {
    set names {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus]} continue
        set name [get_name $port]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

foreach corner $corners {
    foreach {group clock patterns} $input_groups {
        set ports [matching $model($corner) $patterns]
        if {![llength $ports]} {
            lappend failures "$corner: no $group input matches $patterns"
        }
        foreach port $ports {
            set found [expr {[dict exists $arcs($corner) $port] ? [dict get $arcs($corner) $port] : {}}]
            foreach role {setup hold} {
                if {"$role $clock" ni $found} {
                    lappend failures "$corner: $port has no $role arc from $clock"
                }
            }
        }
    }
    foreach {group clock patterns} $output_groups {
        set ports [matching $model($corner) $patterns]
        if {![llength $ports]} {
            lappend failures "$corner: no $group output matches $patterns"
        }
        foreach port $ports {
            set found [expr {[dict exists $arcs($corner) $port] ? [dict get $arcs($corner) $port] : {}}]
            if {"Reg Clk to Q $clock" ni $found} {
                lappend failures "$corner: $port has no clock-to-output arc from $clock"
            }
        }
    }
}

# Block in a wrapper
# The models are timed as the chip will time them, so the block goes into a netlist of its own with every port
# brought out, at the constraints' load and with propagated clocks, which adds the block's own clock tree.
set declarations {}
set connections {}
set names {}
foreach port [get_lib_pins -of_objects $model(SS)] {
    if {[$port is_bus_bit]} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        set width 0
        set members [$port member_iterator]
        while {[$members has_next]} {
            $members next
            incr width
        }
        $members finish
        set range "\[[expr {$width - 1}]:0\] "
    }
    lappend names $name
    lappend declarations "    [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper [file join $::env(TMPDIR) views_check_[pid].v]
set output [open $wrapper w]
puts $output "module views_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "    tansy_ecc block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
file delete $wrapper
link_design views_top

create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_csr -period 4000 [get_ports clk_csr]
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
foreach {group clock patterns} $input_groups {
    set_input_delay 0 -clock $clock [get_ports $patterns]
}
foreach {group clock patterns} $output_groups {
    set_output_delay 0 -clock $clock [get_ports $patterns]
}

# Figures by group
# Input figures are the window at the pins against the clock edge at the block's clock pin: the latest
# arrival that meets setup and the earliest that meets hold. Outputs give the latest clock-to-output.
proc path_time {corner side args} {
    set path_ends [find_timing_paths {*}$args -corner $corner -path_delay $side]
    if {![llength $path_ends]} {
        return ""
    }
    set path_end [lindex $path_ends 0]
    if {[lindex $args 0] eq "-from"} {
        return [expr {1e12 * [$path_end data_required_time]}]
    }
    return [expr {1e12 * [$path_end data_arrival_time]}]
}

puts [format {%-6s %-8s %-10s %8s %8s %8s} group clock figure SS TT FF]
foreach {group clock patterns} $input_groups {
    foreach {figure side combine} {"setup by" max min "hold from" min max} {
        set line [format {%-6s %-8s %-10s} $group $clock $figure]
        foreach corner $corners {
            set times {}
            foreach port [matching $model(SS) $patterns] {
                set required [path_time $corner $side -from [get_ports $port]]
                if {$required ne ""} {
                    lappend times $required
                }
            }
            append line [format { %8.1f} [tcl::mathfunc::$combine {*}$times]]
        }
        puts $line
    }
}
foreach {group clock patterns} $output_groups {
    set line [format {%-6s %-8s %-10s} $group $clock "clk-to-out"]
    foreach corner $corners {
        set worst($corner) 0.0
    }
    foreach port [matching $model(SS) $patterns] {
        foreach corner $corners {
            set delay($corner) [path_time $corner max -to [get_ports $port]]
            if {$delay($corner) eq ""} {
                lappend failures "$corner: no timed path to $port"
                set delay($corner) 0.0
            }
            set worst($corner) [expr {max($worst($corner), $delay($corner))}]
        }
        # A model written with the slow libraries loaded gives the same clock-to-output at every corner.
        if {$delay(FF) >= $delay(SS)} {
            lappend failures "$port: clock-to-output at FF ([format %.1f $delay(FF)] ps) is not below SS ([format %.1f $delay(SS)] ps)"
        }
    }
    foreach corner $corners {
        append line [format { %8.1f} $worst($corner)]
    }
    puts $line
}

if {[llength $failures]} {
    puts [join [lrange $failures 0 19] \n]
    puts "FAIL: [llength $failures] problems in the timing models"
    exit 1
}
puts "PASS: SS, TT and FF models read, with setup, hold and clock-to-output arcs at every port group"
