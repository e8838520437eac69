name,figure,value
halite_fcmp,bench_bright_bits_per_clock,63.996
halite_fcmp,bench_pixels_per_clock,4
halite_fcmp,cell_area_um2,997329
halite_fcmp,core_area_um2,2.84579e+06
halite_fcmp,die_area_um2,2.91979e+06
halite_fcmp,excepted_endpoints,292
halite_fcmp,exceptions,12
halite_fcmp,hold_slack_ns,0.06795
halite_fcmp,max_delays_ns,7
halite_fcmp,period_ns,7.142
halite_fcmp,power_mw,72.0614
halite_fcmp,setup_slack_ns,0.244508
halite_fcmp,synth_cells,43492
halite_fcmp,timed_endpoints,30576
halite_fcmp,wire_length_um,2.60002e+06
halite_fcmp_f160,bench_bright_bits_per_clock,63.996
halite_fcmp_f160,bench_pixels_per_clock,4
halite_fcmp_f160,cell_area_um2,919854
halite_fcmp_f160,core_area_um2,2.84579e+06
halite_fcmp_f160,die_area_um2,2.91979e+06
halite_fcmp_f160,excepted_endpoints,296
halite_fcmp_f160,exceptions,12
halite_fcmp_f160,hold_slack_ns,0.076278
halite_fcmp_f160,max_delays_ns,6
halite_fcmp_f160,period_ns,6.25
halite_fcmp_f160,power_mw,60.504
halite_fcmp_f160,setup_slack_ns,0.143991
halite_fcmp_f160,synth_cells,43024
halite_fcmp_f160,timed_endpoints,30704
halite_fcmp_f160,wire_length_um,2.5644e+06
halite_fcmp_revb,bench_bright_bits_per_clock,63.996
halite_fcmp_revb,bench_pixels_per_clock,4
halite_fcmp_revb,cell_area_um2,997329
halite_fcmp_revb,core_area_um2,2.84579e+06
halite_fcmp_revb,die_area_um2,2.91979e+06
halite_fcmp_revb,excepted_endpoints,296
halite_fcmp_revb,exceptions,12
halite_fcmp_revb,hold_slack_ns,0.068354
halite_fcmp_revb,max_delays_ns,7
halite_fcmp_revb,period_ns,7.142
halite_fcmp_revb,power_mw,72.0923
halite_fcmp_revb,setup_slack_ns,0.22214
halite_fcmp_revb,synth_cells,43433
halite_fcmp_revb,timed_endpoints,30640
halite_fcmp_revb,wire_length_um,2.62106e+06
halite_fcmp_revc,bench_bright_bits_per_clock,63.996
halite_fcmp_revc,bench_pixels_per_clock,4
halite_fcmp_revc,cell_area_um2,906209
halite_fcmp_revc,core_area_um2,2.84579e+06
halite_fcmp_revc,die_area_um2,2.91979e+06
halite_fcmp_revc,excepted_endpoints,296
halite_fcmp_revc,exceptions,12
halite_fcmp_revc,hold_slack_ns,0.054844
halite_fcmp_revc,max_delays_ns,7
halite_fcmp_revc,period_ns,7.142
halite_fcmp_revc,power_mw,52.7685
halite_fcmp_revc,setup_slack_ns,0.229202
halite_fcmp_revc,synth_cells,43024
halite_fcmp_revc,timed_endpoints,30710
halite_fcmp_revc,wire_length_um,2.53543e+06
halite_fcmp_wide,bench_bright_bits_per_clock,63.998
halite_fcmp_wide,bench_pixels_per_clock,4
halite_fcmp_wide,cell_area_um2,918620
halite_fcmp_wide,core_area_um2,3.19984e+06
halite_fcmp_wide,die_area_um2,3.28128e+06
halite_fcmp_wide,excepted_endpoints,296
halite_fcmp_wide,exceptions,12
halite_fcmp_wide,hold_slack_ns,0.048035
halite_fcmp_wide,max_delays_ns,7
halite_fcmp_wide,period_ns,7.142
halite_fcmp_wide,power_mw,46.3002
halite_fcmp_wide,setup_slack_ns,0.237408
halite_fcmp_wide,synth_cells,43180
halite_fcmp_wide,timed_endpoints,31156
halite_fcmp_wide,wire_length_um,2.79904e+06
