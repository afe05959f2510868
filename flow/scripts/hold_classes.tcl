# tansy_ecc hold buffers by the kind of path they serve

source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Hold buffers
# Hold repair names its buffers hold<N> at the tree, route and closure stages alike.
set buffers [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [sta::find_pin "[$inst getName]/Y"]
    if {$output eq "NULL"} {
        error "hold buffer [$inst getName] ([[$inst getMaster] getName]) has no output Y"
    }
    dict set buffers [$inst getName] $output
}
if {![dict size $buffers]} {
    error "no hold buffers (hold*) in $::env(INPUT_DB)"
}

# Constraints, extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
suppress_message STA 1010

# Clock gate behind a clock pin
# The nearest sequential cell up the clock net (an ICG), or none when the pin hangs from the clock port
# through buffers and inverters only.
set gate_of_net [dict create]
proc gate_behind {pin} {
    global gate_of_net
    set iterm [sta::sta_to_db_pin $pin]
    set nets {}
    set gate ""
    while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
        if {[dict exists $gate_of_net [$net getName]]} {
            set gate [dict get $gate_of_net [$net getName]]
            break
        }
        lappend nets [$net getName]
        set inst ""
        foreach each [$net getITerms] {
            if {[$each isOutputSignal]} {
                set inst [$each getInst]
                break
            }
        }
        if {$inst eq ""} break
        if {[[$inst getMaster] isSequential]} {
            set gate [$inst getName]
            break
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set iterm $input
                break
            }
        }
    }
    foreach name $nets {
        dict set gate_of_net $name $gate
    }
    return $gate
}

proc fast_arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found $clock fast]} {
        error "no $clock arrival at FF on [get_full_name $pin]"
    }
    return [expr {[dict get $found $clock fast] * 1e12}]
}

# Class, ends and skew of one hold path
# The path's pins run from its endpoint back to the clock port, so the data startpoint is the last pin off
# the clock network. A port's side of the path takes the clock at the reference register of its delays.
proc describe {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set index 0
    while {$index < [llength $pins] && [sta::is_clock [lindex $pins $index]]} {
        incr index
    }
    set start [lindex $pins $index]
    set end [$path_end pin]
    set clock [get_name [$path_end target_clk]]
    set reference [lindex [array get ::clock_arrival::chosen $clock,*] 1]
    set launch [expr {$index > 0 ? [lindex $pins [expr {$index - 1}]] : $reference}]
    set capture_path [$path_end target_clk_path]
    set capture [expr {$capture_path eq "NULL" ? $reference : [$capture_path pin]}]
    if {$launch eq "" || $capture eq ""} {
        error "no clock pin for the hold path [get_full_name $start] to [get_full_name $end]"
    }
    set start_inst [expr {[$start is_top_level_port] ? "" : [sta::sta_to_db_inst [$start instance]]}]
    set end_inst [expr {[$end is_top_level_port] ? "" : [sta::sta_to_db_inst [$end instance]]}]
    if {$start_inst eq "" || $end_inst eq ""} {
        set class "port registers"
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
        set class "scan inputs"
    } elseif {[[$end_inst getMaster] isBlock]} {
        set class "into macro pins"
    } elseif {[[$start_inst getMaster] isBlock]} {
        set class "out of macro pins"
    } else {
        set launch_gate [gate_behind $launch]
        set capture_gate [gate_behind $capture]
        if {$launch_gate eq "" && $capture_gate eq ""} {
            set class "other register to register"
        } elseif {$launch_gate eq $capture_gate} {
            set class "under one clock gate"
        } else {
            set class "across two gated branches"
        }
    }
    set skew [expr {[fast_arrival $capture $clock] - [fast_arrival $launch $clock]}]
    return [dict create class $class start [get_full_name $start] end [get_full_name $end] \
        slack [expr {[$path_end slack] * 1e12}] skew $skew pins $pins]
}

proc assign {path_end} {
    global buffers served
    set path [describe $path_end]
    foreach pin [dict get $path pins] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {![dict exists $buffers $name]} continue
        if {![dict exists $served $name] || [dict get $served $name slack] > [dict get $path slack]} {
            dict set served $name $path
        }
    }
}

# Hold paths at FF through the buffers
# Repair ran with scan_en free, so the shift paths into SI pins count as it saw them. Each endpoint's worst
# path through any hold buffer is found in one search, and a buffer left off all of those is searched alone.
unset_case_analysis [get_ports scan_en]
set served [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes fast -through [dict values $buffers] \
        -group_path_count 1000000 -endpoint_path_count 1] {
    assign $path_end
}
set searched_alone 0
dict for {name output} $buffers {
    if {[dict exists $served $name]} continue
    incr searched_alone
    foreach path_end [find_timing_paths -path_delay min -scenes fast -through $output] {
        assign $path_end
    }
}

# Totals by class
set classes {"port registers" "scan inputs" "under one clock gate" "across two gated branches" "into macro pins"
    "out of macro pins" "other register to register" "other"}
set counts [dict create]
set endpoints [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set endpoints $class [dict create]
}
set table [open $::env(OUTPUT).tsv w]
puts $table "buffer\tclass\tstartpoint\tendpoint\tslack_ps\tskew_ps\tbuffers_on_path"
foreach name [lsort -dictionary [dict keys $buffers]] {
    if {![dict exists $served $name]} {
        dict incr counts other
        puts $table "$name\tother\t\t\t\t\t"
        continue
    }
    set path [dict get $served $name]
    set class [dict get $path class]
    dict incr counts $class
    set end [dict get $path end]
    set known [dict get $endpoints $class]
    if {![dict exists $known $end] || [dict get $known $end slack] > [dict get $path slack]} {
        dict set endpoints $class $end $path
    }
    set on_path 0
    foreach pin [dict get $path pins] {
        if {![$pin is_top_level_port] && [dict exists $buffers [get_full_name [$pin instance]]] \
                && [get_property $pin direction] eq "output"} {
            incr on_path
        }
    }
    puts $table [join [list $name $class [dict get $path start] $end [format %.1f [dict get $path slack]] \
        [format %.1f [dict get $path skew]] $on_path] \t]
}
close $table
if {[tcl::mathop::+ {*}[dict values $counts]] != [dict size $buffers]} {
    error "classes hold [tcl::mathop::+ {*}[dict values $counts]] buffers, the database [dict size $buffers]"
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set rows {}
set all_endpoints 0
foreach class $classes {
    set paths [dict values [dict get $endpoints $class]]
    set skews [lmap path $paths {dict get $path skew}]
    incr all_endpoints [llength $paths]
    if {[llength $paths]} {
        set figures [list [format %.1f [median $skews]] [format %.1f [tcl::mathfunc::max {*}$skews]] \
            [format %.1f [median [lmap path $paths {dict get $path slack}]]]]
    } else {
        set figures {"" "" ""}
    }
    lappend rows [list $class [dict get $counts $class] [llength $paths] {*}$figures]
}
lappend rows [list total [dict size $buffers] $all_endpoints "" "" ""]

set report [open $::env(OUTPUT) w]
puts $report ".. list-table:: Hold buffers of [file tail $::env(INPUT_DB)] by path, skew (capture minus launch) and\
    slack at FF"
puts $report "   :header-rows: 1"
puts $report ""
foreach row [linsert $rows 0 {class "hold buffers" "endpoints served" "skew median (ps)" "skew max (ps)"
        "hold slack median (ps)"}] {
    puts $report "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        puts $report [string trimright "     - $cell"]
    }
}
close $report
puts "hold_classes: [dict size $buffers] hold buffers, [expr {[dict size $buffers] - [dict get $counts other]}] on a\
    hold path ($searched_alone searched alone), written to $::env(OUTPUT) and $::env(OUTPUT).tsv"
