# tansy_ecc placement

set start_time [clock seconds]
source [file dirname [info script]]/libraries.tcl
read_db $::env(INPUT_DB)

# The platform's list keeps out slow hold buffers and the smallest drives, and scan flops and clock gates
# except where we place them ourselves.
set_dont_use $::env(DONT_USE_CELLS)

# Constraints
# A constraint that names nothing only warns in OpenSTA, so the stage stops on any warning here.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "the constraints did not read cleanly"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)
set step_times {}

proc step_done {name} {
    global step_times start_time
    lappend step_times "$name [expr {[clock seconds] - $start_time}] s"
}

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
step_done "global placement"

# West input registers at their pins
# Lane 1's scheduler pins are on the west edge and its logic is in the east half. Each register or clock gate
# that a west input reaches through buffers alone is moved to the row of its pin, so that the long wire runs
# between two registers with a whole cycle rather than from the port. The detailed placer settles them.
proc pin_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match DFF* $master] && $pin eq "D") || ([string match ICG* $master] && $pin eq "ENA")} {
                lappend found [list $inst $pin]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set die [$block getDieArea]
set core [$block getCoreArea]
set register_x [expr {[$core xMin] + [$block getDbUnitsPerMicron]}]
set moved_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box xMin] != [$die xMin]} continue
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach found [pin_registers $bterm] {
        lassign $found inst pin
        if {[dict exists $moved_registers [$inst getName]]} continue
        lassign [$inst getLocation] x y
        dict set moved_registers [$inst getName] [list [$bterm getName] $pin [expr {abs($x - $register_x) + abs($y - $pin_y)}]]
        $inst setLocation $register_x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    }
}
step_done "west input registers"

# Tie cells from synthesis, one for each load
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Spare cells
source [file dirname [info script]]/spares.tcl
step_done "spare cells"

# Scan flops
# ASAP7 has no scan flop with the plain flop's pins, so each DFFHQN/DFFLQN is rebuilt as the SDFH/SDFL of the
# same drive and threshold under its own name, with its nets and place. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay as they are. SI and SE stay open until the chains
# are stitched below.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    incr swapped
}
step_done "scan flops"

# Scan chains
source [file dirname [info script]]/scan.tcl
global_connect
step_done "scan chains"

# Port buffers and electrical repair
# buffer_ports and repair_design pass over inputs that case analysis holds, yet scan_en and test_mode need a
# port buffer and a buffer tree like any other input, so we free them while the two run.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
estimate_parasitics -placement
# A buffered wire's delay per length is least with repeaters sqrt(2 t / (r c)) apart. BUFx4 has an intrinsic
# delay t of about 22 ps at SS, and the platform's signal wire has r = 32 ohm/um and c = 0.17 fF/um, which
# gives 90 um. repair_design's own figure of 151 um (RSZ-0065) would leave the 120 um nets from the west pins
# whole.
repair_design -max_wire_length 90
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Inputs that buffer_ports passed over get their buffer by insert_buffer. Clocks and unread inputs need none.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms] || ([llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]])} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_[$bterm getId]
    } else {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "[llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}
global_connect
step_done "repair_design"

# Detailed placement
# No optimize_mirroring: on one input it flipped different cells from one run to the next (run 13), and the
# stage would then not repeat.
detailed_placement
check_placement -verbose
step_done "detailed placement"

# Spares stay where they are from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Supplies and constrained endpoints
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins without a net: [lrange $unconnected 0 9]"
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]

# This OpenSTA lists a pin as unconstrained when only a set_max_delay path reaches it (the chain heads' SI
# from scan_in), so such pins are taken off the list once a bounded path to them is found.
set setup_lines {}
foreach line [split $setup_log \n] {
    if {[string match "  *" $line] && [llength [find_timing_paths -to [sta::find_pin [string trim $line]]]]} continue
    if {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
        lappend setup_lines $line
    }
}
if {[llength $setup_lines]} {
    puts $setup_log
    error "check_setup found unconstrained or unclocked paths"
}

write_db $::env(OUTPUT_DB)

# Timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set path_lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    lappend path_lines [list [get_property $path slack] [format {%8.1f  %s -> %s} [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
}
set path_lines [lmap line [lrange [lsort -real -index 0 $path_lines] 0 19] {lindex $line 1}]
step_done "timing"

# Congestion
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt
set route_log [utl::redirectStringEnd]
puts $route_log
set congestion {}
set inside 0
foreach line [split $route_log \n] {
    if {[string match {*Final congestion report*} $line]} {
        set inside 1
    }
    if {$inside} {
        lappend congestion $line
    }
    if {$inside && [string match {Total*} [string trim $line]]} {
        set inside 0
    }
}
step_done "global route estimate"

# Picture boxes: macros, flops, other cells and the keep-out
set boxes [open $reports/4_place_boxes.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } else {
        set kind cell
    }
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $boxes

# Report
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set count {cells 0 flops 0 logic 0 buffers 0 ties 0 taps 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [expr {[regexp {^(BUF|HB)} [$master getName]] ? "buffers" : [regexp {^TIE} [$master getName]] ? "ties" :
        [regexp {^TAP} [$master getName]] ? "taps" : [regexp {^(DFF|SDF)} [$master getName]] ? "flops" : "logic"}]
    dict incr count $kind
    dict incr count cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# West inputs
set west_ports [get_ports [lmap {name entry} $moved_registers {lindex $entry 0}]]
set west_slack [get_property [lindex [find_timing_paths -from $west_ports -path_delay max] 0] slack]
set west_slew 0.0
set west_distance 0.0
dict for {name entry} $moved_registers {
    lassign $entry port pin distance
    set west_slew [expr {max($west_slew, [get_property [sta::find_pin $name/$pin] slew_max])}]
    set west_distance [expr {max($west_distance, $distance / double($dbu))}]
}

set report [open $reports/4_place.txt w]
puts $report "scan flops swapped: $swapped"
puts $report "west input registers moved to their pins: [dict size $moved_registers], at most [format %.1f $west_distance] um each"
puts $report "west inputs: setup slack [format %.1f $west_slack] ps (SS), slew at the moved registers at most [format %.1f $west_slew] ps"
puts $report "placed cells: [dict get $count cells] ([join [lmap kind {flops logic buffers ties taps} {format "%s %d" $kind [dict get $count $kind]}] {, }])"
puts $report "cell area [format %.1f $cell_area] um2"
puts $report "WNS [format %.1f $worst_slack] ps, TNS [format %.1f $total_slack] ps (SS, func)"
puts $report "worst paths (slack ps, start -> end):"
puts $report [join $path_lines \n]
puts $report "congestion (global_route -allow_congestion):"
puts $report [join $congestion \n]
puts $report "runtime by step (cumulative): [join $step_times {, }]"
close $report
