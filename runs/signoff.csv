name,figure,value
dipladenia_wb,bench_pixels_per_cycle,1.9977
dipladenia_wb,cell_area_um2,5700.79
dipladenia_wb,core_area_um2,31728.4
dipladenia_wb,die_area_um2,33319.4
dipladenia_wb,excepted_endpoints,718
dipladenia_wb,exceptions,14
dipladenia_wb,hold_slack_ns,0.004284
dipladenia_wb,max_delays_ns,0.943
dipladenia_wb,period_ns,0.943
dipladenia_wb,power_mw,64.9211
dipladenia_wb,setup_slack_ns,0.052573
dipladenia_wb,synth_cells,30475
dipladenia_wb,timed_endpoints,33466
dipladenia_wb,wire_length_um,338015
dipladenia_wb_1200mhz,bench_pixels_per_cycle,1.9974
dipladenia_wb_1200mhz,cell_area_um2,5924.03
dipladenia_wb_1200mhz,core_area_um2,31728.4
dipladenia_wb_1200mhz,die_area_um2,33319.4
dipladenia_wb_1200mhz,excepted_endpoints,720
dipladenia_wb_1200mhz,exceptions,14
dipladenia_wb_1200mhz,hold_slack_ns,0.006546
dipladenia_wb_1200mhz,max_delays_ns,0.833
dipladenia_wb_1200mhz,period_ns,0.833
dipladenia_wb_1200mhz,power_mw,72.6892
dipladenia_wb_1200mhz,setup_slack_ns,0.032077
dipladenia_wb_1200mhz,synth_cells,30909
dipladenia_wb_1200mhz,timed_endpoints,33506
dipladenia_wb_1200mhz,wire_length_um,351214
dipladenia_wb_area,bench_pixels_per_cycle,1.9974
dipladenia_wb_area,cell_area_um2,5587.67
dipladenia_wb_area,core_area_um2,30793
dipladenia_wb_area,die_area_um2,32360.6
dipladenia_wb_area,excepted_endpoints,720
dipladenia_wb_area,exceptions,14
dipladenia_wb_area,hold_slack_ns,0.00999
dipladenia_wb_area,max_delays_ns,0.833
dipladenia_wb_area,period_ns,0.833
dipladenia_wb_area,power_mw,67.0357
dipladenia_wb_area,setup_slack_ns,0.022049
dipladenia_wb_area,synth_cells,27301
dipladenia_wb_area,timed_endpoints,33656
dipladenia_wb_area,wire_length_um,324067
dipladenia_wb_eco1,bench_pixels_per_cycle,1.9977
dipladenia_wb_eco1,cell_area_um2,5716.54
dipladenia_wb_eco1,core_area_um2,31728.4
dipladenia_wb_eco1,die_area_um2,33319.4
dipladenia_wb_eco1,excepted_endpoints,720
dipladenia_wb_eco1,exceptions,14
dipladenia_wb_eco1,hold_slack_ns,0.004242
dipladenia_wb_eco1,max_delays_ns,0.943
dipladenia_wb_eco1,period_ns,0.943
dipladenia_wb_eco1,power_mw,64.9422
dipladenia_wb_eco1,setup_slack_ns,0.039706
dipladenia_wb_eco1,synth_cells,32473
dipladenia_wb_eco1,timed_endpoints,33484
dipladenia_wb_eco1,wire_length_um,339518
dipladenia_wb_eco2,bench_pixels_per_cycle,1.9977
dipladenia_wb_eco2,cell_area_um2,5936.57
dipladenia_wb_eco2,core_area_um2,31728.4
dipladenia_wb_eco2,die_area_um2,33319.4
dipladenia_wb_eco2,excepted_endpoints,720
dipladenia_wb_eco2,exceptions,14
dipladenia_wb_eco2,hold_slack_ns,0.007237
dipladenia_wb_eco2,max_delays_ns,0.943
dipladenia_wb_eco2,period_ns,0.943
dipladenia_wb_eco2,power_mw,64.8336
dipladenia_wb_eco2,setup_slack_ns,0.036328
dipladenia_wb_eco2,synth_cells,31999
dipladenia_wb_eco2,timed_endpoints,33506
dipladenia_wb_eco2,wire_length_um,349605
dipladenia_wb_eco3,bench_pixels_per_cycle,1.9974
dipladenia_wb_eco3,cell_area_um2,5587.67
dipladenia_wb_eco3,core_area_um2,30793
dipladenia_wb_eco3,die_area_um2,32360.6
dipladenia_wb_eco3,excepted_endpoints,720
dipladenia_wb_eco3,exceptions,14
dipladenia_wb_eco3,hold_slack_ns,0.009997
dipladenia_wb_eco3,max_delays_ns,0.833
dipladenia_wb_eco3,period_ns,0.833
dipladenia_wb_eco3,power_mw,67.0383
dipladenia_wb_eco3,setup_slack_ns,0.018883
dipladenia_wb_eco3,synth_cells,28624
dipladenia_wb_eco3,timed_endpoints,33658
dipladenia_wb_eco3,wire_length_um,324387
dipladenia_wb_eco4,bench_pixels_per_cycle,1.9974
dipladenia_wb_eco4,cell_area_um2,5587.67
dipladenia_wb_eco4,core_area_um2,30793
dipladenia_wb_eco4,die_area_um2,32360.6
dipladenia_wb_eco4,excepted_endpoints,720
dipladenia_wb_eco4,exceptions,14
dipladenia_wb_eco4,hold_slack_ns,0.009997
dipladenia_wb_eco4,max_delays_ns,0.833
dipladenia_wb_eco4,period_ns,0.833
dipladenia_wb_eco4,power_mw,67.0394
dipladenia_wb_eco4,setup_slack_ns,0.019158
dipladenia_wb_eco4,synth_cells,28015
dipladenia_wb_eco4,timed_endpoints,33658
dipladenia_wb_eco4,wire_length_um,324863
dipladenia_wb_eco5,bench_pixels_per_cycle,1.9974
dipladenia_wb_eco5,cell_area_um2,5579.11
dipladenia_wb_eco5,core_area_um2,30793
dipladenia_wb_eco5,die_area_um2,32360.6
dipladenia_wb_eco5,excepted_endpoints,720
dipladenia_wb_eco5,exceptions,14
dipladenia_wb_eco5,hold_slack_ns,0.006263
dipladenia_wb_eco5,max_delays_ns,0.833
dipladenia_wb_eco5,period_ns,0.833
dipladenia_wb_eco5,power_mw,66.9781
dipladenia_wb_eco5,setup_slack_ns,0.038867
dipladenia_wb_eco5,synth_cells,27488
dipladenia_wb_eco5,timed_endpoints,33962
dipladenia_wb_eco5,wire_length_um,323853
dipladenia_wb_eco6,bench_pixels_per_cycle,1.9974
dipladenia_wb_eco6,cell_area_um2,5695.06
dipladenia_wb_eco6,core_area_um2,30793
dipladenia_wb_eco6,die_area_um2,32360.6
dipladenia_wb_eco6,excepted_endpoints,720
dipladenia_wb_eco6,exceptions,14
dipladenia_wb_eco6,hold_slack_ns,0.006502
dipladenia_wb_eco6,max_delays_ns,0.833
dipladenia_wb_eco6,period_ns,0.833
dipladenia_wb_eco6,power_mw,67.0988
dipladenia_wb_eco6,setup_slack_ns,0.042968
dipladenia_wb_eco6,synth_cells,27955
dipladenia_wb_eco6,timed_endpoints,33982
dipladenia_wb_eco6,wire_length_um,322032
dipladenia_wb_eco7,bench_pixels_per_cycle,1.9974
dipladenia_wb_eco7,cell_area_um2,5609.84
dipladenia_wb_eco7,core_area_um2,30793
dipladenia_wb_eco7,die_area_um2,32360.6
dipladenia_wb_eco7,excepted_endpoints,720
dipladenia_wb_eco7,exceptions,14
dipladenia_wb_eco7,hold_slack_ns,0.008846
dipladenia_wb_eco7,max_delays_ns,0.833
dipladenia_wb_eco7,period_ns,0.833
dipladenia_wb_eco7,power_mw,67.137
dipladenia_wb_eco7,setup_slack_ns,0.021389
dipladenia_wb_eco7,synth_cells,27406
dipladenia_wb_eco7,timed_endpoints,33986
dipladenia_wb_eco7,wire_length_um,341085
dipladenia_wb_lowpower,bench_pixels_per_cycle,1.9974
dipladenia_wb_lowpower,cell_area_um2,5585.5
dipladenia_wb_lowpower,core_area_um2,31728.4
dipladenia_wb_lowpower,die_area_um2,33319.4
dipladenia_wb_lowpower,excepted_endpoints,720
dipladenia_wb_lowpower,exceptions,14
dipladenia_wb_lowpower,hold_slack_ns,0.009987
dipladenia_wb_lowpower,max_delays_ns,0.833
dipladenia_wb_lowpower,period_ns,0.833
dipladenia_wb_lowpower,power_mw,67.3685
dipladenia_wb_lowpower,setup_slack_ns,0.017977
dipladenia_wb_lowpower,synth_cells,27301
dipladenia_wb_lowpower,timed_endpoints,33656
dipladenia_wb_lowpower,wire_length_um,322688
dipladenia_wb_spare,bench_pixels_per_cycle,1.9977
dipladenia_wb_spare,cell_area_um2,5936.57
dipladenia_wb_spare,core_area_um2,31728.4
dipladenia_wb_spare,die_area_um2,33319.4
dipladenia_wb_spare,excepted_endpoints,720
dipladenia_wb_spare,exceptions,14
dipladenia_wb_spare,hold_slack_ns,0.007237
dipladenia_wb_spare,max_delays_ns,0.943
dipladenia_wb_spare,period_ns,0.943
dipladenia_wb_spare,power_mw,64.8336
dipladenia_wb_spare,setup_slack_ns,0.036328
dipladenia_wb_spare,synth_cells,32473
dipladenia_wb_spare,timed_endpoints,33506
dipladenia_wb_spare,wire_length_um,349562
