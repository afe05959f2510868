# Synthetic metal-only edit for trying the metal route: each edit moves one gate input to the output net of a
# nearby cell, and the DEF is patched as text so that every other line stays as it was

source [file join [file dirname [info script]] .. flow scripts lefs.tcl]
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets that may be edited
# Only plain names are taken, so that the DEF text can be patched without escapes, and only nets without
# wiring from V5 up, because their wires are rerouted on M1 to M5.
proc upper_wiring {net} {
    set wire [$net getWire]
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > 5} {
                return 1
            }
        }
    }
    return 0
}

set eligible_cache [dict create]
proc eligible {net} {
    global eligible_cache touched
    if {$net eq "NULL"} {
        return 0
    }
    set name [$net getName]
    if {[dict exists $touched $name]} {
        return 0
    }
    if {![dict exists $eligible_cache $name]} {
        set terms [llength [$net getITerms]]
        dict set eligible_cache $name [expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]
            && [llength [$net getBTerms]] == 0 && $terms >= 2 && $terms <= 10 && [$net getWire] ne "NULL"
            && [regexp {^[A-Za-z0-9_.]+$} $name] && ![upper_wiring $net]}]
    }
    return [dict get $eligible_cache $name]
}

# Standard cells in 5 um bins
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {^[A-Za-z0-9_.]+$} [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $inst $x $y]
}

proc near {x y radius} {
    global bins bin
    set found {}
    set reach [expr {$radius / $bin + 1}]
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set key "[expr {$x / $bin + $i}] [expr {$y / $bin + $j}]"
            if {![dict exists $bins $key]} continue
            foreach entry [dict get $bins $key] {
                lassign $entry inst ix iy
                set distance [expr {hypot($ix - $x, $iy - $y)}]
                if {$distance <= $radius} {
                    lappend found [list $distance $inst]
                }
            }
        }
    }
    return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Places to edit
# A grid over the die, then the middles of the longest M6 and M7 clock segments, where the new wires must pass
# under the trunks.
set die [$block getDieArea]
set places {}
foreach fx {0.08 0.24 0.40 0.56 0.72 0.88} {
    foreach fy {0.15 0.5 0.85} {
        lappend places [list grid [expr {int([$die xMax] * $fx)}] [expr {int([$die yMax] * $fy)}]]
    }
}
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < 6} continue
            set box [$shape getBox]
            lappend trunks [list [expr {max([$box dx], [$box dy])}] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set trunk_places 0
foreach trunk [lsort -integer -decreasing -index 0 $trunks] {
    lassign $trunk length x y
    set apart 1
    foreach place $places {
        if {hypot([lindex $place 1] - $x, [lindex $place 2] - $y) < 15 * $dbu} {
            set apart 0
        }
    }
    if {$apart} {
        lappend places [list trunk $x $y]
        if {[incr trunk_places] == 8} break
    }
}

# Edits
set touched [dict create]
set edits {}
foreach place $places {
    lassign $place kind x y
    set done 0
    foreach gate [near $x $y [expr {12 * $dbu}]] {
        foreach input [$gate getITerms] {
            if {![$input isInputSignal]} continue
            set old [$input getNet]
            if {![eligible $old] || [llength [$old getITerms]] < 3} continue
            set box [$gate getBBox]
            foreach source [near [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    [expr {6 * $dbu}]] {
                if {$source eq $gate} continue
                foreach output [$source getITerms] {
                    if {![$output isOutputSignal]} continue
                    set new [$output getNet]
                    if {![eligible $new] || $new eq $old} continue
                    if {[lsearch -exact [lmap iterm [$gate getITerms] {$iterm getNet}] $new] >= 0} continue
                    lappend edits [list $kind [$gate getName] [[$input getMTerm] getName] [$old getName] [$new getName] \
                        [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]]
                    dict set touched [$old getName] 1
                    dict set touched [$new getName] 1
                    set done 1
                    break
                }
                if {$done} break
            }
            if {$done} break
        }
        if {$done} break
    }
    if {!$done} {
        puts "no edit near [expr {$x / $dbu}] [expr {$y / $dbu}] ($kind)"
    }
}

# DEF text
# The old net loses the pin and the new one gains it, and both lose their wiring.
set file [open $::env(START_DEF)]
set lines [split [read -nonewline $file] \n]
close $file
set removals [dict create]
set additions [dict create]
foreach edit $edits {
    lassign $edit kind gate pin old new
    dict lappend removals $old "( $gate $pin )"
    dict lappend additions $new "( $gate $pin )"
}
set output {}
set in_nets 0
set entry {}
foreach line $lines {
    if {!$in_nets} {
        lappend output $line
        if {[string match "NETS *" $line]} {
            set in_nets 1
        }
        continue
    }
    if {$entry eq "" && ![string match "    - *" $line]} {
        lappend output $line
        continue
    }
    lappend entry $line
    if {![regexp {;\s*$} $line]} continue
    regexp {^\s*- (\S+)} [lindex $entry 0] -> name
    if {![dict exists $touched $name]} {
        lappend output {*}$entry
        set entry {}
        continue
    }
    set head {}
    foreach part $entry {
        if {[regexp {^\s*\+ ROUTED} $part]} break
        lappend head $part
    }
    set text [regsub {\s*;\s*$} [join $head \n] ""]
    if {[dict exists $removals $name]} {
        foreach term [dict get $removals $name] {
            set at [string first " $term" $text]
            if {$at < 0} {
                error "no $term on $name"
            }
            set text [string replace $text $at [expr {$at + [string length $term]}]]
        }
    }
    if {[dict exists $additions $name]} {
        set at [string first " + USE" $text]
        set text [string replace $text $at $at " [join [dict get $additions $name]] "]
    }
    lappend output {*}[split "$text ;" \n]
    set entry {}
}
set file [open $::env(EDITED_DEF) w]
puts $file [join $output \n]
close $file

set file [open $::env(TOUCHED_NETS) w]
puts -nonewline $file [join [lmap name [dict keys $touched] {string cat $name \n}] ""]
close $file
set file [open $::env(EDITS) w]
puts $file "place\tgate\tpin\told net\tnew net\tx um\ty um"
foreach edit $edits {
    puts $file [join $edit \t]
}
close $file
puts "[llength $edits] edits, [dict size $touched] nets touched"
