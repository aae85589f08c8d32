name,figure,value
sesia_fcp,bench_egress_gbps,204.8
sesia_fcp,bench_ingress_gbps,204.8
sesia_fcp,bench_slot_latency_cycles,2
sesia_fcp,cell_area_um2,8288.95
sesia_fcp,core_area_um2,26708.2
sesia_fcp,die_area_um2,27716
sesia_fcp,excepted_endpoints,18
sesia_fcp,exceptions,8
sesia_fcp,hold_slack_ns,0.003764
sesia_fcp,max_delays_ns,1.25
sesia_fcp,period_ns,1.25
sesia_fcp,power_mw,49.9269
sesia_fcp,setup_slack_ns,0.010244
sesia_fcp,synth_cells,52734
sesia_fcp,timed_endpoints,36999
sesia_fcp,wire_length_um,587128
