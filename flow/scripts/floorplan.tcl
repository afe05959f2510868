# tansy_ecc floorplan: outline, keep-out, macros and pins

set start_time [clock seconds]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The outline is fixed at RTL freeze (232.20 x 116.10 um, 430 rows), so a later netlist can't move the die.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set fraction $::env(KEEPOUT_FRACTION)
set keepout [expr {$width * $fraction}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Monitor keep-out
set keepout_dbu [expr {round($keepout * $dbu)}]
create_blockage -region [list 0 0 $keepout $keepout]
foreach name $::env(KEEPOUT_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $keepout_dbu $keepout_dbu
}

# Rows inside the keep-out, and within a macro halo of it, are cut back to its east edge plus that halo.
# A row fragment between the keep-out and lane 0's address macro gets no supply via next to the
# obstruction, so we leave none there.
set halo 2.0
set row_limit [expr {round(($keepout + $halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_limit || [$box xMin] >= $row_limit} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set first [expr {int(ceil(double($row_limit) / $site_width)) * $site_width}]
    set sites [expr {([$box xMax] - $first) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $site_width
}

# Macros by lane, row and column
# Instance names follow the RTL hierarchy (laneN.completion_buffer.bank[R].col[C]...), so we find them by
# master and read lane, row and column from the name.
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc name_index {name pattern} {
    if {![regexp -nocase "${pattern}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        error "no $pattern index in macro name $name"
    }
    return $index
}

set regfile_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_master [[ord::get_db] findMaster fakeram7_256x34]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set regfiles [find_macros fakeregfile_128x64]
set srams [find_macros fakeram7_256x34]
if {[llength $regfiles] != 20 || [llength $srams] != 2} {
    error "expected 20 fakeregfile_128x64 and 2 fakeram7_256x34, found [llength $regfiles] and [llength $srams]"
}
foreach inst $regfiles {
    set name [$inst getName]
    set key [name_index $name lane],[name_index $name {(?:row|bank)}],[name_index $name col]
    if {[info exists regfile($key)]} {
        error "$name and [$regfile($key) getName] both map to lane,row,column $key"
    }
    set regfile($key) $inst
}
foreach inst $srams {
    set sram([name_index [$inst getName] lane]) $inst
}

# Column pairs 0/1 and 2/3 are mirrored (MY, R0) so that their pins, on the macro's west edge in R0, face
# one shared channel. Column 4 keeps R0 and faces its own channel. The group is 5 macros and 3 channels
# wide and must fit east of the keep-out, so a smaller design narrows the channels.
set lane_span(0) [list $keepout [expr {$width / 2}]]
set lane0_width [expr {$width / 2 - $keepout}]
set channel [expr {min($::env(MACRO_CHANNEL), ($lane0_width - 5 * $regfile_width) / 3)}]
if {$channel < 4} {
    error "lane 0 has [format %.1f $lane0_width] um east of the keep-out, too little for five columns"
}
set group_width [expr {5 * $regfile_width + 3 * $channel}]
set column_offset [list 0 [expr {$regfile_width + $channel}] [expr {2 * $regfile_width + $channel}] \
    [expr {3 * $regfile_width + 2 * $channel}] [expr {4 * $regfile_width + 3 * $channel}]]
set column_orient {MY R0 MY R0 R0}
set band_bottom [expr {($height - 2 * $regfile_height) / 2}]

# Lane 1 starts east of the centre line after its address macro and that macro's channel.
set lane1_start [expr {$width / 2 + $channel + $sram_width}]
set lane_span(1) [list $lane1_start [expr {$width - $margin}]]

foreach lane {0 1} {
    lassign $lane_span($lane) west east
    set group_west [expr {($west + $east - $group_width) / 2}]
    for {set column 0} {$column < 5} {incr column} {
        set x [expr {$group_west + [lindex $column_offset $column]}]
        set column_x($lane,$column) $x
        for {set row 0} {$row < 2} {incr row} {
            set y [expr {$band_bottom + $row * $regfile_height}]
            place_macro -macro_name [$regfile($lane,$row,$column) getName] -location [list $x $y] \
                -orientation [lindex $column_orient $column]
        }
    }
}

# Lane 0's address macro sits above the keep-out by the sched0_ pins, lane 1's on its own west side, both
# with their pins facing west.
place_macro -macro_name [$sram(0) getName] -location [list [expr {$margin + $channel}] [expr {$keepout + $margin}]] \
    -orientation R0
place_macro -macro_name [$sram(1) getName] \
    -location [list [expr {$width / 2 + $channel}] [expr {$band_bottom + 2 * $regfile_height - $sram_height}]] \
    -orientation R0
foreach inst [concat $regfiles $srams] {
    $inst setPlacementStatus FIRM
}

# Pins
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc slice {name first count} {
    return [lrange [bus $name] $first [expr {$first + $count - 1}]]
}

# Spreads the pins evenly along one edge between two coordinates, in order.
proc place_row {pins edge from to} {
    global width height
    set count [llength $pins]
    set pitch [expr {($to - $from) / $count}]
    set layer [expr {$edge in {south north} ? "M5" : "M4"}]
    set size [expr {$edge in {south north} ? {0.024 0.2} : {0.2 0.024}}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $height] }
            west { set location [list 0 $along] }
            east { set location [list $width $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

# South and north: each data word under and over its column, the rest over column 4
foreach lane {0 1} {
    for {set column 0} {$column < 5} {incr column} {
        set from [expr {$column_x($lane,$column) - $channel / 2.0}]
        set to [expr {$column_x($lane,$column) + $regfile_width + $channel / 2.0}]
        if {$column == 0} {
            set from $column_x($lane,0)
        }
        if {$column == 4} {
            set to [expr {$column_x($lane,4) + $regfile_width}]
        }
        if {$column < 4} {
            set ingress [concat [slice in${lane}_data [expr {64 * $column}] 64] [slice in${lane}_check [expr {8 * $column}] 8]]
            set retire [slice out${lane}_data [expr {64 * $column}] 64]
        } else {
            set ingress [concat [bus in${lane}_valid] [bus in${lane}_severity] [bus in${lane}_slot]]
            set retire [concat [bus out${lane}_valid] [bus out${lane}_ready] [bus out${lane}_poison] \
                [bus out${lane}_class] [bus out${lane}_slot]]
        }
        place_row $ingress south $from $to
        place_row $retire north $from $to
    }
}
place_row {clk_core rst_core_n} south [expr {$width / 2 - 1.0}] [expr {$width / 2 + 1.0}]

# West: the scheduler above the keep-out, lane 0 in the lower half
set west_middle [expr {($keepout + $height) / 2}]
foreach lane {0 1} from [list [expr {$keepout + $margin}] $west_middle] to [list $west_middle [expr {$height - $margin}]] {
    set pins {}
    foreach name {alloc_valid alloc_addr alloc_ready alloc_slot write_valid write_addr
                  retry_valid retry_addr retry_slot retry_ready} {
        lappend pins {*}[bus sched${lane}_$name]
    }
    place_row $pins west $from $to
}

# East: register port, then clock, reset and test pins
set pins {}
foreach name {csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata clk_csr rst_csr_n scan_en test_mode scan_in scan_out} {
    lappend pins {*}[bus $name]
}
place_row $pins east [expr {$margin + 4}] [expr {$height - $margin - 4}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# Taps
# Rows are cut around the macros here, before the power grid, so that no followpin rail crosses a macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

write_db $::env(OUTPUT_DB)

# Report
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_in_core [expr {pow($keepout - $margin, 2)}]
set cells 0
set flops 0
set clock_gates 0
set buffers 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[regexp {^ICG} $name]} { incr clock_gates }
    if {[regexp {^(BUF|HB|TIE)} $name]} { incr buffers }
    if {[string match *_SL $name]} { incr slvt }
}
set report [open $::env(FLOW_REPORTS)/2_floorplan.txt w]
puts $report "die [format %.2f $width] x [format %.2f $height] um, core margin $margin um"
puts $report "macro channel [format %.2f $channel] um"
puts $report "keep-out [format %.2f $keepout] um square at the southwest corner"
puts $report "synthesized cells $cells ([expr {$cells - $buffers}] without buffers and ties), flops $flops, clock gates $clock_gates"
puts $report "SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells"
puts $report "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts $report "starting utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]]%"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $regfiles $srams]] {
    lassign [$inst getLocation] x y
    puts $report "[format {%-70s} [$inst getName]] [format {%8.3f %8.3f} [microns $x] [microns $y]] [$inst getOrient]"
}
puts $report "runtime [expr {[clock seconds] - $start_time}] s"
close $report
