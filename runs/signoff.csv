name,figure,value
pca_tile,bench_angle_latency,21
pca_tile,bench_frame_cycles,699112
pca_tile,bench_pixel_cycles,36
pca_tile,bench_rotate_latency,7
pca_tile,cell_area_um2,333634
pca_tile,core_area_um2,526243
pca_tile,die_area_um2,535834
pca_tile,excepted_endpoints,0
pca_tile,exceptions,4
pca_tile,hold_slack_ns,0.078205
pca_tile,period_ns,7.5
pca_tile,power_mw,17.2877
pca_tile,setup_slack_ns,0.970575
pca_tile,synth_cells,15915
pca_tile,timed_endpoints,11308
pca_tile,wire_length_um,991256
pca_top,bench_angle_latency,21
pca_top,bench_frame_cycles,699112
pca_top,bench_pixel_cycles,36
pca_top,bench_rotate_latency,7
pca_top,cell_area_um2,885055
pca_top,core_area_um2,7.76888e+06
pca_top,die_area_um2,7.86702e+06
pca_top,die_aspect,4.00017
pca_top,excepted_endpoints,2806
pca_top,exceptions,16
pca_top,hold_slack_ns,0.069912
pca_top,max_delays_ns,17.5
pca_top,period_ns,7.5
pca_top,power_mw,119.264
pca_top,setup_slack_ns,0.299528
pca_top,synth_cells,35595
pca_top,timed_endpoints,35790
pca_top,wire_length_um,7.72945e+06
