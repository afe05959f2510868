# tansy_ecc clock figures: insertion delay, skew and the spread of the port registers

source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Port registers
# Registers that a functional port reaches, or that reach one, through logic only.
set port_inputs [get_ports {in0_* in1_* sched*_alloc_valid sched*_alloc_addr* sched*_write_valid sched*_write_addr*
    sched*_retry_ready out*_ready csr_req csr_write csr_addr* csr_wdata*}]
set port_outputs [get_ports {out*_valid out*_data* out*_poison* out*_class* out*_slot* sched*_alloc_ready
    sched*_alloc_slot* sched*_retry_valid sched*_retry_addr* sched*_retry_slot* csr_ack csr_rdata*}]
set port_registers [dict create]
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $inst] 1
}

# Register latencies
# Each register's active edge, midway between early and late, as sign-off counts them. Macros are left out
# of the mean and listed on their own.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set lines {}
foreach clock {clk_core clk_csr} {
    set period [get_property [get_clocks $clock] period]
    foreach corner {slow fast} {
        set all {}
        set ports {}
        dict for {pin corners} [dict get $latencies $clock] {
            set time [expr {[dict get $corners $corner] * 1e12}]
            lappend all $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend ports $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set line [format {%-8s  %-4s  %5d  %6.1f  %6.1f  %6.1f  %6.1f} $clock $corner [llength $all] $mean $low $high \
            [expr {$high - $low}]]
        if {[llength $ports]} {
            set port_low [tcl::mathfunc::min {*}$ports]
            set port_high [tcl::mathfunc::max {*}$ports]
            set off [expr {max($mean - $port_low, $port_high - $mean)}]
            append line [format {  %5d  %6.1f  %6.1f  %6.1f  %4.1f%%} [llength $ports] $port_low $port_high $off \
                [expr {100.0 * $off / $period}]]
        }
        lappend lines $line
        set clock_mean($clock,$corner) $mean
    }
}

# Macro clock pins
# Each against the clk_core mean, and each group of pins on one net against the registers that talk to it:
# those driving the write pins for wclk, those taking the read data for rclk, and both for the address macros.
source [file dirname [info script]]/talking_registers.tcl

proc pin_arrival {name} {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    return [dict get $found clk_core]
}

set macro_lines {}
set group_pins [dict create]
set group_registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![sta::is_clock [sta::find_pin $pin_name]]} continue
        set arrival [pin_arrival $pin_name]
        set line [format {%-62s} [string map {\\ ""} $pin_name]]
        foreach corner {slow fast} {
            set time [expr {[dict get $arrival $corner] * 1e12}]
            append line [format {  %6.1f (%+5.1f)} $time [expr {$time - $clock_mean(clk_core,$corner)}]]
        }
        lappend macro_lines $line
        set net_name [[$iterm getNet] getName]
        dict lappend group_pins $net_name $pin_name
        foreach register [talking_registers $inst [[$iterm getMTerm] getName]] {
            dict set group_registers $net_name $register 1
        }
    }
}

set group_lines {}
dict for {net_name pins} $group_pins {
    set registers [dict keys [dict get $group_registers $net_name]]
    set line [format {%-46s %2d %4d} [string map {\\ ""} $net_name] [llength $pins] [llength $registers]]
    foreach corner {slow fast} {
        set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get [pin_arrival $pin] $corner}]] * 1e12 / [llength $pins]}]
        set register_times [lmap register $registers {expr {[dict get [pin_arrival $register/CLK] $corner] * 1e12}}]
        set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        append line [format {  %6.1f %6.1f %+6.1f %5.1f} $pin_mean $register_mean [expr {$pin_mean - $register_mean}] \
            [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
    }
    lappend group_lines $line
}

# Skew as the timer reports it
utl::redirectStringBegin
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
set skew_log [utl::redirectStringEnd]

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock latency in ps at the register clock pins, parasitics $parasitics"
puts $report "port registers: those a functional port reaches through logic, or that reach one; off = largest distance from the clock's mean"
puts $report ""
puts $report "clock     corner   regs    mean     min     max  spread  ports     min     max     off  of period"
puts $report [join $lines \n]
puts $report ""
puts $report "macro clock pins (ps, and against the clk_core mean): SS, FF"
puts $report [join $macro_lines \n]
puts $report ""
puts $report "macro clock nets against the registers that talk to their macros (ps): pins, registers, offset, register spread"
puts $report "net                                          pins regs      SS pins   regs offset spread      FF pins   regs offset spread"
puts $report [join $group_lines \n]
puts $report ""
puts $report [string trim $skew_log]
close $report
