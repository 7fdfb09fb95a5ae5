name,figure,value
mos,bench_detection_cycles,6510
mos,bench_latency_cycles,6717
mos,bench_rotation_cycles,37
mos,cell_area_um2,593621
mos,core_area_um2,3.00748e+06
mos,die_area_um2,3.1186e+06
mos,excepted_endpoints,0
mos,exceptions,4
mos,hold_slack_ns,0.092498
mos,period_ns,13.333
mos,power_mw,99.7679
mos,setup_slack_ns,0.994722
mos,synth_cells,42134
mos,timed_endpoints,51018
mos,wire_length_um,2.97007e+06
mos_east,bench_detection_cycles,6510
mos_east,bench_latency_cycles,6717
mos_east,bench_rotation_cycles,37
mos_east,cell_area_um2,590688
mos_east,core_area_um2,2.85485e+06
mos_east,die_area_um2,2.96265e+06
mos_east,excepted_endpoints,0
mos_east,exceptions,4
mos_east,hold_slack_ns,0.113494
mos_east,period_ns,13.333
mos_east,power_mw,98.842
mos_east,setup_slack_ns,1.00148
mos_east,synth_cells,42134
mos_east,timed_endpoints,51018
mos_east,wire_length_um,2.7807e+06
mos_fast,bench_detection_cycles,6510
mos_fast,bench_latency_cycles,6717
mos_fast,bench_rotation_cycles,37
mos_fast,cell_area_um2,602993
mos_fast,core_area_um2,3.00748e+06
mos_fast,die_area_um2,3.1186e+06
mos_fast,excepted_endpoints,0
mos_fast,exceptions,4
mos_fast,hold_slack_ns,0.077775
mos_fast,period_ns,11.111
mos_fast,power_mw,110.149
mos_fast,setup_slack_ns,0.895924
mos_fast,synth_cells,43422
mos_fast,timed_endpoints,51280
mos_fast,wire_length_um,3.0329e+06
mos_lite,bench_detection_cycles,6510
mos_lite,bench_latency_cycles,6717
mos_lite,bench_rotation_cycles,37
mos_lite,cell_area_um2,575737
mos_lite,core_area_um2,2.51569e+06
mos_lite,die_area_um2,2.6158e+06
mos_lite,excepted_endpoints,0
mos_lite,exceptions,4
mos_lite,hold_slack_ns,0.095179
mos_lite,period_ns,13.333
mos_lite,power_mw,91.3114
mos_lite,setup_slack_ns,1.0729
mos_lite,synth_cells,41437
mos_lite,timed_endpoints,48942
mos_lite,wire_length_um,2.88816e+06
mos_lp,bench_detection_cycles,6510
mos_lp,bench_latency_cycles,6717
mos_lp,bench_rotation_cycles,37
mos_lp,cell_area_um2,597977
mos_lp,core_area_um2,3.00748e+06
mos_lp,die_area_um2,3.1186e+06
mos_lp,excepted_endpoints,0
mos_lp,exceptions,4
mos_lp,hold_slack_ns,0.042296
mos_lp,period_ns,13.333
mos_lp,power_mw,66.4964
mos_lp,setup_slack_ns,1.31006
mos_lp,synth_cells,42032
mos_lp,timed_endpoints,49068
mos_lp,wire_length_um,3.00715e+06
