name,figure,value
grenfell_cdr,bench_eq_latency_cycles,8
grenfell_cdr,bench_slip_cycles_adsl,2582
grenfell_cdr,bench_slip_cycles_vdsl,2582
grenfell_cdr,bench_tones_per_kcycle,1000
grenfell_cdr,cell_area_um2,507885
grenfell_cdr,core_area_um2,4.98204e+06
grenfell_cdr,die_area_um2,5.17655e+06
grenfell_cdr,excepted_endpoints,552
grenfell_cdr,exceptions,38
grenfell_cdr,hold_slack_ns,0.122035
grenfell_cdr,max_delays_ns,68.8
grenfell_cdr,period_ns,12.5805
grenfell_cdr,power_mw,49.4293
grenfell_cdr,setup_slack_ns,0.774548
grenfell_cdr,synth_cells,35997
grenfell_cdr,timed_endpoints,61147
grenfell_cdr,wire_length_um,3.24501e+06
grenfell_cdr_eco,bench_eq_latency_cycles,8
grenfell_cdr_eco,bench_slip_cycles_adsl,2582
grenfell_cdr_eco,bench_slip_cycles_vdsl,2582
grenfell_cdr_eco,bench_tones_per_kcycle,1000
grenfell_cdr_eco,cell_area_um2,500790
grenfell_cdr_eco,core_area_um2,4.98276e+06
grenfell_cdr_eco,die_area_um2,5.17722e+06
grenfell_cdr_eco,excepted_endpoints,584
grenfell_cdr_eco,exceptions,36
grenfell_cdr_eco,hold_slack_ns,0.129038
grenfell_cdr_eco,max_delays_ns,68.8
grenfell_cdr_eco,period_ns,12.5805
grenfell_cdr_eco,power_mw,48.8317
grenfell_cdr_eco,setup_slack_ns,0.417565
grenfell_cdr_eco,synth_cells,35845
grenfell_cdr_eco,timed_endpoints,60952
grenfell_cdr_eco,wire_length_um,3.25324e+06
