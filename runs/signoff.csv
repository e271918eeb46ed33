name,figure,value
scfr_part,bench_cycles,3859
scfr_part,bench_max_latency_cycles,466
scfr_part,bench_max_latency_from_complete_cycles,466
scfr_part,bench_payload_symbols_per_kcycle,7750
scfr_part,cell_area_um2,10735.2
scfr_part,core_area_um2,21526.1
scfr_part,die_area_um2,21865.5
scfr_part,excepted_endpoints,0
scfr_part,exceptions,4
scfr_part,hold_slack_ns,0.002241
scfr_part,period_ns,0.909
scfr_part,power_mw,111.745
scfr_part,setup_slack_ns,0.013795
scfr_part,synth_cells,71736
scfr_part,timed_endpoints,29348
scfr_part,wire_length_um,314744
scfr_top,bench_cycles,3859
scfr_top,bench_max_latency_cycles,466
scfr_top,bench_max_latency_from_complete_cycles,466
scfr_top,bench_payload_symbols_per_kcycle,7750
scfr_top,cell_area_um2,4057.37
scfr_top,core_area_um2,110749
scfr_top,die_area_um2,111509
scfr_top,excepted_endpoints,1718
scfr_top,exceptions,12
scfr_top,hold_slack_ns,0.002932
scfr_top,max_delays_ns,8.727
scfr_top,period_ns,0.909
scfr_top,power_mw,541.568
scfr_top,setup_slack_ns,0.011833
scfr_top,synth_cells,17128
scfr_top,timed_endpoints,28558
scfr_top,wire_length_um,529169
