# tansy_ecc change order: fill, final views, routed timing and the count against the start

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/stage_check.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set final $::env(FINAL_DIR)
file mkdir $final

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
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

# Fill
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $final/tansy_ecc_eco.odb
write_def $final/tansy_ecc_eco.def
write_verilog $final/tansy_ecc_eco.v

# Parasitics
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/tansy_ecc_eco.spef
read_spef -corner slow $final/tansy_ecc_eco.spef
read_spef -corner fast $final/tansy_ecc_eco.spef
# Read again with the extracted parasitics in, so that port budgets count from the register that sign-off
# chooses (run 21).
read_sdc $::env(SDC_FILE)

# Routed timing
set setup_slack [worst max slow]
set setup_total [format %.1f [sta::total_negative_slack -corner slow -max]]
set hold_fast [worst min fast]
set hold_slow [worst min slow]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_final_electrical.txt

# Cells against the start
# Fill is placed anew and taps never move, so both stay out of the count, as do the macros.
proc counted {master_name master} {
    return [expr {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* $master_name]}]
}

set start [dict create]
set listing [open $::env(START_CELLS)]
foreach line [split [read $listing] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {[counted $master_name $master]} {
        dict set start $name [list $master_name $x $y $orient]
    }
}
close $listing

set added {}
set moved {}
set resized {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted [$master getName] $master]} continue
    incr cells
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start $name] master_name x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
    if {$master_name ne [$master getName]} {
        lappend resized $name
    }
}
set removed {}
dict for {name entry} $start {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
set changed [expr {[llength $added] + [llength $removed] + [llength $moved]}]

# Cells whose pins changed nets
set start_pins [dict create]
set listing [open $::env(START_CONNECTIONS)]
foreach line [split [read $listing] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name pin net
    dict lappend start_pins $name "$pin $net"
}
close $listing
set rewired {}
dict for {name pins} $start_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set now {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend now "[[$iterm getMTerm] getName] [$net getName]"
    }
    if {[lsort $now] ne [lsort $pins]} {
        lappend rewired $name
    }
}

# Names for the except list of [frozen], as the sign-off check prints them
set except {}
if {[llength [lsearch -all -glob $added eco_*]] > 0} {
    lappend except "eco_*"
}
foreach name [concat [lsearch -all -inline -not -glob $added eco_*] $removed $moved $resized $rewired] {
    lappend except [string map {\\ {}} $name]
}
set fragment [open $reports/eco_frozen_except.toml w]
puts $fragment "except = \["
foreach name [lsort -unique $except] {
    puts $fragment "    \"$name\","
}
puts $fragment "\]"
close $fragment

set report [open $reports/eco_final.txt w]
puts $report "start cells [dict size $start], final cells $cells (no fill, taps or macros)"
puts $report "cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized], rewired [llength $rewired]"
puts $report "added, removed and moved $changed, [format %.2f [expr {100.0 * $changed / [dict size $start]}]]% of the start cells"
puts $report "setup WNS $setup_slack ps, TNS $setup_total ps (SS, func, extracted)"
puts $report "hold WNS $hold_fast ps at FF, $hold_slow ps at SS"
puts $report "moved: [join $moved { }]"
puts $report "resized: [join $resized { }]"
set violations [stage_violations $reports/eco_final_electrical.txt [list "setup at SS" $setup_slack \
    "hold at FF" $hold_fast "hold at SS" $hold_slow]]
puts $report "violations left: [expr {[llength $violations] ? [join $violations {; }] : {none}}]"
puts $report "runtime [expr {[clock seconds] - $start_time}] s"
close $report
stop_on_violations "change order" $violations [list $final/tansy_ecc_eco.odb]
