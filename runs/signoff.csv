name,figure,value
nabeul_fem,bench_fft_lanes,4
nabeul_fem,bench_record_cycles,16
nabeul_fem,cell_area_um2,3302.44
nabeul_fem,core_area_um2,39936.1
nabeul_fem,die_area_um2,40838.3
nabeul_fem,excepted_endpoints,40
nabeul_fem,exceptions,8
nabeul_fem,hold_slack_ns,0.002827
nabeul_fem,max_delays_ns,0.8
nabeul_fem,period_ns,0.888889
nabeul_fem,power_mw,37.366
nabeul_fem,record_samples,64
nabeul_fem,setup_slack_ns,0.015073
nabeul_fem,synth_cells,18797
nabeul_fem,timed_endpoints,15863
nabeul_fem,wire_length_um,202871
tributary,bench_cycles,18682
tributary,cell_area_um2,3642.71
tributary,core_area_um2,6246.8
tributary,die_area_um2,6614.8
tributary,excepted_endpoints,0
tributary,exceptions,2
tributary,hold_slack_ns,0.01237
tributary,period_ns,0.888889
tributary,power_mw,4.032
tributary,setup_slack_ns,0.115712
tributary,synth_cells,18316
tributary,timed_endpoints,20878
tributary,wire_length_um,100272
