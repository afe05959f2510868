# tansy_ecc scan chains, stitched by location after the flop swap

set chain_count 8
set band_height 3.0
set dbu [$block getDbUnitsPerMicron]

# Clock domains
# A register's clock net is followed back through clock gates and buffers to its port.
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                }
            }
        }
    }
    set root_of($net) $root
    return $root
}

# Scan flops by domain
# The reset synchronizers' asynchronous-clear flops kept their plain masters in the swap, so they are not
# scanned. Every synchronizer stage is kept off a chain's end, so that no first stage drives scan_out.
set flops(clk_core) {}
set flops(clk_csr) {}
set synchronizer_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_csr}} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[regexp {_sync\.[a-z]+_stage} [$inst getName]]} {
        lappend synchronizer_stages $inst
    }
}
set core_count [llength $flops(clk_core)]
set csr_count [llength $flops(clk_csr)]
set total [expr {$core_count + $csr_count}]

# Chain lengths
# Lengths differ by one flop at most. Chain 0 starts with every clk_csr flop and goes on into clk_core through
# one lockup latch, and the other chains hold clk_core flops only.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {$csr_count >= [lindex $lengths 0]} {
    error "$csr_count clk_csr flops do not fit in one chain of [lindex $lengths 0]"
}

# Order within a region: bands of band_height, walked east to west and back
proc snake {records} {
    global band_height
    set bands [dict create]
    foreach record $records {
        dict lappend bands [expr {int(floor([lindex $record 2] / $band_height))}] $record
    }
    set ordered {}
    set westward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {$westward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set westward [expr {!$westward}]
    }
    return $ordered
}

# Regions: strips of clk_core flops from east to west
set core_sorted [lreverse [lsort -real -index 1 $flops(clk_core)]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set take [expr {[lindex $lengths $chain] - ($chain == 0 ? $csr_count : 0)}]
    set core_part [snake [lrange $core_sorted $start [expr {$start + $take - 1}]]]
    incr start $take
    if {$chain == 0} {
        set order($chain) [concat [snake $flops(clk_csr)] [list lockup] $core_part]
    } else {
        set order($chain) $core_part
    }

    # No synchronizer stage at the end
    set last [expr {[llength $order($chain)] - 1}]
    while {[lindex $order($chain) $last 0] in $synchronizer_stages || [lindex $order($chain) $last] eq "lockup"} {
        incr last -1
    }
    set moved [lindex $order($chain) $last]
    set order($chain) [lreplace $order($chain) $last $last]
    lappend order($chain) $moved
}

# Stitching
# SDFH has only QN, so each flop's SI takes the previous flop's inverted output and the chains invert.
set scan_enable [[$block findBTerm scan_en] getNet]
set vt [lindex [split [[[lindex $flops(clk_core) 0 0] getMaster] getName] _] end]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$vt]

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

set chain_lines {}
set table {}
set removed_ties 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set flop_count 0
    set wire 0.0
    set last_place {}
    set lockups {}
    set domains {}
    foreach record $order($chain) {
        if {$record eq "lockup"} {
            # The lockup latch is open while clk_csr is low, so the clk_core flop after it sees the csr flop's
            # data half a shift period late, whatever the skew between the two trees.
            lassign $last_place x y
            set csr_clock [[[lindex $order($chain) [expr {$position - 1}] 0] findITerm CLK] getNet]
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            attach $latch D $previous
            attach $latch CLK $csr_clock
            $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $latch setPlacementStatus PLACED
            set previous [output_net $latch Q]
            lappend lockups [$latch getName]
            lappend table [join [list $chain $position lockup clk_csr [expr {$flop_count % 2}] [$latch getName]] \t]
            incr position
            continue
        }
        lassign $record inst x y
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$clock ni $domains} {
            lappend domains $clock
        }
        attach $inst SE $scan_enable
        attach $inst SI $previous
        set previous [output_net $inst QN]
        if {[llength $last_place]} {
            set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
        }
        set last_place [list $x $y]
        lappend table [join [list $chain $position flop $clock [expr {$flop_count % 2}] [$inst getName]] \t]
        incr flop_count
        incr position
    }

    # scan_out: the RTL's constant is cut at its tie cell, and the chain's last QN takes its loads.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no tie cell behind it"
        }
        set driver_inst [$driver getInst]
        if {[string match TIE* [[$driver_inst getMaster] getName]]} break
        set net [[$driver_inst findITerm A] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load_inst [$iterm getInst]
            set load_pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$load_inst findITerm $load_pin] connect $previous
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $previous
    }
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    incr removed_ties

    set first [lindex $order($chain) 0 0]
    set final [lindex $order($chain) end 0]
    lappend chain_lines [format {%5d  %6d  %-8s  %-18s  %-16s  %8.0f  %s -> %s} $chain $flop_count \
        [expr {$flop_count % 2 ? "odd" : "even"}] [join $domains ,] [expr {[llength $lockups] ? $lockups : "-"}] \
        $wire [$first getName] [$final getName]]
    set chain_length($chain) $flop_count
}

# Balance
set shortest [tcl::mathfunc::min {*}[lmap chain [array names chain_length] {set chain_length($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names chain_length] {set chain_length($chain)}]]
if {$longest > 1.05 * $shortest} {
    error "scan chains of $shortest to $longest flops differ by more than 5%"
}

# Chain file for the shift simulation
# One row a cell from scan_in to scan_out. inverted is 1 where the cell captures the scan_in bit inverted.
set chain_file [open $reports/scan_chains.tsv w]
puts $chain_file [join {chain position kind clock inverted instance} \t]
puts $chain_file [string map {\\ ""} [join $table \n]]
close $chain_file

set scan_report [open $reports/4_place_scan.txt w]
puts $scan_report "scan flops: $total ($core_count clk_core, $csr_count clk_csr); reset synchronizer flops with asynchronous clear are not scanned"
puts $scan_report "chain lengths $shortest to $longest flops ([format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]% apart)"
puts $scan_report "a bit shifted through a chain of odd length leaves scan_out inverted"
puts $scan_report "tie cells removed from scan_out: $removed_ties"
puts $scan_report ""
puts $scan_report "chain  length  parity    clocks              lockup            wire um   first -> last"
puts $scan_report [join $chain_lines \n]
close $scan_report
