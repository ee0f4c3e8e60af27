name,figure,value
tile,bench_sweep_cycles,4146
tile,bench_sweeps_end_ns,185180
tile,bench_sweeps_start_ns,29120
tile,cell_area_um2,307013
tile,core_area_um2,426776
tile,die_area_um2,440045
tile,excepted_endpoints,990
tile,exceptions,6
tile,hold_slack_ns,0.086426
tile,max_delays_ns,5
tile,period_ns,7.518
tile,power_mw,20.4903
tile,setup_slack_ns,0.352508
tile,synth_cells,16859
tile,timed_endpoints,9619
tile,wire_length_um,746025
