name,figure,value
view_renderer,bench_line_cycles,7704
view_renderer,cell_area_um2,9349.48
view_renderer,core_area_um2,61139.9
view_renderer,die_area_um2,63872.1
view_renderer,die_aspect_ratio,1.6
view_renderer,excepted_endpoints,1516
view_renderer,exceptions,34
view_renderer,hold_slack_ns,0.005883
view_renderer,max_delays_ns,37.696
view_renderer,period_ns,0.962
view_renderer,power_mw,70.9038
view_renderer,setup_slack_ns,0.023971
view_renderer,synth_cells,50054
view_renderer,timed_endpoints,56313
view_renderer,wire_length_um,506775
view_renderer_1188,bench_line_cycles,7705
view_renderer_1188,cell_area_um2,9519.27
view_renderer_1188,core_area_um2,61139.9
view_renderer_1188,die_area_um2,63872.1
view_renderer_1188,die_aspect_ratio,1.6
view_renderer_1188,excepted_endpoints,1540
view_renderer_1188,exceptions,38
view_renderer_1188,hold_slack_ns,0.00742
view_renderer_1188,max_delays_ns,37.5757
view_renderer_1188,period_ns,0.84175
view_renderer_1188,power_mw,81.4984
view_renderer_1188,setup_slack_ns,0.058985
view_renderer_1188,synth_cells,50174
view_renderer_1188,timed_endpoints,56541
view_renderer_1188,wire_length_um,516129
view_renderer_1_2,bench_line_cycles,7704
view_renderer_1_2,cell_area_um2,9359.31
view_renderer_1_2,core_area_um2,61139.9
view_renderer_1_2,die_area_um2,63872.1
view_renderer_1_2,die_aspect_ratio,1.6
view_renderer_1_2,excepted_endpoints,1536
view_renderer_1_2,exceptions,38
view_renderer_1_2,hold_slack_ns,0.005819
view_renderer_1_2,max_delays_ns,37.696
view_renderer_1_2,period_ns,0.962
view_renderer_1_2,power_mw,70.948
view_renderer_1_2,setup_slack_ns,0.023928
view_renderer_1_2,synth_cells,50126
view_renderer_1_2,timed_endpoints,56377
view_renderer_1_2,wire_length_um,508127
view_renderer_1_3,bench_line_cycles,7704
view_renderer_1_3,cell_area_um2,9364.75
view_renderer_1_3,core_area_um2,61139.9
view_renderer_1_3,die_area_um2,63872.1
view_renderer_1_3,die_aspect_ratio,1.6
view_renderer_1_3,excepted_endpoints,1540
view_renderer_1_3,exceptions,38
view_renderer_1_3,hold_slack_ns,0.005819
view_renderer_1_3,max_delays_ns,37.696
view_renderer_1_3,period_ns,0.962
view_renderer_1_3,power_mw,70.9506
view_renderer_1_3,setup_slack_ns,0.023917
view_renderer_1_3,synth_cells,50156
view_renderer_1_3,timed_endpoints,56413
view_renderer_1_3,wire_length_um,508799
view_renderer_1_4,bench_line_cycles,7704
view_renderer_1_4,cell_area_um2,9383.1
view_renderer_1_4,core_area_um2,61139.9
view_renderer_1_4,die_area_um2,63872.1
view_renderer_1_4,die_aspect_ratio,1.6
view_renderer_1_4,excepted_endpoints,1540
view_renderer_1_4,exceptions,38
view_renderer_1_4,hold_slack_ns,0.004178
view_renderer_1_4,max_delays_ns,37.696
view_renderer_1_4,period_ns,0.962
view_renderer_1_4,power_mw,70.9538
view_renderer_1_4,setup_slack_ns,0.023917
view_renderer_1_4,synth_cells,50265
view_renderer_1_4,timed_endpoints,56541
view_renderer_1_4,wire_length_um,509998
view_renderer_eco,bench_line_cycles,7704
view_renderer_eco,cell_area_um2,9354.54
view_renderer_eco,core_area_um2,61139.9
view_renderer_eco,die_area_um2,63872.1
view_renderer_eco,die_aspect_ratio,1.6
view_renderer_eco,excepted_endpoints,1528
view_renderer_eco,exceptions,38
view_renderer_eco,hold_slack_ns,0.005883
view_renderer_eco,max_delays_ns,37.696
view_renderer_eco,period_ns,0.962
view_renderer_eco,power_mw,70.9056
view_renderer_eco,setup_slack_ns,0.023928
view_renderer_eco,synth_cells,50092
view_renderer_eco,timed_endpoints,56345
view_renderer_eco,wire_length_um,507675
