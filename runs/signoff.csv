name,figure,value
fusion_blender,bench_cycles_per_kpixel,1353
fusion_blender,cell_area_um2,919162
fusion_blender,core_area_um2,4.39236e+06
fusion_blender,die_area_um2,4.623e+06
fusion_blender,excepted_endpoints,3708
fusion_blender,exceptions,16
fusion_blender,hold_slack_ns,0.028615
fusion_blender,max_delays_ns,48.333
fusion_blender,period_ns,8.333
fusion_blender,power_mw,64.0394
fusion_blender,setup_slack_ns,0.637496
fusion_blender,synth_cells,44044
fusion_blender,timed_endpoints,33887
fusion_blender,wire_length_um,2.70907e+06
