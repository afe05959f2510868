name,figure,value
tansy_ecc,bench_cycles,18659
tansy_ecc,bench_latency_cycles,7
tansy_ecc,bench_sectors_per_cycle,2
tansy_ecc,cell_area_um2,7971.06
tansy_ecc,core_area_um2,25472.4
tansy_ecc,die_area_um2,26958.4
tansy_ecc,excepted_endpoints,4808
tansy_ecc,exceptions,19
tansy_ecc,hold_slack_ns,-0.002327
tansy_ecc,max_delays_ns,14.941
tansy_ecc,period_ns,0.941
tansy_ecc,power_mw,183.973
tansy_ecc,setup_slack_ns,0.007743
tansy_ecc,synth_cells,39995
tansy_ecc,throughput_gbps,68
tansy_ecc,timed_endpoints,41236
tansy_ecc,wire_length_um,398505
