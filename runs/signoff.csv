name,figure,value
fusion_blender,bench_cycles_per_kpixel,1353
fusion_blender,cell_area_um2,916544
fusion_blender,core_area_um2,4.38368e+06
fusion_blender,die_area_um2,4.61435e+06
fusion_blender,excepted_endpoints,3708
fusion_blender,exceptions,16
fusion_blender,hold_slack_ns,0.059561
fusion_blender,max_delays_ns,48.333
fusion_blender,period_ns,8.333
fusion_blender,power_mw,63.8227
fusion_blender,setup_slack_ns,0.646961
fusion_blender,synth_cells,44044
fusion_blender,timed_endpoints,33887
fusion_blender,wire_length_um,2.72807e+06
