name,figure,value
oviedo_tsb,bench_latency_cycles,22
oviedo_tsb,bench_vote_rate,5.376
oviedo_tsb,cell_area_um2,3.25995e+06
oviedo_tsb,core_area_um2,7.97549e+06
oviedo_tsb,die_area_um2,8.10088e+06
oviedo_tsb,excepted_endpoints,3665
oviedo_tsb,exceptions,12
oviedo_tsb,hold_slack_ns,-0.099406
oviedo_tsb,max_delays_ns,24.26
oviedo_tsb,period_ns,7.13
oviedo_tsb,power_mw,235.038
oviedo_tsb,setup_slack_ns,-0.959989
oviedo_tsb,synth_cells,276991
oviedo_tsb,timed_endpoints,93054
oviedo_tsb,wire_length_um,9.57242e+06
