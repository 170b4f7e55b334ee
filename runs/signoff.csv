name,figure,value
gunnera_sas,bench_credit_hold_stall_cycles,1242
gunnera_sas,bench_cycles,37610
gunnera_sas,bench_first_xfer_rdy_cycles,63
gunnera_sas,bench_pt_latency_cycles,2
gunnera_sas,bench_sof_latency_cycles,6
gunnera_sas,bench_stall_cycles,0
gunnera_sas,cell_area_um2,953496
gunnera_sas,core_area_um2,5.52588e+06
gunnera_sas,die_area_um2,5.63298e+06
gunnera_sas,die_aspect,2
gunnera_sas,excepted_endpoints,18418
gunnera_sas,exceptions,6
gunnera_sas,hold_slack_ns,0.150827
gunnera_sas,max_delays_ns,58.033
gunnera_sas,period_ns,13.333
gunnera_sas,power_mw,103.06
gunnera_sas,setup_slack_ns,1.35346
gunnera_sas,synth_cells,56520
gunnera_sas,timed_endpoints,81389
gunnera_sas,wire_length_um,7.41704e+06
gunnera_sas_eco1,bench_credit_hold_stall_cycles,1242
gunnera_sas_eco1,bench_cycles,37580
gunnera_sas_eco1,bench_first_xfer_rdy_cycles,64
gunnera_sas_eco1,bench_pt_latency_cycles,2
gunnera_sas_eco1,bench_sof_latency_cycles,6
gunnera_sas_eco1,bench_stall_cycles,0
gunnera_sas_eco1,cell_area_um2,1.01403e+06
gunnera_sas_eco1,core_area_um2,5.52588e+06
gunnera_sas_eco1,die_area_um2,5.63298e+06
gunnera_sas_eco1,die_aspect,2
gunnera_sas_eco1,excepted_endpoints,17682
gunnera_sas_eco1,exceptions,6
gunnera_sas_eco1,hold_slack_ns,0.135496
gunnera_sas_eco1,max_delays_ns,58.033
gunnera_sas_eco1,period_ns,13.333
gunnera_sas_eco1,power_mw,125.171
gunnera_sas_eco1,setup_slack_ns,0.559099
gunnera_sas_eco1,synth_cells,53623
gunnera_sas_eco1,timed_endpoints,82869
gunnera_sas_eco1,wire_length_um,6.94871e+06
gunnera_sas_eco2,bench_credit_hold_stall_cycles,1242
gunnera_sas_eco2,bench_cycles,37610
gunnera_sas_eco2,bench_first_xfer_rdy_cycles,63
gunnera_sas_eco2,bench_pt_latency_cycles,2
gunnera_sas_eco2,bench_sof_latency_cycles,6
gunnera_sas_eco2,bench_stall_cycles,0
gunnera_sas_eco2,cell_area_um2,973136
gunnera_sas_eco2,core_area_um2,5.52588e+06
gunnera_sas_eco2,die_area_um2,5.63298e+06
gunnera_sas_eco2,die_aspect,2
gunnera_sas_eco2,excepted_endpoints,18424
gunnera_sas_eco2,exceptions,6
gunnera_sas_eco2,hold_slack_ns,0.109307
gunnera_sas_eco2,max_delays_ns,58.033
gunnera_sas_eco2,period_ns,13.333
gunnera_sas_eco2,power_mw,105.521
gunnera_sas_eco2,setup_slack_ns,0.041767
gunnera_sas_eco2,synth_cells,56520
gunnera_sas_eco2,timed_endpoints,81202
gunnera_sas_eco2,wire_length_um,8.2295e+06
