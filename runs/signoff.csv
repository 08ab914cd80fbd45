name,figure,value
nabeul_fem,bench_fft_lanes,4
nabeul_fem,bench_record_cycles,16
nabeul_fem,cell_area_um2,3434.57
nabeul_fem,core_area_um2,43695.2
nabeul_fem,die_area_um2,44640.5
nabeul_fem,excepted_endpoints,40
nabeul_fem,exceptions,8
nabeul_fem,hold_slack_ns,0.011563
nabeul_fem,max_delays_ns,0.8
nabeul_fem,period_ns,0.888889
nabeul_fem,power_mw,46.1481
nabeul_fem,record_samples,64
nabeul_fem,setup_slack_ns,0.018362
nabeul_fem,synth_cells,18816
nabeul_fem,timed_endpoints,15859
nabeul_fem,wire_length_um,211925
tributary,bench_fft_lanes,4
tributary,bench_record_cycles,16
tributary,cell_area_um2,4150.65
tributary,core_area_um2,7056.14
tributary,die_area_um2,7446.88
tributary,excepted_endpoints,0
tributary,exceptions,2
tributary,hold_slack_ns,0.019809
tributary,period_ns,0.888889
tributary,power_mw,6.1247
tributary,setup_slack_ns,0.024765
tributary,synth_cells,23271
tributary,timed_endpoints,20828
tributary,wire_length_um,115136
