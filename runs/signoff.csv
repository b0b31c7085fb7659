name,figure,value
oviedo_tsb,bench_latency_cycles,22
oviedo_tsb,bench_vote_rate,6.026
oviedo_tsb,cell_area_um2,3.45885e+06
oviedo_tsb,core_area_um2,7.97549e+06
oviedo_tsb,die_area_um2,8.10088e+06
oviedo_tsb,excepted_endpoints,3667
oviedo_tsb,exceptions,12
oviedo_tsb,hold_slack_ns,-0.020567
oviedo_tsb,max_delays_ns,24.26
oviedo_tsb,period_ns,7.13
oviedo_tsb,power_mw,230.343
oviedo_tsb,setup_slack_ns,-0.39936
oviedo_tsb,synth_cells,205673
oviedo_tsb,timed_endpoints,104363
oviedo_tsb,wire_length_um,9.12177e+06
