# tansy_ecc macro clock branches: placement estimate against extraction
#
# Reads a final database twice, once with the tree stage's wire estimate and once with the extracted SPEF,
# and writes flow/clock_correlation.tcl, which the tree stage reads when it plans the macro branches:
#   - for each macro clock pin, how much later (ps) the mean clock of the registers that talk to it comes with
#     extraction than with the estimate (reg);
#   - for each branch, the net of the register tree that it hangs on (tap), the tap wire's length, and how much
#     later each pin comes with extraction than the tap buffer's input does (below), at SS and FF.
# The clock network's cells are the tree stage's own at every later stage, so the same estimate of the final
# database equals the tree stage's.
#
# A branch's difference below its tap belongs to that tap, so the file keeps one entry per tap that a pin
# has been measured on: with MERGE naming an earlier file, its taps are kept beside this build's, and this
# build's figures replace an earlier entry for the same tap. The registers' difference is this build's.
#
# Env: INPUT_DB, SPEF, SDC_FILE, OUTPUT (the Tcl file to write), SOURCE (what the figures come from, written
# into the file's header), MERGE (optional, an earlier file to keep the taps of).

source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/talking_registers.tcl

proc arrival {pin_name} {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    if {![dict exists $found clk_core]} {
        error "clk_core does not reach $pin_name"
    }
    return [dict map {corner time} [dict get $found clk_core] {expr {$time * 1e12}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Macro clock pins, their registers, and the tap buffer above each
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set clock_pin [[$iterm getMTerm] getName]
        if {$clock_pin ni {wclk rclk clk}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/$clock_pin is not connected"
        }
        set tap ""
        set driver [net_driver [$iterm getNet]]
        for {set depth 0} {$driver ne "" && $depth < 4} {incr depth} {
            set cell [$driver getInst]
            if {[string match clkbuf_tap_* [$cell getName]]} {
                set tap $cell
                break
            }
            set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
            set driver [net_driver [$input getNet]]
        }
        if {$tap eq ""} {
            error "no tap buffer above [$inst getName]/$clock_pin"
        }
        set registers [talking_registers $inst $clock_pin]
        if {![llength $registers]} {
            error "no register talks to [$inst getName]/$clock_pin"
        }
        # The tap wire runs from the tap buffer to the branch's head, the cell its output drives.
        set tap_net [[$tap findITerm Y] getNet]
        set head ""
        foreach load [$tap_net getITerms] {
            if {[$load isInputSignal]} {
                set head [$load getInst]
            }
        }
        set tap_box [$tap getBBox]
        set head_box [$head getBBox]
        set length [expr {(abs(([$tap_box xMin] + [$tap_box xMax] - [$head_box xMin] - [$head_box xMax]) / 2) \
            + abs(([$tap_box yMin] + [$tap_box yMax] - [$head_box yMin] - [$head_box yMax]) / 2)) / double($dbu)}]
        lappend pins [list "[$inst getName]/$clock_pin" "[$tap getName]/A" [[[$tap findITerm A] getNet] getName] \
            $length [lmap register $registers {string cat $register /CLK}]]
    }
}
if {[llength $pins] != 42} {
    error "found [llength $pins] macro clock pins, expected 42"
}

proc measure {pins} {
    sta::worst_slack_cmd max
    set found {}
    foreach entry $pins {
        lassign $entry pin_name tap_pin tap_net length registers
        set pin_time [arrival $pin_name]
        set tap_time [arrival $tap_pin]
        set sums {slow 0.0 fast 0.0}
        foreach register $registers {
            dict for {corner time} [arrival $register] {
                dict set sums $corner [expr {[dict get $sums $corner] + $time}]
            }
        }
        foreach corner {slow fast} {
            dict set found $pin_name $corner [list [dict get $pin_time $corner] [dict get $tap_time $corner] \
                [expr {[dict get $sums $corner] / [llength $registers]}]]
        }
    }
    return $found
}

# The tree stage's estimate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated [measure $pins]

# Extraction
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set extracted [measure $pins]

set previous {}
set sources [list $::env(SOURCE)]
if {[info exists ::env(MERGE)] && $::env(MERGE) ne ""} {
    set clock_correlation {}
    set correlation_sources {}
    source $::env(MERGE)
    set previous $clock_correlation
    set sources [concat $correlation_sources $sources]
}
set out [open $::env(OUTPUT) w]
puts $out "# Generated by flow/scripts/clock_correlation.tcl; do not edit."
puts $out "# Per macro clock pin, extraction minus the tree stage's placement estimate (ps, SS and FF): reg, the mean"
puts $out "# clock of the registers that talk to the pin; taps, for each register-tree net that the pin's branch has"
puts $out "# hung on, the pin against the input of the branch's tap buffer, and the tap wire's length (um)."
puts $out "set correlation_sources [list $sources]"
puts $out "set clock_correlation {"
foreach entry $pins {
    lassign $entry pin_name tap_pin tap_net length
    set key [string map {\\ ""} $pin_name]
    set reg {}
    set below {}
    foreach corner {slow fast} {
        lassign [dict get $estimated $pin_name $corner] pin_e tap_e reg_e
        lassign [dict get $extracted $pin_name $corner] pin_x tap_x reg_x
        lappend reg $corner [format %.1f [expr {$reg_x - $reg_e}]]
        lappend below $corner [format %.1f [expr {($pin_x - $tap_x) - ($pin_e - $tap_e)}]]
    }
    set taps [expr {[dict exists $previous $key] ? [dict get $previous $key taps] : {}}]
    dict set taps [string map {\\ ""} $tap_net] [list {*}$below length [format %.1f $length]]
    puts $out "    [list $key [list reg $reg taps $taps]]"
}
puts $out "}"
close $out
puts "clock_correlation: [llength $pins] pins written to $::env(OUTPUT)"
