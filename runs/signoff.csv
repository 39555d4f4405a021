name,figure,value
demod_part,bench_sample_rate_msps,96
demod_part,cell_area_um2,644665
demod_part,core_area_um2,1.40414e+06
demod_part,die_area_um2,1.40414e+06
demod_part,excepted_endpoints,11576
demod_part,exceptions,4
demod_part,hold_slack_ns,0.097929
demod_part,max_delays_ns,19.3332
demod_part,period_ns,8.333
demod_part,power_mw,38.1541
demod_part,setup_slack_ns,0.100418
demod_part,synth_cells,36050
demod_part,timed_endpoints,30546
demod_part,wire_length_um,1.93827e+06
demod_top,bench_sample_rate_msps,96
demod_top,cell_area_um2,368309
demod_top,core_area_um2,7.34016e+06
demod_top,die_area_um2,7.45766e+06
demod_top,excepted_endpoints,1850
demod_top,exceptions,25
demod_top,hold_slack_ns,0.056239
demod_top,max_delays_ns,38.333
demod_top,period_ns,24.999
demod_top,power_mw,187.349
demod_top,setup_slack_ns,0.196017
demod_top,synth_cells,15195
demod_top,timed_endpoints,17801
demod_top,wire_length_um,1.68424e+06
