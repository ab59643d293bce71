name,figure,value
trk,bench_rotation_2ms_cycles,18788
trk,bench_rotation_qms_cycles,2668
trk,cell_area_um2,675671
trk,core_area_um2,6.19689e+06
trk,die_area_um2,6.39312e+06
trk,excepted_endpoints,730
trk,exceptions,26
trk,hold_slack_ns,0.137908
trk,max_delays_ns,16
trk,period_ns,12.2189
trk,power_mw,74.3505
trk,setup_slack_ns,0.521326
trk,synth_cells,46870
trk,timed_endpoints,66017
trk,wire_length_um,4.49266e+06
trk-bypass,bench_rotation_2ms_cycles,18788
trk-bypass,bench_rotation_qms_cycles,2668
trk-bypass,cell_area_um2,658707
trk-bypass,core_area_um2,6.19689e+06
trk-bypass,die_area_um2,6.39312e+06
trk-bypass,excepted_endpoints,730
trk-bypass,exceptions,26
trk-bypass,hold_slack_ns,0.087846
trk-bypass,max_delays_ns,16
trk-bypass,period_ns,12.2189
trk-bypass,power_mw,74.3139
trk-bypass,setup_slack_ns,0.678688
trk-bypass,synth_cells,46964
trk-bypass,timed_endpoints,65870
trk-bypass,wire_length_um,4.24407e+06
