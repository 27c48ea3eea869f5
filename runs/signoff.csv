name,figure,value
bejar_p2p,bench_port_rate_pct,100
bejar_p2p,cell_area_um2,15723.6
bejar_p2p,core_area_um2,146139
bejar_p2p,die_area_um2,147796
bejar_p2p,excepted_endpoints,9912
bejar_p2p,exceptions,19
bejar_p2p,hold_slack_ns,0.013237
bejar_p2p,max_delays_ns,11.8889
bejar_p2p,period_ns,0.888889
bejar_p2p,power_mw,260.661
bejar_p2p,setup_slack_ns,0.015261
bejar_p2p,synth_cells,76745
bejar_p2p,timed_endpoints,93208
bejar_p2p,wire_length_um,1.53894e+06
bejar_port,bench_port_rate_pct,100
bejar_port,cell_area_um2,4118.5
bejar_port,core_area_um2,7255.94
bejar_port,die_area_um2,7630.12
bejar_port,excepted_endpoints,4792
bejar_port,exceptions,28
bejar_port,hold_slack_ns,0.010001
bejar_port,max_delays_ns,11.1889
bejar_port,period_ns,0.888889
bejar_port,power_mw,9.46162
bejar_port,setup_slack_ns,0.013412
bejar_port,synth_cells,16443
bejar_port,timed_endpoints,33024
bejar_port,wire_length_um,156745
