name,figure,value
shkhara_sfb,bench_decline_lines_per_flit,3
shkhara_sfb,bench_hotline_lines_per_flit,1.072
shkhara_sfb,bench_idle_latency_cycles,6
shkhara_sfb,bench_lines_per_flit,3
shkhara_sfb,bench_wr_beat_gaps,0
shkhara_sfb,cell_area_um2,21474.2
shkhara_sfb,core_area_um2,50960
shkhara_sfb,die_area_um2,52970.9
shkhara_sfb,die_aspect,1.5
shkhara_sfb,excepted_endpoints,8485
shkhara_sfb,exceptions,15
shkhara_sfb,hold_slack_ns,7.2e-05
shkhara_sfb,max_delays_ns,13
shkhara_sfb,period_ns,1
shkhara_sfb,power_mw,95.5073
shkhara_sfb,setup_slack_ns,-0.032723
shkhara_sfb,synth_cells,112014
shkhara_sfb,timed_endpoints,115328
shkhara_sfb,wire_length_um,1.54717e+06
shkhara_sfb_final,bench_decline_lines_per_flit,3
shkhara_sfb_final,bench_idle_latency_cycles,6
shkhara_sfb_final,bench_idle_latency_cycles_base,6
shkhara_sfb_final,bench_idle_latency_cycles_critical,6
shkhara_sfb_final,bench_lines_per_flit,3
shkhara_sfb_final,bench_wr_beat_gaps,0
shkhara_sfb_final,cell_area_um2,22909.6
shkhara_sfb_final,core_area_um2,50960
shkhara_sfb_final,die_area_um2,52970.9
shkhara_sfb_final,die_aspect,1.5
shkhara_sfb_final,excepted_endpoints,10613
shkhara_sfb_final,exceptions,15
shkhara_sfb_final,hold_slack_ns,-0.003999
shkhara_sfb_final,max_delays_ns,13
shkhara_sfb_final,period_ns,1
shkhara_sfb_final,power_mw,97.7139
shkhara_sfb_final,setup_slack_ns,-0.125223
shkhara_sfb_final,synth_cells,121642
shkhara_sfb_final,timed_endpoints,120544
shkhara_sfb_final,wire_length_um,1.61255e+06
