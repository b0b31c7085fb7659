name,figure,value
oviedo_tsb,bench_latency_cycles,22
oviedo_tsb,bench_vote_rate,6.026
oviedo_tsb,cell_area_um2,3.42954e+06
oviedo_tsb,core_area_um2,8.39935e+06
oviedo_tsb,die_area_um2,8.52801e+06
oviedo_tsb,excepted_endpoints,3671
oviedo_tsb,exceptions,12
oviedo_tsb,hold_slack_ns,0.028524
oviedo_tsb,max_delays_ns,24.26
oviedo_tsb,period_ns,7.13
oviedo_tsb,power_mw,227.655
oviedo_tsb,setup_slack_ns,0.024322
oviedo_tsb,synth_cells,203039
oviedo_tsb,timed_endpoints,104594
oviedo_tsb,wire_length_um,9.01124e+06
