# tansy_ecc metal-only change: spare cells rewired by the mapping table on the change order's database

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(METAL_REPORTS)
# A via on a held layer shows as its top metal, so metals alone are listed.
set held_layers {M6 M7 M8 M9}

# Start
# Every instance with its master, place and orientation, to prove afterwards that none changed
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [snapshot]

# Mapping table
# One row a pin: the pin to rewire, the net it goes on, and the RTL signal that the net carries. A net that
# does not exist yet is made, and must be named metal_*.
set table [open $::env(MAPPING)]
set rows {}
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 3 || [llength [split [lindex $fields 0] /]] != 2} {
        error "unparsed mapping line: $line"
    }
    lappend rows $fields
}
close $table
if {![llength $rows]} {
    error "no rows in $::env(MAPPING)"
}

# Spares taken must be free
# A spare gate is free while its output drives nothing, and a spare flop while its QN reaches only the next
# flop's SI, through the chain's hold buffers where shift needed them.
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
    return [expr {[llength [$net getBTerms]] == 0}]
}

proc spare_free {inst} {
    set flop [string match *_flop [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$flop} {
            if {![scan_only [$iterm getNet]]} {
                return 0
            }
        } elseif {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
            return 0
        }
    }
    return 1
}

set spares_taken {}
foreach row $rows {
    lassign [split [lindex $row 0] /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin [lindex $row 0]"
    }
    if {[string match spare_* $inst_name] && $inst_name ni $spares_taken} {
        if {![spare_free $inst]} {
            error "spare $inst_name is already in use"
        }
        lappend spares_taken $inst_name
    }
}

# Rewiring
# odb refuses to reconnect pins of dont_touch cells and nets, so the spares taken and the nets touched are
# released here and held again below.
set held_cells {}
set held_nets {}
foreach row $rows {
    lassign $row pin_name net_name
    set inst [$block findInst [lindex [split $pin_name /] 0]]
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
    set old [[$inst findITerm [lindex [split $pin_name /] 1]] getNet]
    foreach net [list $old [$block findNet $net_name]] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
}

set touched {}
set rewired {}
foreach row $rows {
    lassign $row pin_name net_name signal
    lassign [split $pin_name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match metal_* $net_name]} {
            error "net $net_name does not exist, and a new net must be named metal_*"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "$pin_name is already on $net_name"
        }
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net_name
    if {![string match spare_* $inst_name]} {
        lappend rewired [list $pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
    }
}
set touched [lsort -unique $touched]
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 1
}

# Every net made or touched has one driver, or none where the change left a net without loads
set problems {}
foreach name $touched {
    set net [$block findNet $name]
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
    if {$drivers > 1 || ($drivers == 0 && [llength [$net getITerms]] > 0)} {
        lappend problems "$name has $drivers drivers"
    }
}
if {[llength $problems]} {
    error "[join $problems {; }]"
}

# Old wiring of the touched nets
# A touched net is routed again on M1 to M5 alone, so one that had wiring on a held layer would change
# those masks; the table must then tap the signal elsewhere.
set on_held {}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {[$decoder getLayer] ne "NULL"} {
            lappend layers [[$decoder getLayer] getName]
        }
    }
    foreach layer [lsort -unique $layers] {
        if {$layer in $held_layers} {
            lappend on_held "$name ($layer)"
        }
    }
    odb::dbWire_destroy $wire
}
if {[llength $on_held]} {
    error "touched nets with wiring on held layers: [join $on_held {, }]"
}

# Cells against the start
set added 0
set removed 0
set changed {}
set end_cells [snapshot]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne $state} {
        lappend changed $name
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed
    }
}
if {$added || $removed || [llength $changed]} {
    error "cells added $added, removed $removed, moved or resized [llength $changed]: [lrange $changed 0 4]"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
set touched_file [open $::env(TOUCHED_NETS) w]
puts $touched_file [join $touched \n]
close $touched_file

set report [open $reports/metal_edit.txt w]
puts $report "cells added 0, removed 0, moved 0, resized 0"
puts $report "spare cells taken: [llength $spares_taken] ([join [lsort $spares_taken] { }])"
puts $report "pins rewired outside the spares: [llength $rewired]"
puts $report "nets touched (old wiring removed, to be routed on M1 to M5): [llength $touched]"
puts $report ""
puts $report "rewired pin                                         old net -> new net"
foreach entry $rewired {
    puts $report [format {%-50s  %s -> %s} {*}$entry]
}
close $report
