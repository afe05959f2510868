# Cells of the clock network
# Every buffer, inverter and clock gate reached from the clock ports through clock nets, as "name master",
# sorted. The stages after the tree stage compare this list before and after their edits: the clock network
# is built, balanced and placed by the tree stage alone.
proc clock_cells {block} {
    set found [dict create]
    set queue {}
    foreach port {clk_core clk_csr} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "no clock port $port"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $found [$inst getName]]} continue
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            dict set found [$inst getName] $master
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return [lsort [lmap {name master} $found {list $name $master}]]
}

# Stops the stage when its edits changed the clock network.
proc check_clock_cells {block before stage} {
    return [compare_clock_cells $before [clock_cells $block] $stage]
}

proc compare_clock_cells {before after stage} {
    if {![llength $before]} {
        error "$stage: no clock network cells to compare"
    }
    if {$after ne $before} {
        set added [lmap entry $after {expr {$entry in $before ? [continue] : $entry}}]
        set removed [lmap entry $before {expr {$entry in $after ? [continue] : $entry}}]
        error "$stage changed the clock network: added or resized [lrange $added 0 9], removed [lrange $removed 0 9]"
    }
    return [llength $after]
}
