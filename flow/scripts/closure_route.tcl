# tansy_ecc closure: one detailed-route try, in a session of its own
#
# Each try reads the same globally routed database (INPUT_DB, guides included), so that no try starts from
# what an earlier, stopped one left. ROUTE_EXTRA_PINS lists pins that lost their access points in earlier
# tries (DRT-1231): their nets' wires are destroyed too. With ROUTE_ALL = 1 every signal net's wire is
# destroyed and the router routes the whole block again from its guides. ROUTE_RESULT gets one line:
# "markers N", written only when the router ends.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/route_pins.tcl

set destroyed 0
if {$::env(ROUTE_ALL)} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        destroy_wire $net
        incr destroyed
    }
} elseif {[file exists $::env(ROUTE_EXTRA_PINS)]} {
    foreach net [nets_of_listed_pins $block $::env(ROUTE_EXTRA_PINS)] {
        destroy_wire $net
        incr destroyed
    }
}
puts "closure route: wires of $destroyed nets destroyed before the try (ROUTE_ALL $::env(ROUTE_ALL))"

set drc_report $::env(ROUTE_DRC)
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

set markers 0
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
write_db $::env(OUTPUT_DB)
set result [open $::env(ROUTE_RESULT) w]
puts $result "markers $markers"
close $result
