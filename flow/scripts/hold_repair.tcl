# Hold repair in two passes
# The resizer fixes every hold miss with one buffer, chosen by delay over area at the fast corner, and the
# platform bars the kit's hold cells with the other fractional drives. HB4xp67 gives about 2.5 times the delay
# of the BUFx2 that the resizer takes otherwise, for 1.4 times its area, but about 100 ps at SS. The first
# pass frees the hold cells and keeps setup_reserve ps of setup above each cell's delay, so that they go only
# onto paths with setup to spare. The second pass finishes with the platform's buffers.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

proc repair_hold {hold_margin setup_margin setup_reserve args} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$setup_margin + $setup_reserve}] {*}$args
    set_dont_use $::hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$args
}
