# tansy_ecc scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins at 100 MHz in phase, and chains pass between the domains through lockup
# latches, so the two clocks are timed against each other here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode routes the raw reset pins around their synchronizers, so the tester controls the resets.
set_case_analysis 1 [get_ports test_mode]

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

# clk_core: scan chains
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# clk_core: functional ports at their functional budgets
set_input_delay {*}$core -max 425 [get_ports {in0_* in1_*}]
set_input_delay {*}$core -min 0 [get_ports {in0_* in1_*}]
set scheduler_inputs [get_ports {sched*_alloc_valid sched*_alloc_addr* sched*_write_valid sched*_write_addr* sched*_retry_ready}]
set scheduler_outputs [get_ports {sched*_alloc_ready sched*_alloc_slot* sched*_retry_valid sched*_retry_addr* sched*_retry_slot*}]
set_input_delay {*}$core -max 375 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 425 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs
set_input_delay {*}$core -max 515 [get_ports {out0_ready out1_ready}]
set_input_delay {*}$core -min 0 [get_ports {out0_ready out1_ready}]
set crossbar_outputs [get_ports {out*_valid out*_data* out*_poison* out*_class* out*_slot*}]
set_output_delay {*}$core -max 515 $crossbar_outputs
set_output_delay {*}$core -min 0 $crossbar_outputs

# clk_csr: register port at its functional budget
set csr [at_mean_arrival clk_csr]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$csr -max 2000 $register_inputs
set_input_delay {*}$csr -min 0 $register_inputs
set_output_delay {*}$csr -max 2000 $register_outputs
set_output_delay {*}$csr -min 0 $register_outputs

# Register port crossing
# Both clocks are timed together here, yet scan_en = 1 makes every flop take SI, so the crossing from the
# register port into the core bridge is not captured in shift mode. We drop its hold checks on D, and the
# lockup latch's path into SI stays timed.
set_false_path -hold -from [get_clocks clk_csr] -to [get_pins {csr_bridge.request_sync.first_stage*/D csr_bridge.command_*/D}]

# Resets
# With test_mode high the reset pins feed the synchronous resets directly, yet the tester changes them only
# between shift cycles, so we bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_csr_n}]
# The reset pins have no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]
