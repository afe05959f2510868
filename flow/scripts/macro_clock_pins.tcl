# tansy_ecc macro clock pins against the registers that talk to them

source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Expected macros and their clock pins
set expected {fakeregfile_128x64 {20 {wclk rclk}} fakeram7_256x34 {2 clk}}
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
dict for {master entry} $expected {
    set count [lindex $entry 0]
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    if {$found != $count} {
        error "found $found $master macros, expected $count"
    }
}
if {[dict size $macros] != [dict size $expected]} {
    error "macros of unexpected kinds: [dict keys $macros]"
}

# Planned lead
# Taken from the tree stage, so that a new plan there is measured against here too.
set file [open [file dirname [info script]]/cts.tcl]
set found [regexp -line {^set macro_lead \{slow ([0-9.]+) fast ([0-9.]+)\}$} [read $file] match lead_slow lead_fast]
close $file
if {!$found} {
    error "no 'set macro_lead {slow N fast N}' line in cts.tcl"
}
set macro_lead [dict create slow $lead_slow fast $lead_fast]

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

source [file dirname [info script]]/talking_registers.tcl

proc arrival {pin_name} {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    if {![dict exists $found clk_core]} {
        error "clk_core does not reach $pin_name"
    }
    return [dict map {corner time} [dict get $found clk_core] {expr {$time * 1e12}}]
}

# Arrivals and leads
sta::worst_slack_cmd max
set rows {}
set worst {slow {0.0 ""} fast {0.0 ""}}
dict for {master entry} $expected {
    foreach name [lsort -dictionary [lmap inst [dict get $macros $master] {$inst getName}]] {
        set inst [$block findInst $name]
        foreach clock_pin [lindex $entry 1] {
            set pin_name "[$inst getName]/$clock_pin"
            set iterm [$inst findITerm $clock_pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$pin_name is not connected"
            }
            set registers [talking_registers $inst $clock_pin]
            if {![llength $registers]} {
                error "no register talks to $pin_name"
            }
            set row [list [string map {\\ ""} $pin_name] [llength $registers]]
            foreach corner {slow fast} {
                set pin_time [dict get [arrival $pin_name] $corner]
                set register_mean [expr {[tcl::mathop::+ {*}[lmap register $registers {
                    dict get [arrival $register/CLK] $corner}]] / [llength $registers]}]
                set lead [expr {$register_mean - $pin_time}]
                set difference [expr {$lead - [dict get $macro_lead $corner]}]
                lappend row [format %.1f $pin_time] [format %.1f $register_mean] [format %+.1f $lead] [format %+.1f $difference]
                if {abs($difference) > abs([lindex [dict get $worst $corner] 0])} {
                    dict set worst $corner [list $difference [lindex $row 0]]
                }
            }
            lappend rows $row
        }
    }
}

set report [open $::env(OUTPUT) w]
puts $report ".. list-table:: Macro clock pins of [file tail $::env(INPUT_DB)] against their registers (ps,\
    lead = registers' mean minus pin, planned $lead_slow at SS and $lead_fast at FF)"
puts $report "   :header-rows: 1"
puts $report ""
set header {pin registers "SS pin" "SS registers" "SS lead" "SS against plan" "FF pin" "FF registers" "FF lead"
    "FF against plan"}
foreach row [linsert $rows 0 $header] {
    puts $report "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        puts $report "     - $cell"
    }
}
puts $report ""
set summary "Worst difference from the planned lead ($lead_slow ps at SS, $lead_fast ps at FF) over [llength $rows] clock pins:"
foreach {corner label} {slow SS fast FF} {
    lassign [dict get $worst $corner] difference pin_name
    append summary [format " %+.1f ps at %s (%s)" $difference $label $pin_name]
    append summary [expr {$corner eq "slow" ? "," : "."}]
}
puts $report $summary
close $report
puts "macro_clock_pins: $summary"
