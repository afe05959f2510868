# tansy_ecc timing model of one corner

# Only this corner's libraries are read, since with several corners loaded every model takes the slow corner's
# clock-to-output.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        # The kit has a later SIMPLE RVT FF file too, and the platform's own list takes the earliest.
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_*.lib*]] 0]
    }
}
# The macros have a typical view only, which every corner takes with the wider derate of the constraints.
foreach macro {fakeregfile_128x64 fakeram7_256x34} {
    read_liberty $library_dir/$macro.lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# Constraints without the port drivers
# write_timing_model adds the clock port's driving cell to every arc, so the model is made from a copy of the
# constraints that leaves set_driving_cell out. The chip's own driver is timed at the chip.
set input [open $::env(SDC_FILE)]
set constraints [read $input]
close $input
if {![regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]} {
    error "no set_driving_cell in $::env(SDC_FILE)"
}
set model_sdc $::env(MODEL_SDC)
set output [open $model_sdc w]
puts -nonewline $output $constraints
close $output

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $model_sdc
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "the constraints did not read cleanly"
}

write_timing_model -library_name [file rootname [file tail $::env(OUTPUT_LIB)]] -cell_name [[ord::get_db_block] getName] \
    $::env(OUTPUT_LIB)
