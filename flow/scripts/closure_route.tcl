# tansy_ecc closure: one detailed-route try, in a session of its own
#
# Each try reads the same globally routed database (INPUT_DB, guides included), so that no try starts from
# what an earlier, stopped one left. ROUTE_EXTRA_PINS lists pins that lost their access points in earlier
# tries (DRT-1231): their nets' wires are destroyed too. With ROUTE_ALL = 1 every signal net's wire is
# destroyed and the router routes the whole block again from its guides. ROUTE_RESULT gets one line:
# "markers N", written only when the router ends.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set destroyed 0
if {$::env(ROUTE_ALL)} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        destroy_wire $net
        incr destroyed
    }
} elseif {[file exists $::env(ROUTE_EXTRA_PINS)]} {
    set file [open $::env(ROUTE_EXTRA_PINS)]
    foreach pin [split [read $file] \n] {
        if {$pin eq ""} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            error "no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            destroy_wire [$iterm getNet]
            incr destroyed
        }
    }
    close $file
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
