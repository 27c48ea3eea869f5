name,figure,value
bejar_p2p,bench_port_rate_pct,100
bejar_p2p,cell_area_um2,16092.2
bejar_p2p,core_area_um2,146756
bejar_p2p,die_area_um2,148416
bejar_p2p,excepted_endpoints,21746
bejar_p2p,exceptions,19
bejar_p2p,hold_slack_ns,0.016777
bejar_p2p,max_delays_ns,11.8889
bejar_p2p,period_ns,0.888889
bejar_p2p,power_mw,264.09
bejar_p2p,setup_slack_ns,0.013988
bejar_p2p,synth_cells,79865
bejar_p2p,timed_endpoints,98474
bejar_p2p,wire_length_um,1.56672e+06
bejar_port,bench_port_rate_pct,100
bejar_port,cell_area_um2,3973.5
bejar_port,core_area_um2,7310.56
bejar_port,die_area_um2,7686.02
bejar_port,excepted_endpoints,4808
bejar_port,exceptions,28
bejar_port,hold_slack_ns,0.013688
bejar_port,max_delays_ns,11.1889
bejar_port,period_ns,0.888889
bejar_port,power_mw,9.42952
bejar_port,setup_slack_ns,0.01532
bejar_port,synth_cells,16630
bejar_port,timed_endpoints,33450
bejar_port,wire_length_um,163891
