# tansy_ecc change order: detailed route of the rerouted nets

set start_time [clock seconds]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
source [file dirname [info script]]/route_pins.tcl

# Nets of pins that lost their access points in an earlier try (DRT-1231)
# The router stops on such a pin even when its net was not touched. Its wires are destroyed as well, so that
# the router finds the pin's access again together with the new cells.
set extra {}
if {[file exists $::env(ECO_EXTRA_PINS)]} {
    foreach net [nets_of_listed_pins $block $::env(ECO_EXTRA_PINS)] {
        destroy_wire $net
        lappend extra [$net getName]
    }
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
