name,figure,value
orvieto_bag,bench_samples_per_cycle,1
orvieto_bag,cell_area_um2,1.32969e+06
orvieto_bag,core_area_um2,3.43544e+06
orvieto_bag,die_area_um2,3.60302e+06
orvieto_bag,excepted_endpoints,18462
orvieto_bag,exceptions,76
orvieto_bag,hold_slack_ns,0.052154
orvieto_bag,max_delays_ns,13
orvieto_bag,period_ns,8.333
orvieto_bag,power_mw,94.1925
orvieto_bag,setup_slack_ns,0.065323
orvieto_bag,synth_cells,155346
orvieto_bag,timed_endpoints,69130
orvieto_bag,wire_length_um,4.20665e+06
