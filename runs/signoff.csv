name,figure,value
oviedo_tsb,bench_latency_cycles,20
oviedo_tsb,bench_vote_rate,5.359
oviedo_tsb,cell_area_um2,2.99163e+06
oviedo_tsb,core_area_um2,7.97549e+06
oviedo_tsb,die_area_um2,8.10088e+06
oviedo_tsb,excepted_endpoints,3665
oviedo_tsb,exceptions,12
oviedo_tsb,hold_slack_ns,-0.221118
oviedo_tsb,max_delays_ns,24.26
oviedo_tsb,period_ns,7.13
oviedo_tsb,power_mw,188.429
oviedo_tsb,setup_slack_ns,-1.17909
oviedo_tsb,synth_cells,186253
oviedo_tsb,timed_endpoints,91605
oviedo_tsb,wire_length_um,8.15291e+06
