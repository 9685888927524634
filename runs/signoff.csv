name,figure,value
toe_engine,bench_ack_latency_max,5
toe_engine,bench_crc_latency_max,8
toe_engine,bench_header_rate,1
toe_engine,bench_segment_rate,0.9981
toe_engine,cell_area_um2,16967.1
toe_engine,core_area_um2,42206.1
toe_engine,die_area_um2,44408
toe_engine,excepted_endpoints,270
toe_engine,exceptions,17
toe_engine,hold_slack_ns,0.010937
toe_engine,max_delays_ns,1.2
toe_engine,period_ns,1.2047
toe_engine,power_mw,89.9371
toe_engine,setup_slack_ns,0.03652
toe_engine,synth_cells,90300
toe_engine,timed_endpoints,188119
toe_engine,wire_length_um,909501
