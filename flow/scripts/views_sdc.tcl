# tansy_ecc constraints of one mode, as the tools read them

source [file dirname [info script]]/corners.tcl
read_db $::env(INPUT_DB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "the constraints did not read cleanly"
}

write_sdc -no_timestamp -digits 3 $::env(OUTPUT_SDC)
