name,figure,value
grenfell_cdr,bench_eq_latency_cycles,8
grenfell_cdr,bench_slip_cycles_adsl,2599
grenfell_cdr,bench_slip_cycles_vdsl,2599
grenfell_cdr,bench_tones_per_kcycle,1000
grenfell_cdr,cell_area_um2,483581
grenfell_cdr,core_area_um2,4.95045e+06
grenfell_cdr,die_area_um2,5.14434e+06
grenfell_cdr,excepted_endpoints,580
grenfell_cdr,exceptions,36
grenfell_cdr,hold_slack_ns,0.107127
grenfell_cdr,max_delays_ns,68.8
grenfell_cdr,period_ns,12.5805
grenfell_cdr,power_mw,60.359
grenfell_cdr,setup_slack_ns,0.921112
grenfell_cdr,synth_cells,34451
grenfell_cdr,timed_endpoints,59200
grenfell_cdr,wire_length_um,3.1066e+06
