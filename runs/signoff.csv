name,figure,value
hdr_to_sdr,bench_cycles,36922
hdr_to_sdr,bench_frame_gap_cycles,2375
hdr_to_sdr,bench_input_stall_cycles,0
hdr_to_sdr,bench_latency_cycles,36
hdr_to_sdr,bench_latency_spread_cycles,0
hdr_to_sdr,cell_area_um2,11397.9
hdr_to_sdr,core_area_um2,28871.5
hdr_to_sdr,die_area_um2,29655.9
hdr_to_sdr,excepted_endpoints,0
hdr_to_sdr,exceptions,2
hdr_to_sdr,hold_slack_ns,0.00356
hdr_to_sdr,period_ns,1
hdr_to_sdr,power_mw,57.8446
hdr_to_sdr,setup_slack_ns,0.019557
hdr_to_sdr,synth_cells,72736
hdr_to_sdr,timed_endpoints,36464
hdr_to_sdr,wire_length_um,334725
hdr_to_sdr_eco,bench_cycles,36922
hdr_to_sdr_eco,bench_frame_gap_cycles,2375
hdr_to_sdr_eco,bench_input_stall_cycles,0
hdr_to_sdr_eco,bench_latency_cycles,36
hdr_to_sdr_eco,bench_latency_spread_cycles,0
hdr_to_sdr_eco,cell_area_um2,11397.9
hdr_to_sdr_eco,core_area_um2,28871.5
hdr_to_sdr_eco,die_area_um2,29655.9
hdr_to_sdr_eco,excepted_endpoints,0
hdr_to_sdr_eco,exceptions,2
hdr_to_sdr_eco,hold_slack_ns,0.006501
hdr_to_sdr_eco,period_ns,1
hdr_to_sdr_eco,power_mw,58.0247
hdr_to_sdr_eco,setup_slack_ns,0.014246
hdr_to_sdr_eco,synth_cells,72736
hdr_to_sdr_eco,timed_endpoints,36464
hdr_to_sdr_eco,wire_length_um,334725
