# A DEF read back as the later stages will: placement check, database, router DRC around the touched nets
# and extraction

set start_time [clock seconds]
source [file join [file dirname [info script]] .. flow scripts lefs.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

check_placement -verbose
write_db $::env(OUTPUT_DB)

# Boxes around the touched nets
# The start and the result are checked in the same boxes, so the first run writes them and the second reads
# them. A whole-die check took over 20 GB.
if {[file exists $::env(BOXES)]} {
    set file [open $::env(BOXES)]
    set boxes [split [string trim [read $file]] \n]
    close $file
} else {
    set boxes {}
    set file [open $::env(TOUCHED_NETS)]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] == 0} continue
        set margin $dbu
        lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
    close $file
    set file [open $::env(BOXES) w]
    puts $file [join $boxes \n]
    close $file
}

# Router DRC in the boxes, one marker a line
set markers {}
set part [file rootname $::env(DRC_REPORT)]_box.rpt
foreach box $boxes {
    drt::check_drc -box $box -output_file $part
    set file [open $part]
    set marker ""
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            if {$marker ne ""} {
                lappend markers $marker
            }
            set marker $line
        } elseif {$line ne ""} {
            append marker " | $line"
        }
    }
    if {$marker ne ""} {
        lappend markers $marker
    }
    close $file
}
file delete $part
set markers [lsort -unique $markers]
set file [open $::env(DRC_REPORT) w]
puts -nonewline $file [join [lmap marker $markers {string cat $marker \n}] ""]
close $file

# Parasitics
source [file join [file dirname [info script]] .. flow scripts cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)

puts "readback: check_placement passed, [llength $markers] router DRC markers in [llength $boxes] boxes,\
    runtime [expr {[clock seconds] - $start_time}] s"
