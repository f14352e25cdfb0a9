name,figure,value
shkhara_sfb,bench_decline_lines_per_flit,3
shkhara_sfb,bench_hotline_lines_per_flit,1.072
shkhara_sfb,bench_idle_latency_cycles,6
shkhara_sfb,bench_lines_per_flit,3
shkhara_sfb,bench_wr_beat_gaps,0
shkhara_sfb,cell_area_um2,21317.2
shkhara_sfb,core_area_um2,50960
shkhara_sfb,die_area_um2,52970.9
shkhara_sfb,die_aspect,1.5
shkhara_sfb,excepted_endpoints,8497
shkhara_sfb,exceptions,15
shkhara_sfb,hold_slack_ns,-0.002801
shkhara_sfb,max_delays_ns,13
shkhara_sfb,period_ns,1
shkhara_sfb,power_mw,95.7997
shkhara_sfb,setup_slack_ns,-0.088904
shkhara_sfb,synth_cells,111414
shkhara_sfb,timed_endpoints,115352
shkhara_sfb,wire_length_um,1.5473e+06
