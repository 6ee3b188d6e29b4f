name,figure,value
ulmac,bench_cycles,43324
ulmac,bench_payload_bytes_per_cycle,9.85
ulmac,bench_peak_outstanding_reads,24
ulmac,cell_area_um2,15236
ulmac,core_area_um2,55285.5
ulmac,die_area_um2,57364.5
ulmac,excepted_endpoints,164
ulmac,exceptions,16
ulmac,hold_slack_ns,0.001086
ulmac,max_delays_ns,10.909
ulmac,period_ns,0.909
ulmac,power_mw,67.5941
ulmac,setup_slack_ns,0.002381
ulmac,synth_cells,94310
ulmac,throughput_margin_bytes_per_cycle,0.85
ulmac,timed_endpoints,75398
ulmac,wire_length_um,863607
