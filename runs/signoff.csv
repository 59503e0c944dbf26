name,figure,value
noyon_vsu,bench_cycles,3021
noyon_vsu,bench_slide_first_down_h0,9
noyon_vsu,bench_slide_first_down_h1,10
noyon_vsu,bench_slide_first_down_h2,11
noyon_vsu,bench_slide_first_down_h3,12
noyon_vsu,bench_slide_first_down_h4,13
noyon_vsu,bench_slide_first_down_h5,14
noyon_vsu,bench_slide_first_down_h6,15
noyon_vsu,bench_slide_first_down_h7,16
noyon_vsu,bench_slide_first_h0,9
noyon_vsu,bench_slide_first_h1,10
noyon_vsu,bench_slide_first_h2,11
noyon_vsu,bench_slide_first_h3,12
noyon_vsu,bench_slide_first_h4,13
noyon_vsu,bench_slide_first_h5,14
noyon_vsu,bench_slide_first_h6,15
noyon_vsu,bench_slide_first_h7,16
noyon_vsu,bench_slide_first_up_h0,9
noyon_vsu,bench_slide_first_up_h1,10
noyon_vsu,bench_slide_first_up_h2,11
noyon_vsu,bench_slide_first_up_h3,12
noyon_vsu,bench_slide_first_up_h4,13
noyon_vsu,bench_slide_first_up_h5,14
noyon_vsu,bench_slide_first_up_h6,15
noyon_vsu,bench_slide_first_up_h7,16
noyon_vsu,bench_slide_stream_down_h0,7
noyon_vsu,bench_slide_stream_down_h1,7
noyon_vsu,bench_slide_stream_down_h2,7
noyon_vsu,bench_slide_stream_down_h3,10
noyon_vsu,bench_slide_stream_down_h4,13
noyon_vsu,bench_slide_stream_down_h5,16
noyon_vsu,bench_slide_stream_down_h6,19
noyon_vsu,bench_slide_stream_down_h7,22
noyon_vsu,bench_slide_stream_h0,7
noyon_vsu,bench_slide_stream_h1,8
noyon_vsu,bench_slide_stream_h2,8
noyon_vsu,bench_slide_stream_h3,11
noyon_vsu,bench_slide_stream_h4,13
noyon_vsu,bench_slide_stream_h5,17
noyon_vsu,bench_slide_stream_h6,19
noyon_vsu,bench_slide_stream_h7,23
noyon_vsu,bench_slide_stream_up_h0,7
noyon_vsu,bench_slide_stream_up_h1,8
noyon_vsu,bench_slide_stream_up_h2,8
noyon_vsu,bench_slide_stream_up_h3,11
noyon_vsu,bench_slide_stream_up_h4,13
noyon_vsu,bench_slide_stream_up_h5,17
noyon_vsu,bench_slide_stream_up_h6,19
noyon_vsu,bench_slide_stream_up_h7,23
noyon_vsu,cell_area_um2,2045.46
noyon_vsu,core_area_um2,92786.5
noyon_vsu,die_area_um2,92936.7
noyon_vsu,excepted_endpoints,606
noyon_vsu,exceptions,16
noyon_vsu,hold_slack_ns,0.002819
noyon_vsu,max_delays_ns,10.937
noyon_vsu,period_ns,0.937
noyon_vsu,power_mw,370.64
noyon_vsu,setup_slack_ns,0.077169
noyon_vsu,synth_cells,7375
noyon_vsu,timed_endpoints,18946
noyon_vsu,wire_length_um,340435
vsu_lane,bench_cycles,3021
vsu_lane,bench_slide_first_down_h0,9
vsu_lane,bench_slide_first_down_h1,10
vsu_lane,bench_slide_first_down_h2,11
vsu_lane,bench_slide_first_down_h3,12
vsu_lane,bench_slide_first_down_h4,13
vsu_lane,bench_slide_first_down_h5,14
vsu_lane,bench_slide_first_down_h6,15
vsu_lane,bench_slide_first_down_h7,16
vsu_lane,bench_slide_first_h0,9
vsu_lane,bench_slide_first_h1,10
vsu_lane,bench_slide_first_h2,11
vsu_lane,bench_slide_first_h3,12
vsu_lane,bench_slide_first_h4,13
vsu_lane,bench_slide_first_h5,14
vsu_lane,bench_slide_first_h6,15
vsu_lane,bench_slide_first_h7,16
vsu_lane,bench_slide_first_up_h0,9
vsu_lane,bench_slide_first_up_h1,10
vsu_lane,bench_slide_first_up_h2,11
vsu_lane,bench_slide_first_up_h3,12
vsu_lane,bench_slide_first_up_h4,13
vsu_lane,bench_slide_first_up_h5,14
vsu_lane,bench_slide_first_up_h6,15
vsu_lane,bench_slide_first_up_h7,16
vsu_lane,bench_slide_stream_down_h0,7
vsu_lane,bench_slide_stream_down_h1,7
vsu_lane,bench_slide_stream_down_h2,7
vsu_lane,bench_slide_stream_down_h3,10
vsu_lane,bench_slide_stream_down_h4,13
vsu_lane,bench_slide_stream_down_h5,16
vsu_lane,bench_slide_stream_down_h6,19
vsu_lane,bench_slide_stream_down_h7,22
vsu_lane,bench_slide_stream_h0,7
vsu_lane,bench_slide_stream_h1,8
vsu_lane,bench_slide_stream_h2,8
vsu_lane,bench_slide_stream_h3,11
vsu_lane,bench_slide_stream_h4,13
vsu_lane,bench_slide_stream_h5,17
vsu_lane,bench_slide_stream_h6,19
vsu_lane,bench_slide_stream_h7,23
vsu_lane,bench_slide_stream_up_h0,7
vsu_lane,bench_slide_stream_up_h1,8
vsu_lane,bench_slide_stream_up_h2,8
vsu_lane,bench_slide_stream_up_h3,11
vsu_lane,bench_slide_stream_up_h4,13
vsu_lane,bench_slide_stream_up_h5,17
vsu_lane,bench_slide_stream_up_h6,19
vsu_lane,bench_slide_stream_up_h7,23
vsu_lane,cell_area_um2,3342.73
vsu_lane,core_area_um2,7185.02
vsu_lane,die_area_um2,7579.27
vsu_lane,excepted_endpoints,0
vsu_lane,exceptions,2
vsu_lane,hold_slack_ns,0.002483
vsu_lane,period_ns,0.937
vsu_lane,power_mw,45.6392
vsu_lane,setup_slack_ns,0.037674
vsu_lane,synth_cells,18811
vsu_lane,timed_endpoints,17778
vsu_lane,wire_length_um,213367
