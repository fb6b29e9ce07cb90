name,figure,value
bonham_llr,bench_ntsc_line_cycles,3432
bonham_llr,bench_pal_line_cycles,3456
bonham_llr,cell_area_um2,518350
bonham_llr,core_area_um2,6.1822e+06
bonham_llr,die_area_um2,6.29092e+06
bonham_llr,excepted_endpoints,10154
bonham_llr,exceptions,57
bonham_llr,hold_slack_ns,0.064062
bonham_llr,max_delays_ns,107.129
bonham_llr,period_ns,11.574
bonham_llr,power_mw,142.038
bonham_llr,setup_slack_ns,0.47616
bonham_llr,synth_cells,39119
bonham_llr,timed_endpoints,56505
bonham_llr,wire_length_um,2.607e+06
