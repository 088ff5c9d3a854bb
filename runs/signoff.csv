name,figure,value
firetail_rge,bench_lane_hyps,6
firetail_rge,bench_slot_cycles,5584
firetail_rge,cell_area_um2,2.07945e+06
firetail_rge,core_area_um2,5.85732e+06
firetail_rge,die_area_um2,5.96311e+06
firetail_rge,excepted_endpoints,5480
firetail_rge,exceptions,15
firetail_rge,hold_slack_ns,0.037031
firetail_rge,max_delays_ns,67
firetail_rge,period_ns,7
firetail_rge,power_mw,104.847
firetail_rge,setup_slack_ns,0.335067
firetail_rge,slot_cycles_x_lane_hyps,33504
firetail_rge,synth_cells,83970
firetail_rge,timed_endpoints,71319
firetail_rge,wire_length_um,5.78012e+06
