# tansy_ecc change order: detailed route of the rerouted nets

set start_time [clock seconds]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

# Nets of pins that lost their access points in an earlier try (DRT-1231)
# The router stops on such a pin even when its net was not touched. Its wires are destroyed as well, so that
# the router finds the pin's access again together with the new cells.
set extra {}
if {[file exists $::env(ECO_EXTRA_PINS)]} {
    set pins [open $::env(ECO_EXTRA_PINS)]
    foreach pin [split [read $pins] \n] {
        if {$pin eq ""} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend extra [$net getName]
    }
    close $pins
}

file delete $reports/eco_route_drc.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set drc [open $reports/eco_route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc
}

set report [open $reports/eco_route.txt w]
puts $report "nets of pins without access rerouted: [llength $extra]"
puts $report "detailed route markers: $markers"
puts $report "runtime [expr {[clock seconds] - $start_time}] s"
close $report

if {$markers > 0} {
    write_db [file rootname $::env(OUTPUT_DB)]_markers.odb
    error "detailed route left $markers markers, see $reports/eco_route_drc.rpt"
}
write_db $::env(OUTPUT_DB)
