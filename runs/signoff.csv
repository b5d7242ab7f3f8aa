name,figure,value
oruro_rdc,bench_beam_cycles,4
oruro_rdc,bench_pattern_latency,2
oruro_rdc,bench_psum_latency,3
oruro_rdc,cell_area_um2,402490
oruro_rdc,core_area_um2,4.44073e+06
oruro_rdc,die_area_um2,4.5281e+06
oruro_rdc,excepted_endpoints,3694
oruro_rdc,exceptions,20
oruro_rdc,hold_slack_ns,0.100484
oruro_rdc,max_delays_ns,73.333
oruro_rdc,period_ns,13.333
oruro_rdc,power_mw,131.704
oruro_rdc,setup_slack_ns,1.68675
oruro_rdc,synth_cells,26135
oruro_rdc,timed_endpoints,30747
oruro_rdc,wire_length_um,2.22697e+06
oruro_rdc_b,bench_beam_cycles,4
oruro_rdc_b,bench_pattern_latency,2
oruro_rdc_b,bench_psum_latency,3
oruro_rdc_b,cell_area_um2,402432
oruro_rdc_b,core_area_um2,4.44073e+06
oruro_rdc_b,die_area_um2,4.5281e+06
oruro_rdc_b,excepted_endpoints,3694
oruro_rdc_b,exceptions,20
oruro_rdc_b,hold_slack_ns,0.079918
oruro_rdc_b,max_delays_ns,73.333
oruro_rdc_b,period_ns,13.333
oruro_rdc_b,power_mw,131.704
oruro_rdc_b,setup_slack_ns,1.6866
oruro_rdc_b,synth_cells,26135
oruro_rdc_b,timed_endpoints,30747
oruro_rdc_b,wire_length_um,2.22706e+06
