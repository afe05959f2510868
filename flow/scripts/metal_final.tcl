# tansy_ecc metal-only change: the spliced DEF read back, final views, routed timing and the count against
# the start

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/stage_check.tcl
source [file dirname [info script]]/lefs.tcl
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set reports $::env(METAL_REPORTS)
set final $::env(FINAL_DIR)
file mkdir $final

proc worst {side corner} {
    return [format %.1f [sta::worst_slack -corner $corner -$side]]
}

# Start database
# A DEF carries no dont_touch and no FIRM, so both are taken over from the start for every cell, and the
# cells are compared with it.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set added {}
set moved {}
set resized {}
set removed {}
foreach inst [$start_block getInsts] {
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
        lappend removed [$inst getName]
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list {*}[$now getLocation] [$now getOrient]]} {
        lappend moved [$inst getName]
    }
    if {[[$inst getMaster] getName] ne [[$now getMaster] getName]} {
        lappend resized [$inst getName]
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $now setPlacementStatus FIRM
    }
    if {[$inst isDoNotTouch]} {
        $now setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] eq "NULL"} {
        lappend added [$inst getName]
    }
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
check_placement -verbose

# Views
write_db $final/tansy_ecc_metal_eco.odb
file copy -force $::env(INPUT_DEF) $final/tansy_ecc_metal_eco.def
write_verilog $final/tansy_ecc_metal_eco.v

# Parasitics
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/tansy_ecc_metal_eco.spef
read_spef -corner slow $final/tansy_ecc_metal_eco.spef
read_spef -corner fast $final/tansy_ecc_metal_eco.spef
# Read again with the extracted parasitics in, so that port budgets count from the register that sign-off
# chooses (run 21).
read_sdc $::env(SDC_FILE)

# Routed timing
set setup_slack [worst max slow]
set setup_total [format %.1f [sta::total_negative_slack -corner slow -max]]
set hold_fast [worst min fast]
set hold_slow [worst min slow]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/metal_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/metal_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_final_electrical.txt

# Paths through the spare cells taken, worst first at each corner
# A flop counts as free while its QN reaches only the next SI, through the chain's buffers where there are any.
proc scan_only {net} {
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
        set inst [$load getInst]
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $output eq "" || [$output getNet] eq "NULL" ||
            ![scan_only [$output getNet]]} {
            return 0
        }
    }
    return 1
}

set taken {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[string match *_flop [$inst getName]] ? ![scan_only [$iterm getNet]] :
            [llength [[$iterm getNet] getITerms]] > 1} {
            lappend taken [$inst getName]
        }
    }
}
set through [get_pins [lmap name $taken {string cat $name /*}] -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $through -group_path_count 10 -digits 1 > $reports/metal_final_spare_paths.txt
report_checks -path_delay min -scenes fast -through $through -group_path_count 10 -digits 1 > $reports/metal_final_spare_hold.txt

set report [open $reports/metal_final.txt w]
puts $report "cells added [llength $added], removed [llength $removed], moved [llength $moved], resized [llength $resized] against the change order's final database"
puts $report "spare cells in use: [llength $taken]"
puts $report "setup WNS $setup_slack ps, TNS $setup_total ps (SS, func, extracted)"
puts $report "hold WNS $hold_fast ps at FF, $hold_slow ps at SS"
set violations [stage_violations $reports/metal_final_electrical.txt [list "setup at SS" $setup_slack \
    "hold at FF" $hold_fast "hold at SS" $hold_slow]]
foreach {name list} [list added $added removed $removed moved $moved resized $resized] {
    if {[llength $list]} {
        lappend violations "cells $name: [lrange $list 0 4]"
    }
}
puts $report "violations left: [expr {[llength $violations] ? [join $violations {; }] : {none}}]"
puts $report "runtime [expr {[clock seconds] - $start_time}] s"
close $report
stop_on_violations "metal-only change" $violations [list $final/tansy_ecc_metal_eco.odb]
