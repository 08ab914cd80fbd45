name,figure,value
nabeul_fem,bench_fft_lanes,4
nabeul_fem,bench_record_cycles,16
nabeul_fem,cell_area_um2,3697.78
nabeul_fem,core_area_um2,54282.6
nabeul_fem,die_area_um2,55333.2
nabeul_fem,excepted_endpoints,40
nabeul_fem,exceptions,8
nabeul_fem,hold_slack_ns,0.012891
nabeul_fem,max_delays_ns,0.8
nabeul_fem,period_ns,0.888889
nabeul_fem,power_mw,45.6881
nabeul_fem,record_samples,64
nabeul_fem,setup_slack_ns,0.012147
nabeul_fem,synth_cells,17925
nabeul_fem,timed_endpoints,14777
nabeul_fem,wire_length_um,242772
tributary,bench_fft_lanes,4
tributary,bench_record_cycles,16
tributary,cell_area_um2,4119.01
tributary,core_area_um2,7645.31
tributary,die_area_um2,8051.81
tributary,excepted_endpoints,0
tributary,exceptions,2
tributary,hold_slack_ns,0.015223
tributary,period_ns,0.888889
tributary,power_mw,6.09033
tributary,setup_slack_ns,0.039903
tributary,synth_cells,23271
tributary,timed_endpoints,20766
tributary,wire_length_um,110541
