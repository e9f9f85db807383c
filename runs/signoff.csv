name,figure,value
fowler_dnr,bench_backpressure_input_pixels,12288
fowler_dnr,bench_backpressure_longest_stall_cycles,447
fowler_dnr,bench_backpressure_model_input_pixels,12288
fowler_dnr,bench_backpressure_model_output_pixels,11520
fowler_dnr,bench_backpressure_output_pixels,11520
fowler_dnr,bench_backpressure_tready_low_percent,50.26
fowler_dnr,bench_cycles,29547
fowler_dnr,bench_input_cycles,24576
fowler_dnr,bench_input_pixels,24576
fowler_dnr,cell_area_um2,13667.6
fowler_dnr,core_area_um2,31653.6
fowler_dnr,die_area_um2,33243
fowler_dnr,excepted_endpoints,0
fowler_dnr,exceptions,1
fowler_dnr,hold_slack_ns,0.011618
fowler_dnr,input_pixels_per_cycle,1
fowler_dnr,period_ns,0.94118
fowler_dnr,power_mw,82.3188
fowler_dnr,setup_slack_ns,0.035729
fowler_dnr,synth_cells,89666
fowler_dnr,timed_endpoints,46828
fowler_dnr,wire_length_um,452491
