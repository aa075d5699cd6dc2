name,figure,value
credit_scheduler,bench_grants_per_kcycle,2666
credit_scheduler,cell_area_um2,8842.92
credit_scheduler,core_area_um2,20849.8
credit_scheduler,die_area_um2,22143.4
credit_scheduler,excepted_endpoints,16709
credit_scheduler,exceptions,13
credit_scheduler,hold_slack_ns,0.006226
credit_scheduler,max_delays_ns,7.25
credit_scheduler,period_ns,1.25
credit_scheduler,power_mw,113.015
credit_scheduler,setup_slack_ns,0.069683
credit_scheduler,synth_cells,69105
credit_scheduler,timed_endpoints,36070
credit_scheduler,wire_length_um,392969
credit_scheduler_priority,bench_grants_per_kcycle,2666
credit_scheduler_priority,bench_grants_per_kcycle_priority,2666
credit_scheduler_priority,cell_area_um2,10015.5
credit_scheduler_priority,core_area_um2,20849.8
credit_scheduler_priority,die_area_um2,22143.4
credit_scheduler_priority,excepted_endpoints,17849
credit_scheduler_priority,exceptions,13
credit_scheduler_priority,hold_slack_ns,0.005482
credit_scheduler_priority,max_delays_ns,7.25
credit_scheduler_priority,period_ns,1.25
credit_scheduler_priority,power_mw,114.84
credit_scheduler_priority,setup_slack_ns,0.014721
credit_scheduler_priority,synth_cells,80114
credit_scheduler_priority,timed_endpoints,38350
credit_scheduler_priority,wire_length_um,463166
