# tansy_ecc spare cell groups, placed between global and detailed placement

# A group is one scan flop, the usual small gates, a drive buffer, a hold cell and its own ties. The
# names are spare_<group>_<cell>, so that a metal-only change can name the cells it takes.
set spare_cells {
    flop     SDFHx1
    inv_0    INVx2
    inv_1    INVx2
    nand2_0  NAND2x1
    nand2_1  NAND2x1
    nor2_0   NOR2x1
    nor2_1   NOR2x1
    and2     AND2x2
    or2      OR2x2
    aoi21    AOI21x1
    oai21    OAI21x1
    xor2     XOR2x1
    buffer   BUFx4
    hold     HB4xp67
    tie_low  TIELOx1
    tie_high TIEHIx1
}
set spare_vt R

# Grid
# Every logic cell must have a group within spare_reach. A square grid of pitch p leaves no point more than
# p / sqrt(2) from a grid point, which gives 21.2 um for 15 um. Groups that move off the macros leave gaps,
# which the cover step below fills.
set spare_pitch 21.0
set spare_reach 15.0

# Groups stay out of the 2 um pin band along the core's edges, where the port registers and port buffers
# sit. Detailed placement moved spares up to 1.2 um towards the dense south edge, so the band is planned
# 1.5 um wider and the reach a micron shorter.
set pin_band 3.5
set planned_reach 14.0

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Each group is laid out in rows of at most group_width, narrow enough for the 3.9 um row segments in the
# channels between the macros and for the 6 um between lane 0's address macro halo and the west pins.
set group_width 2.0
set group_rows {{}}
set row_width 0.0
foreach {cell master} $spare_cells {
    set width [expr {[[$db findMaster ${master}_ASAP7_75t_$spare_vt] getWidth] / double($dbu)}]
    if {$row_width + $width > $group_width} {
        lappend group_rows {}
        set row_width 0.0
    }
    lset group_rows end [concat [lindex $group_rows end] [list $cell $master]]
    set row_width [expr {$row_width + $width}]
}

# Legal segments
# The rows are already cut around the macros and their halos and back from the keep-out, so a group that
# stays on a row segment, inside the pin band and a group's width from the segment's ends, keeps out of all
# three.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x_low [expr {max([$box xMin] / double($dbu), [lindex $core_box 0] + $pin_band) + $group_width / 2}]
    set x_high [expr {min([$box xMax] / double($dbu), [lindex $core_box 2] - $pin_band) - $group_width / 2}]
    set half_height [expr {0.135 * [llength $group_rows]}]
    if {$x_high < $x_low || $y - $half_height < [lindex $core_box 1] + $pin_band ||
        $y + $half_height > [lindex $core_box 3] - $pin_band} continue
    lappend segments [list $x_low $x_high $y]
}

proc nearest_legal {x y} {
    global segments
    set best {}
    set best_distance Inf
    foreach segment $segments {
        lassign $segment x_low x_high row_y
        set legal_x [expr {min(max($x, $x_low), $x_high)}]
        set distance [expr {hypot($legal_x - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $legal_x $row_y]
        }
    }
    return [list {*}$best $best_distance]
}

# Register port region
# The groups among the clk_csr registers take clk_csr for their flop. The region is the box of every
# register that clk_csr reaches directly or through a clock gate.
set csr_net [[$block findBTerm clk_csr] getNet]
set core_net [[$block findBTerm clk_core] getNet]
set csr_box {}
foreach iterm [$csr_net getITerms] {
    set inst [$iterm getInst]
    set loads [list $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {$load getInst}]
    }
    foreach load $loads {
        if {![[$load getMaster] isSequential]} continue
        lassign [$load getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {![llength $csr_box]} {
            set csr_box [list $x $y $x $y]
        }
        set csr_box [list [expr {min($x, [lindex $csr_box 0])}] [expr {min($y, [lindex $csr_box 1])}] \
            [expr {max($x, [lindex $csr_box 2])}] [expr {max($y, [lindex $csr_box 3])}]]
    }
}
if {![llength $csr_box]} {
    error "no registers on clk_csr"
}

# Group places
# The register port gets a column of its own groups through the middle of its region, a pitch apart. Grid
# points that fall in that region or that sit more than half a pitch from any legal place (amid the macros)
# are dropped, and the cells they would have served are covered below.
set anchors {}
lassign $csr_box csr_x_low csr_y_low csr_x_high csr_y_high
set csr_rows [expr {max(1, int(ceil(($csr_y_high - $csr_y_low) / $spare_pitch)))}]
for {set index 0} {$index < $csr_rows} {incr index} {
    set y [expr {$csr_y_low + ($index + 0.5) * ($csr_y_high - $csr_y_low) / $csr_rows}]
    lassign [nearest_legal [expr {($csr_x_low + $csr_x_high) / 2}] $y] x y
    lappend anchors [list $x $y clk_csr]
}
lassign $core_box core_x_low core_y_low core_x_high core_y_high
for {set y [expr {$core_y_low + $spare_pitch / 2}]} {$y < $core_y_high} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_x_low + $spare_pitch / 2}]} {$x < $core_x_high} {set x [expr {$x + $spare_pitch}]} {
        if {$x >= $csr_x_low - $spare_pitch / 2 && $x <= $csr_x_high + $spare_pitch / 2 &&
            $y >= $csr_y_low && $y <= $csr_y_high} continue
        lassign [nearest_legal $x $y] legal_x legal_y distance
        if {$distance > $spare_pitch / 2} continue
        lappend anchors [list $legal_x $legal_y clk_core]
    }
}
set grid_groups [llength $anchors]

# Coverage
# Logic cells left further than planned_reach from every group get one more group at the legal place
# nearest the worst of them, until none is left. The port buffers come later, at their pins, so the pins
# count as cells.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] Inf]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, [lindex $core_box 0]), [lindex $core_box 2])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, [lindex $core_box 1]), [lindex $core_box 3])}]
    lappend logic [list $x $y Inf]
}

proc cover {anchor} {
    global logic
    lassign $anchor anchor_x anchor_y
    set logic [lmap cell $logic {
        lassign $cell x y distance
        list $x $y [expr {min($distance, hypot($x - $anchor_x, $y - $anchor_y))}]
    }]
}

foreach anchor $anchors {
    cover $anchor
}
while {1} {
    set worst [lindex [lsort -real -index 2 $logic] end]
    if {[lindex $worst 2] <= $planned_reach} break
    lassign [nearest_legal {*}[lrange $worst 0 1]] x y distance
    if {$distance > $planned_reach} {
        error "no legal place for a spare group within $planned_reach um of ([join [lrange $worst 0 1] {, }])"
    }
    set clock [expr {$x >= $csr_x_low && $x <= $csr_x_high && $y >= $csr_y_low && $y <= $csr_y_high ? "clk_csr" : "clk_core"}]
    lappend anchors [list $x $y $clock]
    cover [lindex $anchors end]
    if {[llength $anchors] > 4 * $grid_groups} {
        error "spare groups do not converge on cover of $planned_reach um"
    }
}
set worst_reach [lindex [lsort -real -index 2 $logic] end 2]

# Groups
# Groups are numbered from south-west to north-east, and each is laid out centred on its place.
# Every input is tied low by the group's own tie cell; the tie-high cell is there for a change that needs
# a one. The flop's SI and SE are left for the scan chains, its clock goes on the ungated trunk of its
# domain, and it stays free of dont_touch until the tree is built.
set anchors [lsort -real -index 0 [lsort -real -index 1 $anchors]]
set anchors [lsort -real -index 1 $anchors]
# global_connect passes over dont_touch cells, so the groups get their supplies here.
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set group 0
set spare_area 0.0
set spare_count 0
set spare_groups {}
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y clock
    set prefix [format spare_%03d $group]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set row_y [expr {$anchor_y - 0.135 - 0.27 * ([llength $group_rows] / 2)}]
    foreach row $group_rows {
        set x [expr {$anchor_x - $group_width / 2}]
        foreach {cell master} $row {
            set master [$db findMaster ${master}_ASAP7_75t_$spare_vt]
            set inst [odb::dbInst_create $block $master ${prefix}_$cell]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth] / double($dbu)}]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            incr spare_count
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] eq "POWER"} {
                    $iterm connect $power_net
                } elseif {[$iterm getSigType] eq "GROUND"} {
                    $iterm connect $ground_net
                } elseif {$cell eq "tie_low" && $pin eq "L"} {
                    $iterm connect $low_net
                } elseif {$cell eq "flop" && $pin eq "CLK"} {
                    $iterm connect [expr {$clock eq "clk_csr" ? $csr_net : $core_net}]
                } elseif {[$iterm isInputSignal] && !($cell eq "flop" && $pin in {SI SE})} {
                    $iterm connect $low_net
                }
            }
            if {$cell ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        set row_y [expr {$row_y + 0.27}]
    }
    $low_net setDoNotTouch 1
    lappend spare_groups [list $prefix $anchor_x $anchor_y $clock]
    incr group
}

set spare_report [open $reports/4_place_spares.txt w]
puts $spare_report "spare groups: [llength $anchors] ($grid_groups on the $spare_pitch um grid, [expr {[llength $anchors] - $grid_groups}] added for cover), [llength [lsearch -all -index 3 $spare_groups clk_csr]] with a clk_csr flop"
puts $spare_report "spare cells: $spare_count, [format %.1f $spare_area] um2 ([expr {[llength $spare_cells] / 2}] a group, in [llength $group_rows] rows of at most $group_width um)"
puts $spare_report "furthest logic cell or pin from a group: [format %.2f $worst_reach] um (planned within $planned_reach um, for a reach of $spare_reach um)"
puts $spare_report ""
puts $spare_report "group  x um     y um    flop clock"
foreach group $spare_groups {
    puts $spare_report [format {%s  %7.2f  %6.2f  %s} {*}$group]
}
close $spare_report
