# SS and FF views for setup and hold in one session: standard cells first (their units hold), then the macros
# The macros have only a typical view, which both corners take with the SDC's wider derate.
define_corners slow fast
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner process} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group {INVBUF AO OA SIMPLE SEQ} {
            # The kit has a later SIMPLE RVT FF file too, and the platform's own list takes the earliest.
            read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeregfile_128x64 fakeram7_256x34} {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}
