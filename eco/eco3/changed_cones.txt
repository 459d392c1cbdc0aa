# Next-state cones that the release 2.3 RTL changes against release 2.2's layout, by
# simulation of both netlists (make eco3-cones without the map): the settings take, the
# panel write, the writeback beats and the ready flop, the open-frame flag and ID read bit 1.
u_open_frames.open_flag/D
u_pixel_input.beat_pixel[0]/D
u_pixel_input.beat_pixel[10]/D
u_pixel_input.beat_pixel[11]/D
u_pixel_input.beat_pixel[12]/D
u_pixel_input.beat_pixel[13]/D
u_pixel_input.beat_pixel[14]/D
u_pixel_input.beat_pixel[15]/D
u_pixel_input.beat_pixel[16]/D
u_pixel_input.beat_pixel[17]/D
u_pixel_input.beat_pixel[18]/D
u_pixel_input.beat_pixel[19]/D
u_pixel_input.beat_pixel[1]/D
u_pixel_input.beat_pixel[20]/D
u_pixel_input.beat_pixel[21]/D
u_pixel_input.beat_pixel[22]/D
u_pixel_input.beat_pixel[23]/D
u_pixel_input.beat_pixel[24]/D
u_pixel_input.beat_pixel[25]/D
u_pixel_input.beat_pixel[26]/D
u_pixel_input.beat_pixel[27]/D
u_pixel_input.beat_pixel[28]/D
u_pixel_input.beat_pixel[29]/D
u_pixel_input.beat_pixel[2]/D
u_pixel_input.beat_pixel[30]/D
u_pixel_input.beat_pixel[31]/D
u_pixel_input.beat_pixel[32]/D
u_pixel_input.beat_pixel[33]/D
u_pixel_input.beat_pixel[34]/D
u_pixel_input.beat_pixel[35]/D
u_pixel_input.beat_pixel[36]/D
u_pixel_input.beat_pixel[37]/D
u_pixel_input.beat_pixel[38]/D
u_pixel_input.beat_pixel[39]/D
u_pixel_input.beat_pixel[3]/D
u_pixel_input.beat_pixel[40]/D
u_pixel_input.beat_pixel[41]/D
u_pixel_input.beat_pixel[42]/D
u_pixel_input.beat_pixel[43]/D
u_pixel_input.beat_pixel[44]/D
u_pixel_input.beat_pixel[45]/D
u_pixel_input.beat_pixel[46]/D
u_pixel_input.beat_pixel[47]/D
u_pixel_input.beat_pixel[48]/D
u_pixel_input.beat_pixel[49]/D
u_pixel_input.beat_pixel[4]/D
u_pixel_input.beat_pixel[50]/D
u_pixel_input.beat_pixel[51]/D
u_pixel_input.beat_pixel[52]/D
u_pixel_input.beat_pixel[53]/D
u_pixel_input.beat_pixel[54]/D
u_pixel_input.beat_pixel[55]/D
u_pixel_input.beat_pixel[56]/D
u_pixel_input.beat_pixel[57]/D
u_pixel_input.beat_pixel[58]/D
u_pixel_input.beat_pixel[59]/D
u_pixel_input.beat_pixel[5]/D
u_pixel_input.beat_pixel[6]/D
u_pixel_input.beat_pixel[7]/D
u_pixel_input.beat_pixel[8]/D
u_pixel_input.beat_pixel[9]/D
u_pixel_input.beat_wb/D
u_pixel_input.bl_ready/D
u_pixel_input.pf_wr_en/D
u_pixel_input.u_settings_gate.u_icg/ENA
u_pixel_input.wb_active/D
u_register_port.rdata_q[1]/D
u_settings_cdc.ack_q/D
u_settings_cdc.pending_q/D
