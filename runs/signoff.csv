name,figure,value
oviedo_tsb,bench_latency_cycles,22
oviedo_tsb,bench_vote_rate,5.876
oviedo_tsb,cell_area_um2,3.1845e+06
oviedo_tsb,core_area_um2,7.97549e+06
oviedo_tsb,die_area_um2,8.10088e+06
oviedo_tsb,excepted_endpoints,3665
oviedo_tsb,exceptions,12
oviedo_tsb,hold_slack_ns,-0.01866
oviedo_tsb,max_delays_ns,24.26
oviedo_tsb,period_ns,7.13
oviedo_tsb,power_mw,208.783
oviedo_tsb,setup_slack_ns,-0.289213
oviedo_tsb,synth_cells,193841
oviedo_tsb,timed_endpoints,97901
oviedo_tsb,wire_length_um,8.56306e+06
