name,figure,value
nabeul_fem,bench_fft_lanes,4
nabeul_fem,bench_record_cycles,16
nabeul_fem,cell_area_um2,3427.57
nabeul_fem,core_area_um2,42627.1
nabeul_fem,die_area_um2,43558.9
nabeul_fem,excepted_endpoints,40
nabeul_fem,exceptions,8
nabeul_fem,hold_slack_ns,0.009781
nabeul_fem,max_delays_ns,0.8
nabeul_fem,period_ns,0.888889
nabeul_fem,power_mw,37.8217
nabeul_fem,record_samples,64
nabeul_fem,setup_slack_ns,0.009762
nabeul_fem,synth_cells,18819
nabeul_fem,timed_endpoints,15863
nabeul_fem,wire_length_um,208000
tributary,bench_cycles,18682
tributary,cell_area_um2,3939.47
tributary,core_area_um2,6739.02
tributary,die_area_um2,7121.02
tributary,excepted_endpoints,0
tributary,exceptions,2
tributary,hold_slack_ns,0.019413
tributary,period_ns,0.888889
tributary,power_mw,4.11609
tributary,setup_slack_ns,0.03404
tributary,synth_cells,18316
tributary,timed_endpoints,20930
tributary,wire_length_um,101713
