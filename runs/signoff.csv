name,figure,value
pimc,bench_cycles,19412
pimc,bench_freeze_latency_cycles,2
pimc,bench_latency_cycles,16
pimc,bench_sample_interval_cycles,9
pimc,cell_area_um2,13187.1
pimc,core_area_um2,40787.8
pimc,die_area_um2,41665
pimc,excepted_endpoints,35636
pimc,exceptions,15
pimc,hold_slack_ns,0.016584
pimc,max_delays_ns,16.7817
pimc,period_ns,0.904224
pimc,power_mw,60.1372
pimc,setup_slack_ns,0.009807
pimc,synth_cells,78415
pimc,timed_endpoints,59562
pimc,wire_length_um,639910
pimc_patch,bench_cycles,19412
pimc_patch,bench_freeze_latency_cycles,2
pimc_patch,bench_latency_cycles,16
pimc_patch,bench_sample_interval_cycles,9
pimc_patch,cell_area_um2,14616.8
pimc_patch,core_area_um2,48066.2
pimc_patch,die_area_um2,49018
pimc_patch,excepted_endpoints,38778
pimc_patch,exceptions,15
pimc_patch,hold_slack_ns,0.01802
pimc_patch,max_delays_ns,16.7817
pimc_patch,period_ns,0.904224
pimc_patch,power_mw,71.8207
pimc_patch,setup_slack_ns,0.010334
pimc_patch,synth_cells,90659
pimc_patch,timed_endpoints,65168
pimc_patch,wire_length_um,720665
