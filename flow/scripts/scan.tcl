# tansy_ecc scan chains: stitched by location at placement, and again by clock leaf once the tree is built

set chain_count 8
set band_height 3.0
set dbu [$block getDbUnitsPerMicron]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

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

# Clock branch: the nearest clock gate above a net, or the port
proc clock_branch {net} {
    global branch_of
    if {[info exists branch_of($net)]} {
        return $branch_of($net)
    }
    set branch ""
    foreach bterm [$net getBTerms] {
        set branch [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set branch [$inst getName]
        } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
            set branch [clock_branch [[$inst findITerm A] getNet]]
        }
    }
    set branch_of($net) $branch
    return $branch
}

# Scan flops by domain
# The reset synchronizers' asynchronous-clear flops kept their plain masters in the swap, so they are not
# scanned. Every synchronizer stage is kept off a chain's end, so that no first stage drives scan_out.
set flops(clk_core) {}
set flops(clk_csr) {}
set synchronizer_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set clock [clock_root $leaf]
    if {$clock ni {clk_core clk_csr}} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leaf]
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
proc snake {records {height 0}} {
    global band_height
    if {$height == 0} {
        set height $band_height
    }
    set bands [dict create]
    foreach record $records {
        dict lappend bands [expr {int(floor([lindex $record 2] / $height))}] $record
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

# Groups in snake order, each given by the centre of its members
proc snake_groups {groups height} {
    set centres {}
    dict for {name members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1] / [llength $members]}]
            set y [expr {$y + [lindex $member 2] / [llength $members]}]
        }
        lappend centres [list $name $x $y]
    }
    return [lmap centre [snake $centres $height] {lindex $centre 0}]
}

# Order by clock leaf
# Branches (one clock gate, or the free registers of a clock) are walked in bands of 12 um, their leaves in
# bands of 6 um, and the flops of one leaf in bands of band_height. Two neighbours then share a leaf buffer
# except where the chain passes to the next leaf.
proc leaf_order {records} {
    set branches [dict create]
    foreach record $records {
        dict lappend branches [clock_branch [lindex $record 3]] $record
    }
    set ordered {}
    foreach branch [snake_groups $branches 12.0] {
        set leaves [dict create]
        foreach record [dict get $branches $branch] {
            dict lappend leaves [lindex $record 3] $record
        }
        foreach leaf [snake_groups $leaves 6.0] {
            lappend ordered {*}[snake [dict get $leaves $leaf]]
        }
    }
    return $ordered
}

# Regions
# At placement, strips of clk_core flops from east to west. Once the tree is built, one sequence by leaf cut
# into the chain lengths.
if {$tree_built} {
    set core_sorted [leaf_order $flops(clk_core)]
    set csr_sorted [leaf_order $flops(clk_csr)]
} else {
    set core_sorted [lreverse [lsort -real -index 1 $flops(clk_core)]]
    set csr_sorted [snake $flops(clk_csr)]
}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set take [expr {[lindex $lengths $chain] - ($chain == 0 ? $csr_count : 0)}]
    set core_part [lrange $core_sorted $start [expr {$start + $take - 1}]]
    if {!$tree_built} {
        set core_part [snake $core_part]
    }
    incr start $take
    if {$chain == 0} {
        set order($chain) [concat $csr_sorted [list lockup] $core_part]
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Old links
# On a second stitching every scan input is freed first. Buffers that placement's repair put on the old links
# are removed once nothing is left behind them.
set freed_nets {}
if {$tree_built} {
    foreach record [concat $flops(clk_core) $flops(clk_csr)] {
        set iterm [[lindex $record 0] findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            lappend freed_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    set latch [$block findInst scan_lockup_0]
    if {$latch eq "NULL"} {
        error "no lockup latch scan_lockup_0 from the placement's stitching"
    }
    lappend freed_nets [[[$latch findITerm D] getNet] getName]
    [$latch findITerm D] disconnect
}

# Chain head: the net behind the scan_in port and its port buffers
proc head_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

set chain_lines {}
set table {}
set removed_ties 0
set shared_total 0
set hop_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [head_net $chain]
    set position 0
    set flop_count 0
    set wire 0.0
    set last_place {}
    set last_leaf ""
    set shared 0
    set lockups {}
    set domains {}
    foreach record $order($chain) {
        if {$record eq "lockup"} {
            # The lockup latch is open while clk_csr is low, so the clk_core flop after it sees the csr flop's
            # data half a shift period late, whatever the skew between the two trees.
            if {$tree_built} {
                set latch [$block findInst scan_lockup_$chain]
            } else {
                lassign $last_place x y
                set csr_clock [[[lindex $order($chain) [expr {$position - 1}] 0] findITerm CLK] getNet]
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                attach $latch CLK $csr_clock
                $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $latch setPlacementStatus PLACED
            }
            attach $latch D $previous
            set previous [output_net $latch Q]
            set last_leaf ""
            lappend lockups [$latch getName]
            lappend table [join [list $chain $position lockup clk_csr [expr {$flop_count % 2}] [$latch getName]] \t]
            incr position
            continue
        }
        lassign $record inst x y leaf
        set clock [clock_root $leaf]
        if {$clock ni $domains} {
            lappend domains $clock
        }
        if {!$tree_built} {
            attach $inst SE $scan_enable
        }
        attach $inst SI $previous
        set previous [output_net $inst QN]
        if {[llength $last_place]} {
            set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
        }
        if {$last_leaf ne ""} {
            incr hop_total
            if {$leaf eq $last_leaf} {
                incr shared
                incr shared_total
            }
        }
        set last_place [list $x $y]
        set last_leaf $leaf
        lappend table [join [list $chain $position flop $clock [expr {$flop_count % 2}] [$inst getName]] \t]
        incr flop_count
        incr position
    }

    # scan_out
    # At placement the RTL's constant is cut at its tie cell, and the chain's last QN takes its loads. On a
    # second stitching the port buffer is moved to the new last QN.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver"
    }
    if {$tree_built} {
        set port_buffer [$driver getInst]
        if {![string match BUF* [[$port_buffer getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$port_buffer getName], not by a port buffer"
        }
        lappend freed_nets [[[$port_buffer findITerm A] getNet] getName]
        attach $port_buffer A $previous
    } else {
        while {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set driver [driver_of $net]
            if {$driver eq ""} {
                error "scan_out\[$chain\] has no tie cell behind it"
            }
        }
        set driver_inst [$driver getInst]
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
    }

    set first [lindex $order($chain) 0 0]
    set final [lindex $order($chain) end 0]
    lappend chain_lines [format {%5d  %6d  %-8s  %-18s  %-16s  %8.0f  %6d  %s -> %s} $chain $flop_count \
        [expr {$flop_count % 2 ? "odd" : "even"}] [join $domains ,] [expr {[llength $lockups] ? $lockups : "-"}] \
        $wire $shared [$first getName] [$final getName]]
    set chain_length($chain) $flop_count
}

# Buffers left without loads
# Placement's repair put a few buffers on the old links. They go through the resizer, since a cell deleted
# behind its back leaves the resizer's list of drivers stale and the next repair_design crashes.
set orphans {}
while {[llength $freed_nets]} {
    set freed_nets [lassign $freed_nets net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $orphans ? 1 : [continue]}}]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend orphans [[$driver getInst] getName]
    lappend freed_nets [[[[$driver getInst] findITerm A] getNet] getName]
}
set removed_buffers [llength $orphans]
if {$removed_buffers} {
    estimate_parasitics -placement
    remove_buffers {*}$orphans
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

set scan_report [open $reports/[expr {$tree_built ? "5_cts_scan.txt" : "4_place_scan.txt"}] w]
puts $scan_report "scan flops: $total ($core_count clk_core, $csr_count clk_csr); reset synchronizer flops with asynchronous clear are not scanned"
puts $scan_report "stitched [expr {$tree_built ? "by clock branch and leaf after the tree" : "by location at placement"}]"
puts $scan_report "chain lengths $shortest to $longest flops ([format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]% apart)"
puts $scan_report "neighbours on one clock net: $shared_total of $hop_total flop to flop links"
puts $scan_report "a bit shifted through a chain of odd length leaves scan_out inverted"
if {$tree_built} {
    puts $scan_report "buffers removed from the old links: $removed_buffers"
} else {
    puts $scan_report "tie cells removed from scan_out: $removed_ties"
}
puts $scan_report ""
puts $scan_report "chain  length  parity    clocks              lockup            wire um  shared   first -> last"
puts $scan_report [join $chain_lines \n]
close $scan_report
