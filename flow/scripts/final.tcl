# tansy_ecc fill, final views and routed timing

set start_time [clock seconds]
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/stage_check.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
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
# Plain fillers only, since decap cells placed after routing can break spacing to the signal wires. Each
# threshold voltage needs its own, because a filler must match its neighbours' implant.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $final/tansy_ecc.def
write_verilog [file rootname $::env(OUTPUT_DB)].v

# Parasitics
# The platform has one set of extraction rules, so both corners read the same SPEF.
source [file dirname [info script]]/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/tansy_ecc.spef
read_spef -corner slow $final/tansy_ecc.spef
read_spef -corner fast $final/tansy_ecc.spef
# Read again with the extracted parasitics in, so that port budgets count from the register that sign-off
# chooses (run 21).
read_sdc $::env(SDC_FILE)

# Routed timing
set setup_slack [worst max slow]
set setup_total [format %.1f [sta::total_negative_slack -corner slow -max]]
set hold_fast [worst min fast]
set hold_fast_total [format %.1f [sta::total_negative_slack -corner fast -min]]
set hold_slow [worst min slow]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
utl::redirectStringBegin
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
set skew_log [utl::redirectStringEnd]

# Area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $reports/6_final.txt w]
puts $report "cells [format %d $cells] (no fill, taps or macros), cell area [format %.1f $cell_area] um2"
puts $report "setup WNS $setup_slack ps, TNS $setup_total ps (SS, func, extracted)"
puts $report "hold WNS $hold_fast ps, TNS $hold_fast_total ps at FF; WNS $hold_slow ps at SS"
puts $report ""
puts $report [string trim $skew_log]
puts $report ""
set violations [stage_violations $reports/6_final_electrical.txt [list "setup at SS" $setup_slack \
    "hold at FF" $hold_fast "hold at SS" $hold_slow]]
puts $report "violations left: [expr {[llength $violations] ? [join $violations {; }] : {none}}]"
puts $report "runtime [expr {[clock seconds] - $start_time}] s"
close $report
stop_on_violations final $violations [list $::env(OUTPUT_DB)]
