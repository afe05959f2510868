# The stage stop on bad inputs: tclsh tests/stage_check.tcl
source [file join [file dirname [info script]] .. flow scripts stage_check.tcl]
source [file join [file dirname [info script]] .. flow scripts clock_cells.tcl]
set cases [file join [file dirname [info script]] cases]
set work build/checks/stage_check
file mkdir $work
set failures 0

proc expect {name outcome script} {
    global failures
    set failed [catch {uplevel 1 $script} message]
    set seen [expr {$failed ? "stop" : "pass"}]
    puts "[expr {$seen eq $outcome ? "ok  " : "MISS"}] $name: $seen ($message)"
    if {$seen ne $outcome} {
        incr failures
    }
}

set clean_slacks {"setup at SS" 12.5 "hold at FF" 3.0}

# Bad inputs
expect "slew over the limit" stop {
    stop_on_violations test [stage_violations $cases/stage_electrical_slew.txt $clean_slacks] {}
}
expect "setup below zero" stop {
    stop_on_violations test [stage_violations $cases/stage_electrical_clean.txt {"setup at SS" -8.0 "hold at FF" 3.0}] {}
}
expect "hold below zero" stop {
    stop_on_violations test [stage_violations $cases/stage_electrical_clean.txt {"setup at SS" 1.0 "hold at FF" -0.1}] {}
}
expect "a line that does not parse" stop {
    stage_violations $cases/stage_electrical_unparsed.txt $clean_slacks
}
expect "no report" stop {
    stage_violations $cases/stage_electrical_missing.txt $clean_slacks
}
expect "a slack that is not a number" stop {
    stage_violations $cases/stage_electrical_clean.txt {"setup at SS" INF}
}

# The output is set aside when the stage stops
set output $work/stage.odb
set file [open $output w]
close $file
catch {stop_on_violations test [stage_violations $cases/stage_electrical_slew.txt $clean_slacks] [list $output]}
expect "output set aside" pass {
    if {[file exists $output] || ![file exists $work/stage_violations.odb]} {
        error "the output was not renamed"
    }
}

# The clock network after a stage against the tree stage's
set tree {{clkbuf_0_clk_core BUFx24_ASAP7_75t_L} {lane0.d3_gate.icg ICGx1_ASAP7_75t_L}}
expect "a clock buffer resized" stop {
    compare_clock_cells $tree {{clkbuf_0_clk_core BUFx16f_ASAP7_75t_L} {lane0.d3_gate.icg ICGx1_ASAP7_75t_L}} test
}
expect "a buffer added on a clock net" stop {
    compare_clock_cells $tree [lsort [concat $tree {{row_clock_0 BUFx16f_ASAP7_75t_L}}]] test
}
expect "no clock network found" stop {
    compare_clock_cells {} {} test
}
expect "the clock network unchanged" pass {
    compare_clock_cells $tree $tree test
}

# A clean stage passes
expect "clean report and slacks" pass {
    stop_on_violations test [stage_violations $cases/stage_electrical_clean.txt $clean_slacks] {}
}

if {$failures} {
    puts "SELF-TEST FAIL: $failures cases"
    exit 1
}
puts "SELF-TEST PASS: every bad input stopped the stage"
