name,figure,value
fse,bench_beat_rate_pct,102
fse,cell_area_um2,21742.2
fse,core_area_um2,92779
fse,die_area_um2,96359.4
fse,excepted_endpoints,4526
fse,exceptions,28
fse,hold_slack_ns,0.005398
fse,max_delays_ns,1.7407
fse,period_ns,0.7407
fse,power_mw,272.257
fse,setup_slack_ns,-1.933
fse,synth_cells,137426
fse,timed_endpoints,90022
fse,wire_length_um,2.28725e+06
