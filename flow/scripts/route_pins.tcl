# Pins that lost their access points (DRT-1231)

# Nets of the pins listed in a file, one INSTANCE/PIN a line
proc nets_of_listed_pins {block file_name} {
    set nets {}
    set file [open $file_name]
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
            lappend nets [$iterm getNet]
        }
    }
    close $file
    return $nets
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
