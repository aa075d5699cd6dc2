name,figure,value
credit_scheduler,bench_grants_per_kcycle,2666
credit_scheduler,cell_area_um2,8975.29
credit_scheduler,core_area_um2,20849.8
credit_scheduler,die_area_um2,22143.4
credit_scheduler,excepted_endpoints,17589
credit_scheduler,exceptions,13
credit_scheduler,hold_slack_ns,0.005355
credit_scheduler,max_delays_ns,7.25
credit_scheduler,period_ns,1.25
credit_scheduler,power_mw,67.9612
credit_scheduler,setup_slack_ns,0.018296
credit_scheduler,synth_cells,68478
credit_scheduler,timed_endpoints,37862
credit_scheduler,wire_length_um,404724
credit_scheduler_priority,bench_grants_per_kcycle,2666
credit_scheduler_priority,bench_grants_per_kcycle_priority,2666
credit_scheduler_priority,cell_area_um2,10426.7
credit_scheduler_priority,core_area_um2,20849.8
credit_scheduler_priority,die_area_um2,22143.4
credit_scheduler_priority,excepted_endpoints,18729
credit_scheduler_priority,exceptions,13
credit_scheduler_priority,hold_slack_ns,0.004152
credit_scheduler_priority,max_delays_ns,7.25
credit_scheduler_priority,period_ns,1.25
credit_scheduler_priority,power_mw,71.7776
credit_scheduler_priority,setup_slack_ns,0.018003
credit_scheduler_priority,synth_cells,81943
credit_scheduler_priority,timed_endpoints,40142
credit_scheduler_priority,wire_length_um,478772
