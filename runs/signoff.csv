name,figure,value
ntg_top,bench_packet_cycles,32
ntg_top,bench_workload_end_ns,61345
ntg_top,bench_workload_start_ns,49345
ntg_top,cell_area_um2,598977
ntg_top,core_area_um2,1.08014e+07
ntg_top,die_area_um2,1.10914e+07
ntg_top,excepted_endpoints,10154
ntg_top,exceptions,12
ntg_top,hold_slack_ns,0.082757
ntg_top,max_delays_ns,50
ntg_top,period_ns,10
ntg_top,power_mw,149.657
ntg_top,setup_slack_ns,0.470956
ntg_top,synth_cells,18471
ntg_top,timed_endpoints,31443
ntg_top,wire_length_um,3.62297e+06
port_engine,bench_packet_cycles,32
port_engine,bench_workload_end_ns,61345
port_engine,bench_workload_start_ns,49345
port_engine,cell_area_um2,780978
port_engine,core_area_um2,2.11402e+06
port_engine,die_area_um2,2.11402e+06
port_engine,excepted_endpoints,0
port_engine,exceptions,4
port_engine,hold_slack_ns,0.092026
port_engine,period_ns,10
port_engine,power_mw,31.9673
port_engine,setup_slack_ns,0.338901
port_engine,synth_cells,30875
port_engine,timed_endpoints,41618
port_engine,wire_length_um,3.25371e+06
