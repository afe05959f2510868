# tansy_ecc functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_csr -period 4000 [get_ports clk_csr]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode only selects the raw reset pins around their synchronizers for scan.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]

# clk_core: south ingress lanes
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 425 [get_ports {in0_* in1_*}]
set_input_delay {*}$core -min 0 [get_ports {in0_* in1_*}]

# clk_core: west scheduler
set scheduler_inputs [get_ports {sched*_alloc_valid sched*_alloc_addr* sched*_write_valid sched*_write_addr* sched*_retry_ready}]
set scheduler_outputs [get_ports {sched*_alloc_ready sched*_alloc_slot* sched*_retry_valid sched*_retry_addr* sched*_retry_slot*}]
set_input_delay {*}$core -max 375 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 425 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs

# clk_core: north L2 crossbar
set_input_delay {*}$core -max 515 [get_ports {out0_ready out1_ready}]
set_input_delay {*}$core -min 0 [get_ports {out0_ready out1_ready}]
set crossbar_outputs [get_ports {out*_valid out*_data* out*_poison* out*_class* out*_slot*}]
set_output_delay {*}$core -max 515 $crossbar_outputs
set_output_delay {*}$core -min 0 $crossbar_outputs

# clk_csr: east register port
set csr [at_mean_arrival clk_csr]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$csr -max 2000 $register_inputs
set_input_delay {*}$csr -min 0 $register_inputs
set_output_delay {*}$csr -max 2000 $register_outputs
set_output_delay {*}$csr -min 0 $register_outputs

# Scan ports
# scan_in reaches only SI pins, which scan_en = 0 deselects, and nothing samples scan_out outside shift mode.
# We bound both to one core period as for an asynchronous port, so the chain ends stay timed.
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
# The tester drives scan_in with no clock in functional mode, so there is no hold relation to check.
set_false_path -hold -from [get_ports scan_in*]
# Same bound from the last flop of each chain to scan_out.
set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
# Nothing samples scan_out in functional mode, so there is no hold relation to check.
set_false_path -hold -to [get_ports scan_out*]

# Crossings between clk_core and clk_csr
# Request and answer levels pass two-flop synchronizers, and the address, write data and holding register stay
# stable while their level is in flight. We bound each crossing to one core period so that the data settles
# before the synchronized level can be seen, and drop hold because the two clocks have no phase relation.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# Hold between the asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
# Same bound from the register port into the core domain, for the request level, address and write data.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Hold between the asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]

# Resets
# rst_core_n asserts asynchronously at its synchronizers on clk_core and clk_csr and is released through two
# flops, so it only needs a wire bound of one core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
# The reset pin has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_csr_n asserts asynchronously at its synchronizer on clk_csr, so one register-port period bounds it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_csr_n]
# The reset pin has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports rst_csr_n]
