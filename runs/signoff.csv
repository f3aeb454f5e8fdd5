name,figure,value
darbuka,bench_axis_overhead_cycles,105
darbuka,bench_intake_cycles,159
darbuka,bench_iteration_cycles,41
darbuka,bench_period_cycles,8786
darbuka,cell_area_um2,2.48873e+06
darbuka,core_area_um2,6.48424e+06
darbuka,die_area_um2,6.56408e+06
darbuka,excepted_endpoints,940
darbuka,exceptions,14
darbuka,hold_slack_ns,0.065842
darbuka,max_delays_ns,6.25
darbuka,period_ns,6.25
darbuka,power_mw,163.764
darbuka,setup_slack_ns,0.188058
darbuka,synth_cells,136209
darbuka,timed_endpoints,80198
darbuka,wire_length_um,8.32668e+06
darbuka_b,bench_axis_overhead_cycles,105
darbuka_b,bench_intake_cycles,159
darbuka_b,bench_iteration_cycles,41
darbuka_b,bench_period_cycles,8786
darbuka_b,cell_area_um2,2.48956e+06
darbuka_b,core_area_um2,6.48424e+06
darbuka_b,die_area_um2,6.56408e+06
darbuka_b,eco_cells,118
darbuka_b,excepted_endpoints,956
darbuka_b,exceptions,14
darbuka_b,hold_slack_ns,0.065829
darbuka_b,max_delays_ns,6.25
darbuka_b,period_ns,6.25
darbuka_b,power_mw,163.619
darbuka_b,setup_slack_ns,0.188033
darbuka_b,synth_cells,135909
darbuka_b,timed_endpoints,80222
darbuka_b,wire_length_um,8.35515e+06
darbuka_c,bench_axis_overhead_cycles,105
darbuka_c,bench_intake_cycles,159
darbuka_c,bench_iteration_cycles,41
darbuka_c,bench_period_cycles,8786
darbuka_c,cell_area_um2,2.48996e+06
darbuka_c,core_area_um2,6.48424e+06
darbuka_c,die_area_um2,6.56408e+06
darbuka_c,eco_cells,89
darbuka_c,excepted_endpoints,956
darbuka_c,exceptions,14
darbuka_c,hold_slack_ns,0.066281
darbuka_c,max_delays_ns,6.25
darbuka_c,period_ns,6.25
darbuka_c,power_mw,163.65
darbuka_c,setup_slack_ns,0.188032
darbuka_c,synth_cells,135602
darbuka_c,timed_endpoints,80222
darbuka_c,wire_length_um,8.35941e+06
darbuka_d,bench_axis_overhead_cycles,105
darbuka_d,bench_intake_cycles,159
darbuka_d,bench_iteration_cycles,41
darbuka_d,bench_period_cycles,8786
darbuka_d,cell_area_um2,2.50474e+06
darbuka_d,core_area_um2,6.48424e+06
darbuka_d,die_area_um2,6.56408e+06
darbuka_d,excepted_endpoints,956
darbuka_d,exceptions,14
darbuka_d,hold_slack_ns,0.065829
darbuka_d,max_delays_ns,6.25
darbuka_d,period_ns,6.25
darbuka_d,power_mw,163.866
darbuka_d,setup_slack_ns,0.188032
darbuka_d,synth_cells,135909
darbuka_d,timed_endpoints,80276
darbuka_d,wire_length_um,8.37544e+06
darbuka_e,bench_axis_overhead_cycles,105
darbuka_e,bench_intake_cycles,159
darbuka_e,bench_iteration_cycles,41
darbuka_e,bench_period_cycles,8786
darbuka_e,cell_area_um2,2.50474e+06
darbuka_e,core_area_um2,6.48424e+06
darbuka_e,die_area_um2,6.56408e+06
darbuka_e,eco_cells,0
darbuka_e,excepted_endpoints,956
darbuka_e,exceptions,14
darbuka_e,hold_slack_ns,0.065509
darbuka_e,max_delays_ns,6.25
darbuka_e,period_ns,6.25
darbuka_e,power_mw,163.907
darbuka_e,setup_slack_ns,0.188031
darbuka_e,synth_cells,140193
darbuka_e,timed_endpoints,80276
darbuka_e,wire_length_um,8.38199e+06
darbuka_f,bench_axis_overhead_cycles,105
darbuka_f,bench_intake_cycles,159
darbuka_f,bench_iteration_cycles,42
darbuka_f,bench_period_cycles,8990
darbuka_f,cell_area_um2,2.70909e+06
darbuka_f,core_area_um2,6.73972e+06
darbuka_f,die_area_um2,6.82078e+06
darbuka_f,excepted_endpoints,956
darbuka_f,exceptions,14
darbuka_f,hold_slack_ns,0.113978
darbuka_f,max_delays_ns,5.55
darbuka_f,period_energy_nj,6613.43
darbuka_f,period_ns,5.55
darbuka_f,period_time_us,49.8945
darbuka_f,power_mw,132.548
darbuka_f,setup_slack_ns,0.226958
darbuka_f,synth_cells,135605
darbuka_f,timed_endpoints,91508
darbuka_f,wire_length_um,8.30397e+06
