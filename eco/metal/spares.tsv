# Change order 2 mapped onto spare cells: pin, the net it goes on, and the RTL signal the net carries
# Nets named metal_* are made by the change; the others are nets of the change order's final database, each
# chosen among the copies of its signal for wiring on M5 and below, since a touched net is routed again there.

# Register port bridge: LOG_STATUS writes of each lane (csr_bridge.lane_write & select_status), active low
spare_015_inv_0/A	_01792_	!csr_bridge.command_address[4]
spare_015_inv_0/Y	metal_address_4	command_address[4]
spare_015_nor2_0/A	_13318_	command_address[2] | command_address[3]
spare_015_nor2_0/B	_13307_	command_address[6] | command_address[7]
spare_015_nor2_0/Y	metal_address_low_clear	!(address[2] | address[3] | address[6] | address[7])
spare_015_nor2_1/A	metal_address_4	command_address[4]
spare_015_nor2_1/B	_01793_	!csr_bridge.command_address[5]
spare_015_nor2_1/Y	metal_address_5_only	!address[4] & address[5]
spare_015_nand2_0/A	metal_address_low_clear	
spare_015_nand2_0/B	metal_address_5_only	
spare_015_nand2_0/Y	metal_status_index_n	!(read_index == 8), the read mux's select_status inverted
spare_016_nor2_0/A	_00580_	!csr_bridge.capture
spare_016_nor2_0/B	_00584_	!csr_bridge.command_write
spare_016_nor2_0/Y	metal_capture_write	capture & command_write
spare_016_nor2_1/A	metal_status_index_n	!(read_index == 8)
spare_016_nor2_1/B	_13351_	!csr_bridge.lane0_selected
spare_016_nor2_1/Y	metal_lane0_status_selected	lane0_selected & (read_index == 8)
spare_016_nand2_0/A	metal_capture_write	capture & command_write
spare_016_nand2_0/B	metal_lane0_status_selected	lane0_selected & (read_index == 8)
spare_016_nand2_0/Y	metal_lane0_write_status_n	!(capture & command_write & lane0_selected & (read_index == 8))
spare_016_or2/A	metal_lane0_write_status_n	
spare_016_or2/B	_08637_	!csr_bridge.request_synced
spare_016_or2/Y	metal_lane0_rearm_n	!lane0.counters.log_rearm
spare_017_nor2_0/A	metal_status_index_n	!(read_index == 8)
spare_017_nor2_0/B	_13336_	!csr_bridge.lane1_selected
spare_017_nor2_0/Y	metal_lane1_status_selected	lane1_selected & (read_index == 8)
spare_016_nand2_1/A	metal_capture_write	capture & command_write
spare_016_nand2_1/B	metal_lane1_status_selected	lane1_selected & (read_index == 8)
spare_016_nand2_1/Y	metal_lane1_write_status_n	!(capture & command_write & lane1_selected & (read_index == 8))
spare_017_or2/A	metal_lane1_write_status_n	
spare_017_or2/B	_08637_	!csr_bridge.request_synced
spare_017_or2/Y	metal_lane1_rearm_n	!lane1.counters.log_rearm

# Lane 0 re-arm: the log's clear term takes the LOG_STATUS write, the counters keep CLEAR alone
# The combined term rides the existing clear buffers west; CLEAR alone goes to clear_seen on its own net.
spare_016_and2/A	_19797_	!lane0 clear
spare_016_and2/B	metal_lane0_rearm_n	!lane0.counters.log_rearm
spare_016_and2/Y	metal_lane0_log_clear_n	!(clear | log_rearm)
place2215/A	metal_lane0_log_clear_n	last_status D clear, and reset | clear | log_rearm for last_syndrome, last_status[31], the log gate and overrun
spare_016_buffer/A	_19797_	!lane0 clear
spare_016_buffer/Y	metal_lane0_clear_n	!lane0 clear, driven west to clear_seen
_59014_/B	metal_lane0_clear_n	clear_seen D keeps CLEAR alone

# Lane 1 re-arm
spare_017_and2/A	_22649_	!lane1 clear
spare_017_and2/B	metal_lane1_rearm_n	!lane1.counters.log_rearm
spare_017_and2/Y	metal_lane1_log_clear_n	!(clear | log_rearm)
place2212/A	metal_lane1_log_clear_n	last_status D clear
_51295_/B	metal_lane1_log_clear_n	reset | clear | log_rearm: last_syndrome, last_status[30:31], log gate, overrun
_62343_/B	_22649_	clear_seen D keeps CLEAR alone

# Lane 0 log enable: log_take = log_write & (!last_status[31] | (!reread & class[1] & last_status[28]))
spare_011_inv_0/A	_02068_	!lane0.counters.last_status[28]
spare_011_inv_0/Y	metal_lane0_logged_class0	last_status[28]
spare_011_nand2_1/A	lane0.completion_buffer.bank\[0\].col\[4\].macro.write_data\[5\]	log_status[29] (merge class bit 1)
spare_011_nand2_1/B	metal_lane0_logged_class0	last_status[28]
spare_011_nand2_1/Y	metal_lane0_class_pair_n	!(log_status[29] & last_status[28])
spare_002_nor2_0/A	net6984	log_status[30] (reread)
spare_002_nor2_0/B	metal_lane0_class_pair_n	
spare_002_nor2_0/Y	metal_lane0_replace	!reread & log_status[29] & last_status[28]
spare_002_nor2_1/A	_00626_	!lane0.counters.last_status[31]
spare_002_nor2_1/B	metal_lane0_replace	
spare_002_nor2_1/Y	metal_lane0_held	last_status[31] & !replace
spare_011_or2/A	_19793_	!(bad | fixed)
spare_011_or2/B	metal_lane0_held	
spare_011_or2/Y	metal_lane0_skip	with !d3_valid on A1: !log_take
_58184_/A2	metal_lane0_skip	log gate enable: log_take | clear | log_rearm | reset

# Lane 0 overrun: overrun <= !(reset | clear | log_rearm) & (overrun | (log_write & !reread & last_status[31]))
spare_011_nor2_0/A	net7006	!lane0.d3_valid
spare_011_nor2_0/B	_19793_	!(bad | fixed)
spare_011_nor2_0/Y	metal_lane0_log_write	log_write
spare_011_nor2_1/A	net6984	log_status[30] (reread)
spare_011_nor2_1/B	_00626_	!last_status[31]
spare_011_nor2_1/Y	metal_lane0_first_held	!reread & last_status[31]
spare_011_nand2_0/A	metal_lane0_log_write	
spare_011_nand2_0/B	metal_lane0_first_held	
spare_011_nand2_0/Y	metal_lane0_overrun_set_n	!(log_write & !reread & last_status[31])
spare_011_aoi21/A1	scan_spare_011_flop_QN	!lane0.counters.overrun
spare_011_aoi21/A2	metal_lane0_overrun_set_n	
spare_011_aoi21/B	_19798_	reset | clear | log_rearm
spare_011_aoi21/Y	metal_lane0_overrun_next	
spare_011_flop/D	metal_lane0_overrun_next	lane0.counters.overrun

# Lane 1 log enable (the reread arrives inverted here). The class pair's NAND2 sits by the class decode,
# which is shared with lane 1's address store, so that its gate input adds no long wire to that path.
spare_013_inv_0/A	net3902	!log_status[30]
spare_013_inv_0/Y	metal_lane1_reread	log_status[30] (reread)
spare_013_inv_1/A	_01609_	!lane1.counters.last_status[28]
spare_013_inv_1/Y	metal_lane1_logged_class0	last_status[28]
spare_015_nand2_1/A	lane1.completion_buffer.bank\[0\].col\[4\].macro.write_data\[5\]	log_status[29] (merge class bit 1)
spare_015_nand2_1/B	metal_lane1_logged_class0	last_status[28]
spare_015_nand2_1/Y	metal_lane1_class_pair_n	!(log_status[29] & last_status[28])
spare_005_nor2_0/A	metal_lane1_reread	
spare_005_nor2_0/B	metal_lane1_class_pair_n	
spare_005_nor2_0/Y	metal_lane1_replace	!reread & log_status[29] & last_status[28]
spare_005_nor2_1/A	_00621_	!lane1.counters.last_status[31]
spare_005_nor2_1/B	metal_lane1_replace	
spare_005_nor2_1/Y	metal_lane1_held	last_status[31] & !replace
spare_013_or2/A	_22648_	!(bad | fixed)
spare_013_or2/B	metal_lane1_held	
spare_013_or2/Y	metal_lane1_skip	with !d3_valid on A1: !log_take
_61260_/A2	metal_lane1_skip	log gate enable: log_take | clear | log_rearm | reset

# Lane 1 overrun, on the flop of the group below, whose chain link stays on M4
spare_013_nor2_0/A	_00726_	!lane1.d3_valid
spare_013_nor2_0/B	_22648_	!(bad | fixed)
spare_013_nor2_0/Y	metal_lane1_log_write	log_write
spare_013_nor2_1/A	metal_lane1_reread	
spare_013_nor2_1/B	_00621_	!last_status[31]
spare_013_nor2_1/Y	metal_lane1_first_held	!reread & last_status[31]
spare_013_nand2_0/A	metal_lane1_log_write	
spare_013_nand2_0/B	metal_lane1_first_held	
spare_013_nand2_0/Y	metal_lane1_overrun_set_n	!(log_write & !reread & last_status[31])
spare_013_aoi21/A1	scan_spare_005_flop_QN	!lane1.counters.overrun
spare_013_aoi21/A2	metal_lane1_overrun_set_n	
spare_013_aoi21/B	_22650_	reset | clear | log_rearm
spare_013_aoi21/Y	metal_lane1_overrun_next	
spare_005_flop/D	metal_lane1_overrun_next	lane1.counters.overrun

# LOG_STATUS bit 24 in the read mux of both lanes (active low, as the mux is)
spare_011_buffer/A	scan_spare_011_flop_QN	!lane0.counters.overrun
spare_011_buffer/Y	metal_lane0_overrun_n	!lane0.counters.overrun, driven east to the read mux
spare_015_or2/A	metal_status_index_n	!(read_index == 8)
spare_015_or2/B	metal_lane0_overrun_n	!lane0.counters.overrun
spare_015_or2/Y	metal_lane0_overrun_read_n	!(select_status & overrun)
spare_015_and2/A	_13461_	!lane0 read_data[24] of the counters and LOG_SYNDROME
spare_015_and2/B	metal_lane0_overrun_read_n	
spare_015_and2/Y	metal_lane0_read_24_n	!lane0_read_data[24]
_38598_/A2	metal_lane0_read_24_n	holding[24]
spare_013_buffer/A	scan_spare_005_flop_QN	!lane1.counters.overrun
spare_013_buffer/Y	metal_lane1_overrun_n	!lane1.counters.overrun, driven east to the read mux
spare_006_or2/A	metal_status_index_n	!(read_index == 8)
spare_006_or2/B	metal_lane1_overrun_n	!lane1.counters.overrun
spare_006_or2/Y	metal_lane1_overrun_read_n	!(select_status & overrun)
spare_006_and2/A	_13466_	part of !lane1 read_data[24]
spare_006_and2/B	metal_lane1_overrun_read_n	
spare_006_and2/Y	metal_lane1_read_24_n	
_38597_/A2	metal_lane1_read_24_n	holding[24]

# ID version byte 0x01 to 0x02: bit 8 loses the ID read term and bit 9 gains it
spare_017_inv_0/Y	metal_csr_one	1, from the group's tie-low through its inverter
_48947_/B1	metal_csr_one	csr_rdata[8]: ID term off
spare_027_nor2_0/A	_20355_	
spare_027_nor2_0/B	_20359_	
spare_027_nor2_0/Y	metal_csr_id_read	local_done & !csr_write & (word == 0)
spare_027_or2/A	_20394_	csr_rdata[9] from holding and scratch
spare_027_or2/B	metal_csr_id_read	
spare_027_or2/Y	metal_csr_rdata_9	
_48946_/B	metal_csr_rdata_9	csr_rdata[9]: ID term on
