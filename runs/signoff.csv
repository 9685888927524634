name,figure,value
toe_engine,bench_ack_latency_max,5
toe_engine,bench_crc_latency_max,7
toe_engine,bench_fence_start_crc_latency_max,7
toe_engine,bench_fence_start_payload_wait_max,2
toe_engine,bench_fence_start_segment_rate,0.999
toe_engine,bench_header_rate,1
toe_engine,bench_padding_crc_latency_max,7
toe_engine,bench_padding_framed_beats,912
toe_engine,bench_padding_segment_beats,912
toe_engine,bench_reset_transfers,0
toe_engine,bench_segment_rate,0.9983
toe_engine,bench_serial_segment_rate,1
toe_engine,cell_area_um2,15192.4
toe_engine,core_area_um2,39892.6
toe_engine,die_area_um2,42034.1
toe_engine,excepted_endpoints,282
toe_engine,exceptions,17
toe_engine,hold_slack_ns,0.012031
toe_engine,max_delays_ns,1.2
toe_engine,period_ns,1.2047
toe_engine,power_mw,81.2699
toe_engine,setup_slack_ns,0.033673
toe_engine,synth_cells,75611
toe_engine,timed_endpoints,187559
toe_engine,wire_length_um,923107
toe_engine-eco,bench_ack_latency_max,5
toe_engine-eco,bench_crc_latency_max,7
toe_engine-eco,bench_fence_start_crc_latency_max,7
toe_engine-eco,bench_fence_start_payload_wait_max,2
toe_engine-eco,bench_fence_start_segment_rate,0.999
toe_engine-eco,bench_header_rate,1
toe_engine-eco,bench_padding_crc_latency_max,7
toe_engine-eco,bench_padding_framed_beats,912
toe_engine-eco,bench_padding_segment_beats,912
toe_engine-eco,bench_reset_transfers,0
toe_engine-eco,bench_segment_rate,0.9983
toe_engine-eco,bench_serial_segment_rate,1
toe_engine-eco,cell_area_um2,15192.4
toe_engine-eco,core_area_um2,39892.6
toe_engine-eco,die_area_um2,42034.1
toe_engine-eco,excepted_endpoints,282
toe_engine-eco,exceptions,17
toe_engine-eco,hold_slack_ns,0.012031
toe_engine-eco,max_delays_ns,1.2
toe_engine-eco,period_ns,1.2047
toe_engine-eco,power_mw,81.27
toe_engine-eco,setup_slack_ns,0.033072
toe_engine-eco,synth_cells,76235
toe_engine-eco,timed_endpoints,187559
toe_engine-eco,wire_length_um,923210
toe_engine_900mhz,bench_ack_latency_max,5
toe_engine_900mhz,bench_crc_latency_max,7
toe_engine_900mhz,bench_fence_start_crc_latency_max,7
toe_engine_900mhz,bench_fence_start_payload_wait_max,2
toe_engine_900mhz,bench_fence_start_segment_rate,1
toe_engine_900mhz,bench_header_rate,1
toe_engine_900mhz,bench_padding_crc_latency_max,7
toe_engine_900mhz,bench_padding_framed_beats,912
toe_engine_900mhz,bench_padding_segment_beats,912
toe_engine_900mhz,bench_reset_transfers,0
toe_engine_900mhz,bench_segment_rate,0.9983
toe_engine_900mhz,bench_serial_segment_rate,1
toe_engine_900mhz,cell_area_um2,15851.9
toe_engine_900mhz,core_area_um2,39892.6
toe_engine_900mhz,die_area_um2,42034.1
toe_engine_900mhz,excepted_endpoints,282
toe_engine_900mhz,exceptions,17
toe_engine_900mhz,hold_slack_ns,0.013711
toe_engine_900mhz,max_delays_ns,1.1
toe_engine_900mhz,period_ns,1.1111
toe_engine_900mhz,power_mw,89.165
toe_engine_900mhz,setup_slack_ns,0.029655
toe_engine_900mhz,synth_cells,78321
toe_engine_900mhz,timed_endpoints,191819
toe_engine_900mhz,wire_length_um,957463
