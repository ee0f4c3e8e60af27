name,figure,value
engine,bench_sweep_cycles,4146
engine,bench_sweeps_end_ns,185180
engine,bench_sweeps_start_ns,29120
engine,cell_area_um2,544186
engine,core_area_um2,6.09314e+06
engine,die_area_um2,6.2011e+06
engine,excepted_endpoints,4022
engine,exceptions,16
engine,hold_slack_ns,0.063335
engine,max_delays_ns,27.5
engine,period_ns,7.518
engine,power_mw,117.074
engine,setup_slack_ns,1.31072
engine,synth_cells,17266
engine,timed_endpoints,26060
engine,wire_length_um,4.45161e+06
engine-eco,bench_sweep_cycles,4146
engine-eco,bench_sweeps_end_ns,185180
engine-eco,bench_sweeps_start_ns,29120
engine-eco,cell_area_um2,536077
engine-eco,core_area_um2,6.09314e+06
engine-eco,die_area_um2,6.2011e+06
engine-eco,excepted_endpoints,4022
engine-eco,exceptions,16
engine-eco,hold_slack_ns,0.035904
engine-eco,max_delays_ns,27.5
engine-eco,period_ns,7.518
engine-eco,power_mw,117.549
engine-eco,setup_slack_ns,1.12671
engine-eco,synth_cells,17419
engine-eco,timed_endpoints,26050
engine-eco,wire_length_um,3.90932e+06
tile,bench_sweep_cycles,4146
tile,bench_sweeps_end_ns,185180
tile,bench_sweeps_start_ns,29120
tile,cell_area_um2,310907
tile,core_area_um2,426776
tile,die_area_um2,440045
tile,excepted_endpoints,990
tile,exceptions,6
tile,hold_slack_ns,0.070673
tile,max_delays_ns,5
tile,period_ns,7.518
tile,power_mw,19.7842
tile,setup_slack_ns,0.636952
tile,synth_cells,16859
tile,timed_endpoints,9619
tile,wire_length_um,741386
