name,figure,value
shkhara_sfb,bench_hotline_lines_per_flit,1.043
shkhara_sfb,bench_idle_latency_cycles,6
shkhara_sfb,bench_lines_per_flit,3
shkhara_sfb,cell_area_um2,20339.2
shkhara_sfb,core_area_um2,41852.8
shkhara_sfb,die_area_um2,43677
shkhara_sfb,excepted_endpoints,133
shkhara_sfb,exceptions,11
shkhara_sfb,hold_slack_ns,-0.329716
shkhara_sfb,max_delays_ns,3
shkhara_sfb,period_ns,1
shkhara_sfb,power_mw,94.6065
shkhara_sfb,setup_slack_ns,-0.382631
shkhara_sfb,synth_cells,110881
shkhara_sfb,timed_endpoints,114378
shkhara_sfb,wire_length_um,1.69367e+06
