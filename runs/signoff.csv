name,figure,value
fse,bench_beat_rate_pct,102
fse,cell_area_um2,21458.3
fse,core_area_um2,92779
fse,die_area_um2,96359.4
fse,excepted_endpoints,4534
fse,exceptions,28
fse,hold_slack_ns,0.004448
fse,max_delays_ns,1.7407
fse,period_ns,0.7407
fse,power_mw,273.797
fse,setup_slack_ns,-1.86351
fse,synth_cells,136361
fse,timed_endpoints,90030
fse,wire_length_um,2.30181e+06
