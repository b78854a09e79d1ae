name,figure,value
grenfell_cdr,bench_eq_latency_cycles,8
grenfell_cdr,bench_slip_cycles_adsl,2582
grenfell_cdr,bench_slip_cycles_vdsl,2582
grenfell_cdr,bench_tones_per_kcycle,1000
grenfell_cdr,cell_area_um2,509918
grenfell_cdr,core_area_um2,4.9836e+06
grenfell_cdr,die_area_um2,5.17808e+06
grenfell_cdr,excepted_endpoints,586
grenfell_cdr,exceptions,36
grenfell_cdr,hold_slack_ns,0.131276
grenfell_cdr,max_delays_ns,68.8
grenfell_cdr,period_ns,12.5805
grenfell_cdr,power_mw,61.3622
grenfell_cdr,setup_slack_ns,1.16775
grenfell_cdr,synth_cells,36079
grenfell_cdr,timed_endpoints,61337
grenfell_cdr,wire_length_um,3.20953e+06
