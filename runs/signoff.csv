name,figure,value
vsu,bench_slot_cycles,2
vsu,bench_steady_end_ns,143322
vsu,bench_steady_start_ns,33498.2
vsu,bench_vertex_cycles,10
vsu,cell_area_um2,242018
vsu,core_area_um2,4.76651e+06
vsu,die_area_um2,4.86e+06
vsu,excepted_endpoints,339
vsu,exceptions,13
vsu,hold_slack_ns,0.058504
vsu,max_delays_ns,57
vsu,period_ns,12
vsu,power_mw,77.1847
vsu,setup_slack_ns,0.435285
vsu,synth_cells,15559
vsu,timed_endpoints,19181
vsu,wire_length_um,3.47688e+06
vsu-bin91,bench_slot_cycles,2
vsu-bin91,bench_steady_end_ns,132457
vsu-bin91,bench_steady_start_ns,31785.2
vsu-bin91,bench_vertex_cycles,10
vsu-bin91,cell_area_um2,244984
vsu-bin91,core_area_um2,3.59747e+06
vsu-bin91,die_area_um2,3.67778e+06
vsu-bin91,excepted_endpoints,339
vsu-bin91,exceptions,13
vsu-bin91,hold_slack_ns,0.088799
vsu-bin91,max_delays_ns,54
vsu-bin91,period_ns,11
vsu-bin91,power_mw,80.389
vsu-bin91,setup_slack_ns,0.277799
vsu-bin91,synth_cells,14786
vsu-bin91,timed_endpoints,19181
vsu-bin91,wire_length_um,3.32314e+06
vsu-compact,bench_slot_cycles,2
vsu-compact,bench_steady_end_ns,143322
vsu-compact,bench_steady_start_ns,33498.2
vsu-compact,bench_vertex_cycles,10
vsu-compact,cell_area_um2,240980
vsu-compact,core_area_um2,3.59747e+06
vsu-compact,die_area_um2,3.67778e+06
vsu-compact,excepted_endpoints,339
vsu-compact,exceptions,13
vsu-compact,hold_slack_ns,0.082861
vsu-compact,max_delays_ns,57
vsu-compact,period_ns,12
vsu-compact,power_mw,76.365
vsu-compact,setup_slack_ns,0.387213
vsu-compact,synth_cells,15554
vsu-compact,timed_endpoints,19181
vsu-compact,wire_length_um,3.35577e+06
vsu-cr1,bench_slot_cycles,2
vsu-cr1,bench_steady_end_ns,143322
vsu-cr1,bench_steady_start_ns,33498.2
vsu-cr1,bench_vertex_cycles,10
vsu-cr1,cell_area_um2,240980
vsu-cr1,core_area_um2,3.59747e+06
vsu-cr1,die_area_um2,3.67778e+06
vsu-cr1,excepted_endpoints,339
vsu-cr1,exceptions,13
vsu-cr1,hold_slack_ns,0.082738
vsu-cr1,max_delays_ns,57
vsu-cr1,period_ns,12
vsu-cr1,power_mw,76.3655
vsu-cr1,setup_slack_ns,0.386944
vsu-cr1,synth_cells,15696
vsu-cr1,timed_endpoints,19181
vsu-cr1,wire_length_um,3.35603e+06
vsu-im512,bench_slot_cycles,2
vsu-im512,bench_steady_end_ns,132457
vsu-im512,bench_steady_start_ns,31785.2
vsu-im512,bench_vertex_cycles,10
vsu-im512,cell_area_um2,254334
vsu-im512,core_area_um2,3.59747e+06
vsu-im512,die_area_um2,3.67778e+06
vsu-im512,excepted_endpoints,339
vsu-im512,exceptions,13
vsu-im512,hold_slack_ns,0.093587
vsu-im512,max_delays_ns,54
vsu-im512,period_ns,11
vsu-im512,power_mw,71.0322
vsu-im512,setup_slack_ns,0.120638
vsu-im512,synth_cells,15129
vsu-im512,timed_endpoints,19285
vsu-im512,wire_length_um,3.55431e+06
vsu-im512b,bench_slot_cycles,2
vsu-im512b,bench_steady_end_ns,132457
vsu-im512b,bench_steady_start_ns,31785.2
vsu-im512b,bench_vertex_cycles,10
vsu-im512b,cell_area_um2,247858
vsu-im512b,core_area_um2,3.59747e+06
vsu-im512b,die_area_um2,3.67778e+06
vsu-im512b,excepted_endpoints,339
vsu-im512b,exceptions,13
vsu-im512b,hold_slack_ns,0.093594
vsu-im512b,max_delays_ns,54
vsu-im512b,period_ns,11
vsu-im512b,power_mw,70.3258
vsu-im512b,setup_slack_ns,0.221543
vsu-im512b,synth_cells,15129
vsu-im512b,timed_endpoints,19285
vsu-im512b,wire_length_um,3.54628e+06
vsu-lp91,bench_slot_cycles,2
vsu-lp91,bench_steady_end_ns,132457
vsu-lp91,bench_steady_start_ns,31785.2
vsu-lp91,bench_vertex_cycles,10
vsu-lp91,cell_area_um2,245352
vsu-lp91,core_area_um2,3.59747e+06
vsu-lp91,die_area_um2,3.67778e+06
vsu-lp91,excepted_endpoints,339
vsu-lp91,exceptions,13
vsu-lp91,hold_slack_ns,0.104264
vsu-lp91,max_delays_ns,54
vsu-lp91,period_ns,11
vsu-lp91,power_mw,62.9846
vsu-lp91,setup_slack_ns,0.581629
vsu-lp91,synth_cells,14885
vsu-lp91,timed_endpoints,19211
vsu-lp91,wire_length_um,3.26719e+06
vsu-wide83,bench_slot_cycles,2
vsu-wide83,bench_steady_end_ns,143322
vsu-wide83,bench_steady_start_ns,33498.2
vsu-wide83,bench_vertex_cycles,10
vsu-wide83,cell_area_um2,254684
vsu-wide83,core_area_um2,3.59747e+06
vsu-wide83,die_area_um2,3.67778e+06
vsu-wide83,excepted_endpoints,339
vsu-wide83,exceptions,13
vsu-wide83,hold_slack_ns,0.133084
vsu-wide83,max_delays_ns,57
vsu-wide83,period_ns,12
vsu-wide83,power_mw,60.4651
vsu-wide83,setup_slack_ns,0.237174
vsu-wide83,synth_cells,15155
vsu-wide83,timed_endpoints,19211
vsu-wide83,wire_length_um,3.34335e+06
vsu_lane,bench_slot_cycles,2
vsu_lane,bench_steady_end_ns,143322
vsu_lane,bench_steady_start_ns,33498.2
vsu_lane,bench_vertex_cycles,10
vsu_lane,cell_area_um2,50631.1
vsu_lane,core_area_um2,108560
vsu_lane,die_area_um2,112837
vsu_lane,excepted_endpoints,0
vsu_lane,exceptions,4
vsu_lane,hold_slack_ns,0.081346
vsu_lane,period_ns,12
vsu_lane,power_mw,1.85781
vsu_lane,setup_slack_ns,0.77847
vsu_lane,synth_cells,4820
vsu_lane,timed_endpoints,2374
vsu_lane,wire_length_um,175305
vsu_lane-bin91,bench_slot_cycles,2
vsu_lane-bin91,bench_steady_end_ns,132457
vsu_lane-bin91,bench_steady_start_ns,31785.2
vsu_lane-bin91,bench_vertex_cycles,10
vsu_lane-bin91,cell_area_um2,51062.7
vsu_lane-bin91,core_area_um2,110306
vsu_lane-bin91,die_area_um2,114295
vsu_lane-bin91,excepted_endpoints,0
vsu_lane-bin91,exceptions,4
vsu_lane-bin91,hold_slack_ns,0.141324
vsu_lane-bin91,period_ns,11
vsu_lane-bin91,power_mw,2.09993
vsu_lane-bin91,setup_slack_ns,0.113721
vsu_lane-bin91,synth_cells,4724
vsu_lane-bin91,timed_endpoints,2374
vsu_lane-bin91,wire_length_um,180272
vsu_lane-compact,bench_slot_cycles,2
vsu_lane-compact,bench_steady_end_ns,143322
vsu_lane-compact,bench_steady_start_ns,33498.2
vsu_lane-compact,bench_vertex_cycles,10
vsu_lane-compact,cell_area_um2,50487.2
vsu_lane-compact,core_area_um2,109322
vsu_lane-compact,die_area_um2,113306
vsu_lane-compact,excepted_endpoints,0
vsu_lane-compact,exceptions,4
vsu_lane-compact,hold_slack_ns,0.088384
vsu_lane-compact,period_ns,12
vsu_lane-compact,power_mw,1.84595
vsu_lane-compact,setup_slack_ns,0.679637
vsu_lane-compact,synth_cells,4820
vsu_lane-compact,timed_endpoints,2374
vsu_lane-compact,wire_length_um,173906
vsu_lane-im512,bench_slot_cycles,2
vsu_lane-im512,bench_steady_end_ns,132457
vsu_lane-im512,bench_steady_start_ns,31785.2
vsu_lane-im512,bench_vertex_cycles,10
vsu_lane-im512,cell_area_um2,51062.7
vsu_lane-im512,core_area_um2,110306
vsu_lane-im512,die_area_um2,114295
vsu_lane-im512,excepted_endpoints,0
vsu_lane-im512,exceptions,4
vsu_lane-im512,hold_slack_ns,0.141324
vsu_lane-im512,period_ns,11
vsu_lane-im512,power_mw,2.09993
vsu_lane-im512,setup_slack_ns,0.113721
vsu_lane-im512,synth_cells,4724
vsu_lane-im512,timed_endpoints,2374
vsu_lane-im512,wire_length_um,180272
vsu_lane-im512b,bench_slot_cycles,2
vsu_lane-im512b,bench_steady_end_ns,132457
vsu_lane-im512b,bench_steady_start_ns,31785.2
vsu_lane-im512b,bench_vertex_cycles,10
vsu_lane-im512b,cell_area_um2,51062.7
vsu_lane-im512b,core_area_um2,110306
vsu_lane-im512b,die_area_um2,114295
vsu_lane-im512b,excepted_endpoints,0
vsu_lane-im512b,exceptions,4
vsu_lane-im512b,hold_slack_ns,0.141324
vsu_lane-im512b,period_ns,11
vsu_lane-im512b,power_mw,2.09993
vsu_lane-im512b,setup_slack_ns,0.113721
vsu_lane-im512b,synth_cells,4724
vsu_lane-im512b,timed_endpoints,2374
vsu_lane-im512b,wire_length_um,180272
vsu_lane-lp91,bench_slot_cycles,2
vsu_lane-lp91,bench_steady_end_ns,132457
vsu_lane-lp91,bench_steady_start_ns,31785.2
vsu_lane-lp91,bench_vertex_cycles,10
vsu_lane-lp91,cell_area_um2,51062.7
vsu_lane-lp91,core_area_um2,110306
vsu_lane-lp91,die_area_um2,114295
vsu_lane-lp91,excepted_endpoints,0
vsu_lane-lp91,exceptions,4
vsu_lane-lp91,hold_slack_ns,0.141324
vsu_lane-lp91,period_ns,11
vsu_lane-lp91,power_mw,2.09993
vsu_lane-lp91,setup_slack_ns,0.113721
vsu_lane-lp91,synth_cells,4724
vsu_lane-lp91,timed_endpoints,2374
vsu_lane-lp91,wire_length_um,180272
vsu_lane-wide83,bench_slot_cycles,2
vsu_lane-wide83,bench_steady_end_ns,143322
vsu_lane-wide83,bench_steady_start_ns,33498.2
vsu_lane-wide83,bench_vertex_cycles,10
vsu_lane-wide83,cell_area_um2,51276.7
vsu_lane-wide83,core_area_um2,110506
vsu_lane-wide83,die_area_um2,114500
vsu_lane-wide83,excepted_endpoints,0
vsu_lane-wide83,exceptions,4
vsu_lane-wide83,hold_slack_ns,0.136694
vsu_lane-wide83,period_ns,12
vsu_lane-wide83,power_mw,1.87822
vsu_lane-wide83,setup_slack_ns,0.273264
vsu_lane-wide83,synth_cells,4616
vsu_lane-wide83,timed_endpoints,2374
vsu_lane-wide83,wire_length_um,174241
