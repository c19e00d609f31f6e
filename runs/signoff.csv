name,figure,value
orvieto_bag,bench_samples_per_cycle,1
orvieto_bag,cell_area_um2,998457
orvieto_bag,core_area_um2,2.87918e+06
orvieto_bag,die_area_um2,3.03244e+06
orvieto_bag,excepted_endpoints,13810
orvieto_bag,exceptions,75
orvieto_bag,hold_slack_ns,0.003558
orvieto_bag,max_delays_ns,13
orvieto_bag,period_ns,8.333
orvieto_bag,power_mw,91.1676
orvieto_bag,setup_slack_ns,0.190156
orvieto_bag,synth_cells,111276
orvieto_bag,timed_endpoints,56811
orvieto_bag,wire_length_um,2.8281e+06
