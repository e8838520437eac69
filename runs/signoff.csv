name,figure,value
halite_fcmp,bench_bright_bits_per_clock,63.996
halite_fcmp,bench_pixels_per_clock,4
halite_fcmp,cell_area_um2,1.01477e+06
halite_fcmp,core_area_um2,2.84579e+06
halite_fcmp,die_area_um2,2.91979e+06
halite_fcmp,excepted_endpoints,292
halite_fcmp,exceptions,12
halite_fcmp,hold_slack_ns,0.063069
halite_fcmp,max_delays_ns,7
halite_fcmp,period_ns,7.142
halite_fcmp,power_mw,72.9445
halite_fcmp,setup_slack_ns,0.246603
halite_fcmp,synth_cells,44732
halite_fcmp,timed_endpoints,30956
halite_fcmp,wire_length_um,2.69095e+06
halite_fcmp_f160,bench_bright_bits_per_clock,63.996
halite_fcmp_f160,bench_pixels_per_clock,4
halite_fcmp_f160,cell_area_um2,940226
halite_fcmp_f160,core_area_um2,2.84579e+06
halite_fcmp_f160,die_area_um2,2.91979e+06
halite_fcmp_f160,excepted_endpoints,296
halite_fcmp_f160,exceptions,12
halite_fcmp_f160,hold_slack_ns,0.060638
halite_fcmp_f160,max_delays_ns,6
halite_fcmp_f160,period_ns,6.25
halite_fcmp_f160,power_mw,60.9407
halite_fcmp_f160,setup_slack_ns,0.232879
halite_fcmp_f160,synth_cells,44095
halite_fcmp_f160,timed_endpoints,31086
halite_fcmp_f160,wire_length_um,2.65649e+06
halite_fcmp_revb,bench_bright_bits_per_clock,63.996
halite_fcmp_revb,bench_pixels_per_clock,4
halite_fcmp_revb,cell_area_um2,1.01477e+06
halite_fcmp_revb,core_area_um2,2.84579e+06
halite_fcmp_revb,die_area_um2,2.91979e+06
halite_fcmp_revb,excepted_endpoints,296
halite_fcmp_revb,exceptions,12
halite_fcmp_revb,hold_slack_ns,0.06307
halite_fcmp_revb,max_delays_ns,7
halite_fcmp_revb,period_ns,7.142
halite_fcmp_revb,power_mw,72.974
halite_fcmp_revb,setup_slack_ns,0.243708
halite_fcmp_revb,synth_cells,44637
halite_fcmp_revb,timed_endpoints,31020
halite_fcmp_revb,wire_length_um,2.71354e+06
halite_fcmp_revc,bench_bright_bits_per_clock,63.996
halite_fcmp_revc,bench_pixels_per_clock,4
halite_fcmp_revc,cell_area_um2,918351
halite_fcmp_revc,core_area_um2,2.84579e+06
halite_fcmp_revc,die_area_um2,2.91979e+06
halite_fcmp_revc,excepted_endpoints,296
halite_fcmp_revc,exceptions,12
halite_fcmp_revc,hold_slack_ns,0.045946
halite_fcmp_revc,max_delays_ns,7
halite_fcmp_revc,period_ns,7.142
halite_fcmp_revc,power_mw,52.9953
halite_fcmp_revc,setup_slack_ns,0.180563
halite_fcmp_revc,synth_cells,44095
halite_fcmp_revc,timed_endpoints,31078
halite_fcmp_revc,wire_length_um,2.59167e+06
halite_fcmp_wide,bench_bright_bits_per_clock,63.998
halite_fcmp_wide,bench_pixels_per_clock,4
halite_fcmp_wide,cell_area_um2,935183
halite_fcmp_wide,core_area_um2,3.21777e+06
halite_fcmp_wide,die_area_um2,3.29936e+06
halite_fcmp_wide,excepted_endpoints,296
halite_fcmp_wide,exceptions,12
halite_fcmp_wide,hold_slack_ns,0.054674
halite_fcmp_wide,max_delays_ns,7
halite_fcmp_wide,period_ns,7.142
halite_fcmp_wide,power_mw,46.6962
halite_fcmp_wide,setup_slack_ns,0.198507
halite_fcmp_wide,synth_cells,44248
halite_fcmp_wide,timed_endpoints,31540
halite_fcmp_wide,wire_length_um,2.81659e+06
