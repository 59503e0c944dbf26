name,figure,value
vsu_lane,bench_cycles,3021
vsu_lane,bench_slide_first_h0,9
vsu_lane,bench_slide_first_h1,10
vsu_lane,bench_slide_first_h2,11
vsu_lane,bench_slide_first_h3,12
vsu_lane,bench_slide_first_h4,13
vsu_lane,bench_slide_first_h5,14
vsu_lane,bench_slide_first_h6,15
vsu_lane,bench_slide_first_h7,16
vsu_lane,bench_slide_stream_h0,7
vsu_lane,bench_slide_stream_h1,8
vsu_lane,bench_slide_stream_h2,8
vsu_lane,bench_slide_stream_h3,11
vsu_lane,bench_slide_stream_h4,13
vsu_lane,bench_slide_stream_h5,17
vsu_lane,bench_slide_stream_h6,19
vsu_lane,bench_slide_stream_h7,23
vsu_lane,cell_area_um2,3340.03
vsu_lane,core_area_um2,7185.02
vsu_lane,die_area_um2,7579.27
vsu_lane,excepted_endpoints,0
vsu_lane,exceptions,2
vsu_lane,hold_slack_ns,0.006093
vsu_lane,period_ns,0.937
vsu_lane,power_mw,45.3834
vsu_lane,setup_slack_ns,0.033889
vsu_lane,synth_cells,18795
vsu_lane,timed_endpoints,17778
vsu_lane,wire_length_um,211864
