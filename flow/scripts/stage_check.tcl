# Violations left at the end of a stage
#
# stage_violations reads an electrical report (report_check_types -max_slew -max_capacitance -max_fanout
# -violators) and a list of named slacks in ps, and returns one line for each violation. A missing report, a
# line that it doesn't know or a slack that is not a number is an error, so that a stage never passes on a
# report it could not read.
proc stage_violations {electrical_file slacks} {
    if {![file readable $electrical_file]} {
        error "no electrical report $electrical_file"
    }
    set file [open $electrical_file]
    set text [read $file]
    close $file

    set found {}
    set section ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line match kind]} {
            set section $kind
            continue
        }
        set number {-?[0-9]+(?:\.[0-9]+)?}
        if {$section ne "" && [regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number)(\\s+\\(VIOLATED\\))?\$" \
                $line match pin limit value slack violated]} {
            if {$violated ne "" || $slack < 0} {
                lappend found "$section on $pin: $value against $limit"
            }
            continue
        }
        error "unknown line in $electrical_file: $line"
    }

    foreach {name slack} $slacks {
        # No path at all gives an infinite slack.
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "no figure for $name ($slack)"
        }
        if {$slack < 0} {
            lappend found "$name: $slack ps"
        }
    }
    return $found
}

# Stops the stage when anything is left: the output database is renamed, so that make stops and the next
# run starts the stage again, and the report names each violation.
proc stop_on_violations {stage violations output_files} {
    if {[llength $violations] == 0} {
        return
    }
    foreach output $output_files {
        if {[file exists $output]} {
            file rename -force $output "[file rootname $output]_violations[file extension $output]"
        }
    }
    error "$stage ends with [llength $violations] violations: [join $violations {; }]"
}
