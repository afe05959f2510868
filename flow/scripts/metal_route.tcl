# tansy_ecc metal-only change order: route of the touched nets on M2 to M5, spliced into the patched DEF

set start_time [clock seconds]
set step_times {}
proc step_done {name} {
    global step_times start_time
    lappend step_times "$name [expr {[clock seconds] - $start_time}] s"
}

# Every layer from V5 up belongs to the frozen masks.
set bottom_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]
set top_layer M5
set top_level 5
set report_file $::env(REPORT)
set report_stem [file rootname $report_file]
set scratch_def [file rootname $::env(OUTPUT_DEF)]_scratch.def
file mkdir [file dirname $::env(OUTPUT_DEF)] [file dirname $report_file]

# Scratch database from the DEF
# The scratch database is read from the DEF, because reading the final database for this route crashed.
source [file dirname [info script]]/lefs.tcl
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# DEF text
proc read_lines {file_name} {
    set file [open $file_name]
    set lines [split [read -nonewline $file] \n]
    close $file
    return $lines
}

# Entries of a section, as name -> {first last} line indices
proc section_entries {lines section} {
    set entries [dict create]
    set first [lsearch -regexp $lines "^$section \\d+ ;"]
    if {$first < 0} {
        error "no $section section"
    }
    set last [lsearch -start $first -exact $lines "END $section"]
    set name ""
    for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
        set line [lindex $lines $index]
        if {$name eq ""} {
            if {![regexp {^\s*- (\S+)} $line -> name]} {
                error "$section line [expr {$index + 1}] does not start an entry: $line"
            }
            set entry_first $index
        }
        if {[regexp {;\s*$} $line]} {
            dict set entries $name [list $entry_first $index]
            set name ""
        }
    }
    return $entries
}

set input_lines [read_lines $::env(INPUT_DEF)]
set input_nets [section_entries $input_lines NETS]

# Touched nets
set touched [dict create]
set file [open $::env(TOUCHED_NETS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $input_nets $name]} {
        error "touched net $name is not in $::env(INPUT_DEF)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "touched net $name is a supply or special net"
    }
    dict set touched $name $net
}
close $file
if {[dict size $touched] == 0} {
    error "no touched nets in $::env(TOUCHED_NETS)"
}

# Wire shapes as {layer box} and {via x y}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
    global path_iterator path path_shape
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via {*}[$shape getViaXY]]
            } else {
                set box [$shape getBox]
                lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc upper_shapes {shapes} {
    global top_level
    set upper 0
    foreach shape $shapes {
        set object [lindex $shape 0]
        if {[llength $shape] == 3} {
            set level [[$object getTopLayer] getRoutingLevel]
        } else {
            set level [$object getRoutingLevel]
        }
        if {$level > $top_level} {
            incr upper
        }
    }
    return $upper
}

# Old wiring of the touched nets
# A net with wiring from V5 up can't be rerouted here, because its old wires on those layers would go.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[upper_shapes [wire_shapes $wire]] > 0} {
        error "touched net $name has wiring from V5 up"
    }
    odb::dbWire_destroy $wire
}

# Patches of the held nets
# The wire path iterator skips the router's patches (RECT in the DEF), and the decoder's rectangle can't be
# read from Tcl, so the patches are taken from the DEF text.
set patches [dict create]
set patch_lines 0
dict for {name range} $input_nets {
    if {[dict exists $touched $name]} continue
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $input_lines $index]
        if {[string first RECT $line] < 0} continue
        if {![regexp {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
                -> layer x y left bottom right top]} {
            error "patch not parsed on $name: $line"
        }
        dict lappend patches $name [list [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
            [expr {$x + $right}] [expr {$y + $top}]]
        incr patch_lines
    }
}
step_done "read"

# Held nets
# Every net that is not touched becomes special, with its wires, vias and patches as special wires, so that
# the router takes them as fixed shapes and neither moves nor rips them up. The shape type must not be NONE,
# because the router extends a NONE box by half its width at both ends.
proc hold_box {swire layer x1 y1 x2 y2} {
    # A box whose sides are both odd has no centre line on the grid, so it goes in as two boxes.
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] COREWIRE
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 COREWIRE
    } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[llength $shape] == 3} {
                odb::dbSBox_create $swire {*}$shape COREWIRE
            } else {
                hold_box $swire {*}$shape
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            hold_box $swire {*}$patch
            incr held_shapes
        }
    }
    $net setSpecial
    incr held
}
step_done "held nets"

# Global route
# The routing layers set here also bound the detailed router.
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion -verbose -congestion_report_file ${report_stem}_congestion.rpt
step_done "global route"

# Detailed route
# DETAILED_ROUTE_END_ITERATION, as ORFS names it, can cut the router short to see the stop on markers.
file delete ${report_stem}_drc.rpt
set iterations {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set iterations [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}
detailed_route -output_drc ${report_stem}_drc.rpt -verbose 1 {*}$iterations
step_done "detailed route"

set markers 0
if {[file exists ${report_stem}_drc.rpt]} {
    foreach line [read_lines ${report_stem}_drc.rpt] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
}

# New wiring
set unrouted {}
set upper {}
set routed 0
set lengths [dict create]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    incr routed
    set shapes [wire_shapes $wire]
    if {[upper_shapes $shapes] > 0} {
        lappend upper $name
    }
    foreach shape $shapes {
        if {[llength $shape] == 3} continue
        lassign $shape layer x1 y1 x2 y2
        # centre line, without the half-width extensions at both ends
        dict incr lengths [$layer getName] [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
    }
}

# Antennas
# A metal-only change order can't add diodes, so violations are only reported here.
utl::redirectStringBegin
check_antennas -report_file ${report_stem}_antennas.txt
set antenna_log [utl::redirectStringEnd]
puts -nonewline $antenna_log
set antenna_nets [expr {[regexp {Found (\d+) net violations} $antenna_log -> count] ? $count : 0}]
if {![regexp {net violations} $antenna_log]} {
    error "check_antennas printed no count"
}
write_def $scratch_def
step_done "checks"

# Splice
# The output is the input DEF with only the touched nets' wiring replaced. Each entry keeps its own
# connection lines, which must match the scratch database's, and takes the routing lines from there.
proc entry_parts {lines range} {
    lassign $range first last
    set head {}
    set routing {}
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $lines $index]
        if {[llength $routing] == 0 && ![regexp {^\s*\+ ROUTED} $line]} {
            lappend head $line
        } else {
            lappend routing $line
        }
    }
    if {[llength $routing] == 0} {
        lset head end [regsub {\s*;\s*$} [lindex $head end] ""]
    }
    return [list $head $routing]
}

set scratch_lines [read_lines $scratch_def]
set scratch_nets [section_entries $scratch_lines NETS]
set replacements [dict create]
set new_vias [dict create]
dict for {name net} $touched {
    lassign [entry_parts $input_lines [dict get $input_nets $name]] head
    lassign [entry_parts $scratch_lines [dict get $scratch_nets $name]] scratch_head routing
    if {[regsub -all {\s+} [string trim [join $head]] " "] ne [regsub -all {\s+} [string trim [join $scratch_head]] " "]} {
        error "connections of $name differ between the input and the scratch database"
    }
    if {[llength $routing] == 0} {
        lset head end "[lindex $head end] ;"
    }
    dict set replacements [lindex [dict get $input_nets $name] 0] [list [dict get $input_nets $name] [concat $head $routing]]
    foreach line $routing {
        if {[regexp {(?:NEW|ROUTED) (\S+) } $line -> layer] && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            error "spliced wiring of $name on $layer"
        }
        if {[regexp {\) ([A-Za-z]\S*)\s*;?\s*$} $line -> via_name]} {
            if {[$tech findVia $via_name] eq "NULL"} {
                set via [$block findVia $via_name]
                if {$via eq "NULL"} {
                    error "spliced wiring of $name uses an unknown via $via_name"
                }
                if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
                    error "spliced wiring of $name uses $via_name"
                }
                dict set new_vias $via_name 1
            }
        }
    }
}

# Block vias that the input doesn't define come from the scratch DEF.
set added_vias {}
set added_lines {}
if {[dict size $new_vias] > 0} {
    set input_vias [section_entries $input_lines VIAS]
    set scratch_vias [section_entries $scratch_lines VIAS]
    foreach via_name [dict keys $new_vias] {
        if {[dict exists $input_vias $via_name]} continue
        lappend added_vias $via_name
        lassign [dict get $scratch_vias $via_name] first last
        lappend added_lines {*}[lrange $scratch_lines $first $last]
    }
}

set output {}
set vias_end [lsearch -exact $input_lines "END VIAS"]
set index 0
set count [llength $input_lines]
while {$index < $count} {
    if {[dict exists $replacements $index]} {
        lassign [dict get $replacements $index] range lines
        lappend output {*}$lines
        set index [expr {[lindex $range 1] + 1}]
        continue
    }
    set line [lindex $input_lines $index]
    if {$index == $vias_end} {
        lappend output {*}$added_lines
    }
    if {[regexp {^VIAS (\d+) ;} $line -> via_count]} {
        set line "VIAS [expr {$via_count + [llength $added_vias]}] ;"
    }
    lappend output $line
    incr index
}
set file [open $::env(OUTPUT_DEF) w]
puts $file [join $output \n]
close $file
step_done "splice"

# Report
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report "touched nets [dict size $touched], routed $routed, unrouted [llength $unrouted], with wiring from V5 up [llength $upper]"
puts $report "held nets $held with $held_shapes shapes ($patch_lines patches)"
puts $report "detailed route markers: $markers"
puts $report "antenna violations on $antenna_nets nets (check_antennas)"
puts $report "block vias added: [expr {[llength $added_vias] ? [join $added_vias { }] : {none}}]"
puts $report "wire length by layer (um): [join [lmap layer [lsort [dict keys $lengths]] \
    {format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]}] {, }]"
puts $report "steps: [join $step_times {, }]"
puts $report "runtime [expr {[clock seconds] - $start_time}] s"
close $report

set failures {}
if {$markers > 0} {
    lappend failures "$markers detailed route markers, see ${report_stem}_drc.rpt"
}
if {[llength $unrouted] > 0} {
    lappend failures "unrouted: [join $unrouted { }]"
}
if {[llength $upper] > 0} {
    lappend failures "wiring from V5 up: [join $upper { }]"
}
if {[llength $failures] > 0} {
    file delete $::env(OUTPUT_DEF)
    error "metal route: [join $failures {; }]"
}
file delete $scratch_def
