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
