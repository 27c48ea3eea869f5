name,figure,value
bejar_p2p,bench_port_rate_pct,100
bejar_p2p,cell_area_um2,15846
bejar_p2p,core_area_um2,144076
bejar_p2p,die_area_um2,145721
bejar_p2p,excepted_endpoints,21746
bejar_p2p,exceptions,19
bejar_p2p,hold_slack_ns,0.016404
bejar_p2p,max_delays_ns,11.8889
bejar_p2p,period_ns,0.888889
bejar_p2p,power_mw,261.967
bejar_p2p,setup_slack_ns,0.034887
bejar_p2p,synth_cells,79865
bejar_p2p,timed_endpoints,98256
bejar_p2p,wire_length_um,1.52134e+06
bejar_port,bench_port_rate_pct,100
bejar_port,cell_area_um2,3964.26
bejar_port,core_area_um2,7022.66
bejar_port,die_area_um2,7390.78
bejar_port,excepted_endpoints,4808
bejar_port,exceptions,28
bejar_port,hold_slack_ns,0.009199
bejar_port,max_delays_ns,11.1889
bejar_port,period_ns,0.888889
bejar_port,power_mw,9.32738
bejar_port,setup_slack_ns,0.022945
bejar_port,synth_cells,16630
bejar_port,timed_endpoints,33446
bejar_port,wire_length_um,163003
