name,figure,value
wge,array_excess_cycles,-1605
wge,bench_busy_cycles,11231
wge,bench_offset_stall_max,20
wge,bench_offsets,230
wge,bench_pairs,7316
wge,cell_area_um2,9482.42
wge,core_area_um2,41783.7
wge,die_area_um2,43583.7
wge,excepted_endpoints,428
wge,exceptions,28
wge,hold_slack_ns,0.012051
wge,max_delays_ns,1.25
wge,period_ns,1.25
wge,power_mw,75.3498
wge,setup_slack_ns,0.047526
wge,synth_cells,66498
wge,timed_endpoints,40494
wge,wire_length_um,478296
wge-1ghz,array_excess_cycles,-1971
wge-1ghz,bench_busy_cycles,10529
wge-1ghz,bench_offset_stall_max,20
wge-1ghz,bench_offsets,216
wge-1ghz,bench_pairs,7316
wge-1ghz,cell_area_um2,9755.27
wge-1ghz,core_area_um2,41783.7
wge-1ghz,die_area_um2,43583.7
wge-1ghz,excepted_endpoints,440
wge-1ghz,exceptions,28
wge-1ghz,hold_slack_ns,0.011778
wge-1ghz,max_delays_ns,1
wge-1ghz,period_ns,1
wge-1ghz,power_mw,94.6206
wge-1ghz,setup_slack_ns,0.035663
wge-1ghz,synth_cells,68651
wge-1ghz,timed_endpoints,40565
wge-1ghz,wire_length_um,515159
wge-d,array_excess_cycles,-1971
wge-d,bench_busy_cycles,10529
wge-d,bench_offset_stall_max,20
wge-d,bench_offsets,216
wge-d,bench_pairs,7316
wge-d,cell_area_um2,9328.56
wge-d,core_area_um2,40782.9
wge-d,die_area_um2,42561.5
wge-d,excepted_endpoints,440
wge-d,exceptions,28
wge-d,hold_slack_ns,0.011908
wge-d,max_delays_ns,1.25
wge-d,period_ns,1.25
wge-d,power_mw,74.8729
wge-d,setup_slack_ns,0.049819
wge-d,synth_cells,64555
wge-d,timed_endpoints,39906
wge-d,wire_length_um,478587
wge-eco-a,array_excess_cycles,-1605
wge-eco-a,bench_busy_cycles,11231
wge-eco-a,bench_offset_stall_max,20
wge-eco-a,bench_offsets,230
wge-eco-a,bench_pairs,7316
wge-eco-a,cell_area_um2,9506.1
wge-eco-a,core_area_um2,41783.7
wge-eco-a,die_area_um2,43583.7
wge-eco-a,eco_cells,264
wge-eco-a,excepted_endpoints,436
wge-eco-a,exceptions,28
wge-eco-a,hold_slack_ns,0.012051
wge-eco-a,max_delays_ns,1.25
wge-eco-a,period_ns,1.25
wge-eco-a,power_mw,75.2153
wge-eco-a,setup_slack_ns,0.047489
wge-eco-a,synth_cells,67203
wge-eco-a,timed_endpoints,40506
wge-eco-a,wire_length_um,480025
wge-eco-b,array_excess_cycles,-1507
wge-eco-b,bench_busy_cycles,10993
wge-eco-b,bench_offset_stall_max,20
wge-eco-b,bench_offsets,216
wge-eco-b,bench_pairs,7316
wge-eco-b,cell_area_um2,9521.12
wge-eco-b,core_area_um2,41783.7
wge-eco-b,die_area_um2,43583.7
wge-eco-b,eco_cells,471
wge-eco-b,excepted_endpoints,440
wge-eco-b,exceptions,28
wge-eco-b,hold_slack_ns,0.011761
wge-eco-b,max_delays_ns,1.25
wge-eco-b,period_ns,1.25
wge-eco-b,power_mw,75.232
wge-eco-b,setup_slack_ns,0.017406
wge-eco-b,synth_cells,67389
wge-eco-b,timed_endpoints,40542
wge-eco-b,wire_length_um,485044
wge-eco-c,array_excess_cycles,-1971
wge-eco-c,bench_busy_cycles,10529
wge-eco-c,bench_offset_stall_max,20
wge-eco-c,bench_offsets,216
wge-eco-c,bench_pairs,7316
wge-eco-c,cell_area_um2,9522.24
wge-eco-c,core_area_um2,41783.7
wge-eco-c,die_area_um2,43583.7
wge-eco-c,eco_cells,14
wge-eco-c,excepted_endpoints,440
wge-eco-c,exceptions,28
wge-eco-c,hold_slack_ns,0.011761
wge-eco-c,max_delays_ns,1.25
wge-eco-c,period_ns,1.25
wge-eco-c,power_mw,75.3391
wge-eco-c,setup_slack_ns,0.017005
wge-eco-c,synth_cells,67405
wge-eco-c,timed_endpoints,40546
wge-eco-c,wire_length_um,485517
