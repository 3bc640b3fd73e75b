name,figure,value
pca_tile,bench_angle_latency,21
pca_tile,bench_frame_cycles,699112
pca_tile,bench_pixel_cycles,36
pca_tile,bench_rotate_latency,7
pca_tile,cell_area_um2,335209
pca_tile,core_area_um2,526243
pca_tile,die_area_um2,535834
pca_tile,excepted_endpoints,0
pca_tile,exceptions,2
pca_tile,hold_slack_ns,0.098992
pca_tile,period_ns,7.5
pca_tile,power_mw,16.4516
pca_tile,setup_slack_ns,0.241181
pca_tile,synth_cells,15954
pca_tile,timed_endpoints,14127
pca_tile,wire_length_um,1.02131e+06
pca_tile_spare,bench_angle_latency,21
pca_tile_spare,bench_frame_cycles,699112
pca_tile_spare,bench_pixel_cycles,36
pca_tile_spare,bench_rotate_latency,7
pca_tile_spare,cell_area_um2,334080
pca_tile_spare,core_area_um2,526243
pca_tile_spare,die_area_um2,535834
pca_tile_spare,excepted_endpoints,0
pca_tile_spare,exceptions,2
pca_tile_spare,hold_slack_ns,0.08611
pca_tile_spare,period_ns,7.5
pca_tile_spare,power_mw,17.5572
pca_tile_spare,setup_slack_ns,0.20987
pca_tile_spare,synth_cells,15891
pca_tile_spare,timed_endpoints,14118
pca_tile_spare,wire_length_um,1.01318e+06
pca_top,bench_angle_latency,21
pca_top,bench_frame_cycles,699112
pca_top,bench_pixel_cycles,36
pca_top,bench_rotate_latency,7
pca_top,cell_area_um2,924009
pca_top,core_area_um2,7.76888e+06
pca_top,die_area_um2,7.86702e+06
pca_top,die_aspect,4.00017
pca_top,excepted_endpoints,11738
pca_top,exceptions,14
pca_top,hold_slack_ns,0.087469
pca_top,max_delays_ns,17.5
pca_top,period_ns,7.5
pca_top,power_mw,105.144
pca_top,setup_slack_ns,0.352471
pca_top,synth_cells,36329
pca_top,timed_endpoints,44152
pca_top,wire_length_um,8.00618e+06
pca_top_eco,bench_angle_latency,21
pca_top_eco,bench_frame_cycles,699112
pca_top_eco,bench_pixel_cycles,36
pca_top_eco,bench_rotate_latency,7
pca_top_eco,cell_area_um2,883317
pca_top_eco,core_area_um2,7.76888e+06
pca_top_eco,die_area_um2,7.86702e+06
pca_top_eco,die_aspect,4.00017
pca_top_eco,excepted_endpoints,11475
pca_top_eco,exceptions,14
pca_top_eco,hold_slack_ns,0.066849
pca_top_eco,max_delays_ns,17.5
pca_top_eco,period_ns,7.5
pca_top_eco,power_mw,119.197
pca_top_eco,setup_slack_ns,0.147457
pca_top_eco,synth_cells,35366
pca_top_eco,timed_endpoints,43198
pca_top_eco,wire_length_um,7.94581e+06
pca_top_metal,bench_angle_latency,21
pca_top_metal,bench_frame_cycles,699112
pca_top_metal,bench_pixel_cycles,36
pca_top_metal,bench_rotate_latency,7
pca_top_metal,cell_area_um2,895566
pca_top_metal,core_area_um2,7.76888e+06
pca_top_metal,die_area_um2,7.86702e+06
pca_top_metal,die_aspect,4.00017
pca_top_metal,excepted_endpoints,11496
pca_top_metal,exceptions,14
pca_top_metal,hold_slack_ns,0.066648
pca_top_metal,max_delays_ns,17.5
pca_top_metal,period_ns,7.5
pca_top_metal,power_mw,121.542
pca_top_metal,setup_slack_ns,0.160519
pca_top_metal,synth_cells,35345
pca_top_metal,timed_endpoints,43237
pca_top_metal,wire_length_um,7.96599e+06
pca_top_spare,bench_angle_latency,21
pca_top_spare,bench_frame_cycles,699112
pca_top_spare,bench_pixel_cycles,36
pca_top_spare,bench_rotate_latency,7
pca_top_spare,cell_area_um2,895566
pca_top_spare,core_area_um2,7.76888e+06
pca_top_spare,die_area_um2,7.86702e+06
pca_top_spare,die_aspect,4.00017
pca_top_spare,excepted_endpoints,11475
pca_top_spare,exceptions,14
pca_top_spare,hold_slack_ns,0.066583
pca_top_spare,max_delays_ns,17.5
pca_top_spare,period_ns,7.5
pca_top_spare,power_mw,121.539
pca_top_spare,setup_slack_ns,0.160519
pca_top_spare,synth_cells,35366
pca_top_spare,timed_endpoints,43198
pca_top_spare,wire_length_um,7.96026e+06
