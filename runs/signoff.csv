name,figure,value
mos,bench_detection_cycles,6510
mos,bench_latency_cycles,6717
mos,bench_rotation_cycles,37
mos,cell_area_um2,603989
mos,core_area_um2,3.00748e+06
mos,die_area_um2,3.1186e+06
mos,excepted_endpoints,0
mos,exceptions,4
mos,hold_slack_ns,0.063154
mos,period_ns,13.333
mos,power_mw,99.1116
mos,setup_slack_ns,0.453324
mos,synth_cells,42284
mos,timed_endpoints,52586
mos,wire_length_um,3.01776e+06
mos_east,bench_detection_cycles,6510
mos_east,bench_latency_cycles,6717
mos_east,bench_rotation_cycles,37
mos_east,cell_area_um2,613186
mos_east,core_area_um2,2.85485e+06
mos_east,die_area_um2,2.96265e+06
mos_east,excepted_endpoints,0
mos_east,exceptions,4
mos_east,hold_slack_ns,0.087595
mos_east,period_ns,13.333
mos_east,power_mw,99.4905
mos_east,setup_slack_ns,0.512062
mos_east,synth_cells,42284
mos_east,timed_endpoints,52586
mos_east,wire_length_um,2.84842e+06
mos_fast,bench_detection_cycles,6510
mos_fast,bench_latency_cycles,6717
mos_fast,bench_rotation_cycles,37
mos_fast,cell_area_um2,620645
mos_fast,core_area_um2,3.00748e+06
mos_fast,die_area_um2,3.1186e+06
mos_fast,excepted_endpoints,0
mos_fast,exceptions,4
mos_fast,hold_slack_ns,0.065206
mos_fast,period_ns,11.111
mos_fast,power_mw,110.974
mos_fast,setup_slack_ns,0.419828
mos_fast,synth_cells,43543
mos_fast,timed_endpoints,52842
mos_fast,wire_length_um,3.03619e+06
mos_lite,bench_detection_cycles,6510
mos_lite,bench_latency_cycles,6717
mos_lite,bench_rotation_cycles,37
mos_lite,cell_area_um2,592535
mos_lite,core_area_um2,2.51569e+06
mos_lite,die_area_um2,2.6158e+06
mos_lite,excepted_endpoints,0
mos_lite,exceptions,4
mos_lite,hold_slack_ns,0.095086
mos_lite,period_ns,13.333
mos_lite,power_mw,91.6422
mos_lite,setup_slack_ns,1.151
mos_lite,synth_cells,41779
mos_lite,timed_endpoints,50504
mos_lite,wire_length_um,2.97077e+06
mos_lp,bench_detection_cycles,6510
mos_lp,bench_latency_cycles,6717
mos_lp,bench_rotation_cycles,37
mos_lp,cell_area_um2,610252
mos_lp,core_area_um2,3.00748e+06
mos_lp,die_area_um2,3.1186e+06
mos_lp,excepted_endpoints,0
mos_lp,exceptions,4
mos_lp,hold_slack_ns,0.092217
mos_lp,period_ns,13.333
mos_lp,power_mw,66.6702
mos_lp,setup_slack_ns,0.538243
mos_lp,synth_cells,42406
mos_lp,timed_endpoints,50630
mos_lp,wire_length_um,3.00234e+06
