name,figure,value
darbuka,bench_axis_overhead_cycles,105
darbuka,bench_intake_cycles,159
darbuka,bench_iteration_cycles,41
darbuka,bench_period_cycles,8786
darbuka,cell_area_um2,2.48582e+06
darbuka,core_area_um2,6.48424e+06
darbuka,die_area_um2,6.56408e+06
darbuka,synth_cells,134718
