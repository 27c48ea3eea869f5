name,figure,value
bejar_p2p,bench_port_rate_pct,100
bejar_p2p,cell_area_um2,16225.6
bejar_p2p,core_area_um2,144076
bejar_p2p,die_area_um2,145721
bejar_p2p,excepted_endpoints,22898
bejar_p2p,exceptions,19
bejar_p2p,hold_slack_ns,0.016868
bejar_p2p,max_delays_ns,11.8889
bejar_p2p,period_ns,0.888889
bejar_p2p,power_mw,264.569
bejar_p2p,setup_slack_ns,0.016359
bejar_p2p,synth_cells,81308
bejar_p2p,timed_endpoints,99522
bejar_p2p,wire_length_um,1.56162e+06
bejar_port,bench_port_rate_pct,100
bejar_port,cell_area_um2,3974.74
bejar_port,core_area_um2,7022.66
bejar_port,die_area_um2,7390.78
bejar_port,excepted_endpoints,4816
bejar_port,exceptions,30
bejar_port,hold_slack_ns,0.011705
bejar_port,max_delays_ns,11.1889
bejar_port,period_ns,0.888889
bejar_port,power_mw,9.39424
bejar_port,setup_slack_ns,0.019888
bejar_port,synth_cells,16502
bejar_port,timed_endpoints,33450
bejar_port,wire_length_um,163719
