name,figure,value
fusion_blender,bench_cycles_per_kpixel,1353
fusion_blender,cell_area_um2,919337
fusion_blender,core_area_um2,4.38368e+06
fusion_blender,die_area_um2,4.61435e+06
fusion_blender,excepted_endpoints,3708
fusion_blender,exceptions,16
fusion_blender,hold_slack_ns,0.060752
fusion_blender,max_delays_ns,48.333
fusion_blender,period_ns,8.333
fusion_blender,power_mw,63.6391
fusion_blender,setup_slack_ns,1.01259
fusion_blender,synth_cells,44246
fusion_blender,timed_endpoints,33887
fusion_blender,wire_length_um,2.75903e+06
fusion_blender_133,bench_cycles_per_kpixel,1353
fusion_blender_133,cell_area_um2,919337
fusion_blender_133,core_area_um2,4.38368e+06
fusion_blender_133,die_area_um2,4.61435e+06
fusion_blender_133,excepted_endpoints,3708
fusion_blender_133,exceptions,16
fusion_blender_133,hold_slack_ns,0.060752
fusion_blender_133,max_delays_ns,47.5
fusion_blender_133,period_ns,7.5
fusion_blender_133,power_mw,70.672
fusion_blender_133,setup_slack_ns,0.179583
fusion_blender_133,synth_cells,44246
fusion_blender_133,timed_endpoints,33887
fusion_blender_133,wire_length_um,2.75903e+06
fusion_blender_eco1,bench_cycles_per_kpixel,1353
fusion_blender_eco1,cell_area_um2,920882
fusion_blender_eco1,core_area_um2,4.38368e+06
fusion_blender_eco1,die_area_um2,4.61435e+06
fusion_blender_eco1,excepted_endpoints,3708
fusion_blender_eco1,exceptions,16
fusion_blender_eco1,hold_slack_ns,0.060752
fusion_blender_eco1,max_delays_ns,48.333
fusion_blender_eco1,period_ns,8.333
fusion_blender_eco1,power_mw,63.6446
fusion_blender_eco1,setup_slack_ns,1.01259
fusion_blender_eco1,synth_cells,44354
fusion_blender_eco1,timed_endpoints,33897
fusion_blender_eco1,wire_length_um,2.77446e+06
fusion_blender_eco1_133,bench_cycles_per_kpixel,1353
fusion_blender_eco1_133,cell_area_um2,920882
fusion_blender_eco1_133,core_area_um2,4.38368e+06
fusion_blender_eco1_133,die_area_um2,4.61435e+06
fusion_blender_eco1_133,excepted_endpoints,3708
fusion_blender_eco1_133,exceptions,16
fusion_blender_eco1_133,hold_slack_ns,0.060752
fusion_blender_eco1_133,max_delays_ns,47.5
fusion_blender_eco1_133,period_ns,7.5
fusion_blender_eco1_133,power_mw,70.6776
fusion_blender_eco1_133,setup_slack_ns,0.179583
fusion_blender_eco1_133,synth_cells,44354
fusion_blender_eco1_133,timed_endpoints,33897
fusion_blender_eco1_133,wire_length_um,2.77446e+06
fusion_blender_eco2,bench_cycles_per_kpixel,1353
fusion_blender_eco2,cell_area_um2,941285
fusion_blender_eco2,core_area_um2,4.38368e+06
fusion_blender_eco2,die_area_um2,4.61435e+06
fusion_blender_eco2,excepted_endpoints,3708
fusion_blender_eco2,exceptions,16
fusion_blender_eco2,hold_slack_ns,0.060853
fusion_blender_eco2,max_delays_ns,48.333
fusion_blender_eco2,period_ns,8.333
fusion_blender_eco2,power_mw,63.6521
fusion_blender_eco2,setup_slack_ns,1.01242
fusion_blender_eco2,synth_cells,44354
fusion_blender_eco2,timed_endpoints,33897
fusion_blender_eco2,wire_length_um,2.79192e+06
fusion_blender_eco2_133,bench_cycles_per_kpixel,1353
fusion_blender_eco2_133,cell_area_um2,941285
fusion_blender_eco2_133,core_area_um2,4.38368e+06
fusion_blender_eco2_133,die_area_um2,4.61435e+06
fusion_blender_eco2_133,excepted_endpoints,3708
fusion_blender_eco2_133,exceptions,16
fusion_blender_eco2_133,hold_slack_ns,0.060853
fusion_blender_eco2_133,max_delays_ns,47.5
fusion_blender_eco2_133,period_ns,7.5
fusion_blender_eco2_133,power_mw,70.6859
fusion_blender_eco2_133,setup_slack_ns,0.179416
fusion_blender_eco2_133,synth_cells,44354
fusion_blender_eco2_133,timed_endpoints,33897
fusion_blender_eco2_133,wire_length_um,2.79192e+06
fusion_blender_eco3,bench_cycles_per_kpixel,1353
fusion_blender_eco3,cell_area_um2,941285
fusion_blender_eco3,core_area_um2,4.38368e+06
fusion_blender_eco3,die_area_um2,4.61435e+06
fusion_blender_eco3,excepted_endpoints,3708
fusion_blender_eco3,exceptions,16
fusion_blender_eco3,hold_slack_ns,0.060845
fusion_blender_eco3,max_delays_ns,48.333
fusion_blender_eco3,period_ns,8.333
fusion_blender_eco3,power_mw,63.6535
fusion_blender_eco3,setup_slack_ns,1.01241
fusion_blender_eco3,synth_cells,44326
fusion_blender_eco3,timed_endpoints,33897
fusion_blender_eco3,wire_length_um,2.80079e+06
fusion_blender_eco3_133,bench_cycles_per_kpixel,1353
fusion_blender_eco3_133,cell_area_um2,941285
fusion_blender_eco3_133,core_area_um2,4.38368e+06
fusion_blender_eco3_133,die_area_um2,4.61435e+06
fusion_blender_eco3_133,excepted_endpoints,3708
fusion_blender_eco3_133,exceptions,16
fusion_blender_eco3_133,hold_slack_ns,0.060845
fusion_blender_eco3_133,max_delays_ns,47.5
fusion_blender_eco3_133,period_ns,7.5
fusion_blender_eco3_133,power_mw,70.6874
fusion_blender_eco3_133,setup_slack_ns,0.179415
fusion_blender_eco3_133,synth_cells,44326
fusion_blender_eco3_133,timed_endpoints,33897
fusion_blender_eco3_133,wire_length_um,2.80079e+06
fusion_blender_eco4,bench_cycles_per_kpixel,1353
fusion_blender_eco4,cell_area_um2,952373
fusion_blender_eco4,core_area_um2,4.38368e+06
fusion_blender_eco4,die_area_um2,4.61435e+06
fusion_blender_eco4,excepted_endpoints,4020
fusion_blender_eco4,exceptions,16
fusion_blender_eco4,hold_slack_ns,0.059216
fusion_blender_eco4,max_delays_ns,48.333
fusion_blender_eco4,period_ns,8.333
fusion_blender_eco4,power_mw,65.7419
fusion_blender_eco4,setup_slack_ns,1.00629
fusion_blender_eco4,synth_cells,44339
fusion_blender_eco4,timed_endpoints,34561
fusion_blender_eco4,wire_length_um,2.85418e+06
fusion_blender_eco4_133,bench_cycles_per_kpixel,1353
fusion_blender_eco4_133,cell_area_um2,952373
fusion_blender_eco4_133,core_area_um2,4.38368e+06
fusion_blender_eco4_133,die_area_um2,4.61435e+06
fusion_blender_eco4_133,excepted_endpoints,4020
fusion_blender_eco4_133,exceptions,16
fusion_blender_eco4_133,hold_slack_ns,0.059216
fusion_blender_eco4_133,max_delays_ns,47.5
fusion_blender_eco4_133,period_ns,7.5
fusion_blender_eco4_133,power_mw,72.9972
fusion_blender_eco4_133,setup_slack_ns,0.17329
fusion_blender_eco4_133,synth_cells,44339
fusion_blender_eco4_133,timed_endpoints,34561
fusion_blender_eco4_133,wire_length_um,2.85418e+06
fusion_blender_eco5,bench_cycles_per_kpixel,1353
fusion_blender_eco5,cell_area_um2,952373
fusion_blender_eco5,core_area_um2,4.38368e+06
fusion_blender_eco5,die_area_um2,4.61435e+06
fusion_blender_eco5,excepted_endpoints,4020
fusion_blender_eco5,exceptions,16
fusion_blender_eco5,hold_slack_ns,0.059216
fusion_blender_eco5,max_delays_ns,48.333
fusion_blender_eco5,period_ns,8.333
fusion_blender_eco5,power_mw,65.742
fusion_blender_eco5,setup_slack_ns,1.00629
fusion_blender_eco5,synth_cells,44463
fusion_blender_eco5,timed_endpoints,34549
fusion_blender_eco5,wire_length_um,2.85427e+06
fusion_blender_eco5_133,bench_cycles_per_kpixel,1353
fusion_blender_eco5_133,cell_area_um2,952373
fusion_blender_eco5_133,core_area_um2,4.38368e+06
fusion_blender_eco5_133,die_area_um2,4.61435e+06
fusion_blender_eco5_133,excepted_endpoints,4020
fusion_blender_eco5_133,exceptions,16
fusion_blender_eco5_133,hold_slack_ns,0.059216
fusion_blender_eco5_133,max_delays_ns,47.5
fusion_blender_eco5_133,period_ns,7.5
fusion_blender_eco5_133,power_mw,72.9972
fusion_blender_eco5_133,setup_slack_ns,0.17329
fusion_blender_eco5_133,synth_cells,44463
fusion_blender_eco5_133,timed_endpoints,34549
fusion_blender_eco5_133,wire_length_um,2.85427e+06
fusion_blender_rev2,bench_cycles_per_kpixel,1353
fusion_blender_rev2,cell_area_um2,952373
fusion_blender_rev2,core_area_um2,4.38368e+06
fusion_blender_rev2,die_area_um2,4.61435e+06
fusion_blender_rev2,excepted_endpoints,4016
fusion_blender_rev2,exceptions,16
fusion_blender_rev2,hold_slack_ns,0.0595
fusion_blender_rev2,max_delays_ns,48.333
fusion_blender_rev2,period_ns,8.333
fusion_blender_rev2,power_mw,65.7385
fusion_blender_rev2,setup_slack_ns,1.00629
fusion_blender_rev2,synth_cells,44516
fusion_blender_rev2,timed_endpoints,34553
fusion_blender_rev2,wire_length_um,2.84894e+06
fusion_blender_rev2_133,bench_cycles_per_kpixel,1353
fusion_blender_rev2_133,cell_area_um2,952373
fusion_blender_rev2_133,core_area_um2,4.38368e+06
fusion_blender_rev2_133,die_area_um2,4.61435e+06
fusion_blender_rev2_133,excepted_endpoints,4016
fusion_blender_rev2_133,exceptions,16
fusion_blender_rev2_133,hold_slack_ns,0.0595
fusion_blender_rev2_133,max_delays_ns,47.5
fusion_blender_rev2_133,period_ns,7.5
fusion_blender_rev2_133,power_mw,72.9933
fusion_blender_rev2_133,setup_slack_ns,0.173288
fusion_blender_rev2_133,synth_cells,44516
fusion_blender_rev2_133,timed_endpoints,34553
fusion_blender_rev2_133,wire_length_um,2.84894e+06
