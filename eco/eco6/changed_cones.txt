# Next-state cones that the release 2.6 RTL changes against release 2.5's layout, by
# simulation of both netlists (make eco6-cones without the map): the refusal and everything
# that accept feeds, the pending state and load, the token queue's word bit and push, the
# converter's marker and ID read bits 0 and 1.
u_color_converter.wb[1]/D
u_open_frames.open_count[0]/D
u_open_frames.open_count[1]/D
u_open_frames.open_count[2]/D
u_open_frames.open_flag/D
u_register_port.rdata_q[0]/D
u_register_port.rdata_q[1]/D
u_write_buffer.u_admission.drops_waiting[0]/D
u_write_buffer.u_admission.drops_waiting[1]/D
u_write_buffer.u_admission.epoch[0]/D
u_write_buffer.u_admission.layout_bpp16/D
u_write_buffer.u_admission.layout_tile/D
u_write_buffer.u_admission.layout_tiles[2]/D
u_write_buffer.u_admission.layout_tiles[3]/D
u_write_buffer.u_admission.layout_tiles[4]/D
u_write_buffer.u_admission.pending_words[0]/D
u_write_buffer.u_admission.pending_words[1]/D
u_write_buffer.u_admission.pending_words[2]/D
u_write_buffer.u_admission.pending_words[3]/D
u_write_buffer.u_admission.restart_pending/D
u_write_buffer.u_admission.tag[0]/D
u_write_buffer.u_admission.u_occupancy.effective[0]/D
u_write_buffer.u_admission.u_occupancy.effective[11]/D
u_write_buffer.u_admission.u_occupancy.effective[3]/D
u_write_buffer.u_admission.u_occupancy.effective[4]/D
u_write_buffer.u_admission.u_occupancy.effective[7]/D
u_write_buffer.u_admission.u_occupancy.effective[8]/D
u_write_buffer.u_admission.u_occupancy.free[0]/D
u_write_buffer.u_admission.u_occupancy.free[10]/D
u_write_buffer.u_admission.u_occupancy.free[11]/D
u_write_buffer.u_admission.u_occupancy.free[1]/D
u_write_buffer.u_admission.u_occupancy.free[2]/D
u_write_buffer.u_admission.u_occupancy.free[3]/D
u_write_buffer.u_admission.u_occupancy.free[4]/D
u_write_buffer.u_admission.u_occupancy.free[5]/D
u_write_buffer.u_admission.u_occupancy.free[6]/D
u_write_buffer.u_admission.u_occupancy.free[7]/D
u_write_buffer.u_admission.u_occupancy.free[8]/D
u_write_buffer.u_admission.u_occupancy.free[9]/D
u_write_buffer.u_admission.u_occupancy.margin[0]/D
u_write_buffer.u_admission.u_occupancy.margin[10]/D
u_write_buffer.u_admission.u_occupancy.margin[11]/D
u_write_buffer.u_admission.u_occupancy.margin[1]/D
u_write_buffer.u_admission.u_occupancy.margin[2]/D
u_write_buffer.u_admission.u_occupancy.margin[3]/D
u_write_buffer.u_admission.u_occupancy.margin[4]/D
u_write_buffer.u_admission.u_occupancy.margin[5]/D
u_write_buffer.u_admission.u_occupancy.margin[6]/D
u_write_buffer.u_admission.u_occupancy.margin[7]/D
u_write_buffer.u_admission.u_occupancy.margin[8]/D
u_write_buffer.u_admission.u_occupancy.margin[9]/D
u_write_buffer.u_admission.wb_room/D
u_write_buffer.u_admission.writing/D
u_write_buffer.u_frame_queue.count[0]/D
u_write_buffer.u_frame_queue.g_entry[0].entry_q[0]/D
u_write_buffer.u_frame_queue.g_entry[0].entry_q[1]/D
u_write_buffer.u_frame_queue.g_entry[0].entry_q[2]/D
u_write_buffer.u_frame_queue.g_entry[1].entry_q[0]/D
u_write_buffer.u_frame_queue.g_entry[1].entry_q[1]/D
u_write_buffer.u_frame_queue.g_entry[1].entry_q[2]/D
u_write_buffer.u_frame_queue.g_entry[2].entry_q[0]/D
u_write_buffer.u_frame_queue.g_entry[2].entry_q[1]/D
u_write_buffer.u_frame_queue.g_entry[2].entry_q[2]/D
u_write_buffer.u_frame_queue.g_entry[2].u_gate.u_icg/ENA
u_write_buffer.u_frame_queue.g_entry[3].entry_q[0]/D
u_write_buffer.u_frame_queue.g_entry[3].entry_q[1]/D
u_write_buffer.u_frame_queue.g_entry[3].entry_q[2]/D
u_write_buffer.u_frame_queue.g_entry[4].entry_q[0]/D
u_write_buffer.u_frame_queue.g_entry[4].entry_q[1]/D
u_write_buffer.u_frame_queue.g_entry[4].entry_q[2]/D
u_write_buffer.u_frame_queue.g_entry[4].u_gate.u_icg/ENA
u_write_buffer.u_frame_queue.write_index[0]/D
u_write_buffer.u_token_queue.count[0]/D
u_write_buffer.u_token_queue.count[1]/D
u_write_buffer.u_token_queue.count[2]/D
u_write_buffer.u_token_queue.count[3]/D
u_write_buffer.u_token_queue.count[4]/D
u_write_buffer.u_token_queue.g_entry[0].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[0].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[0].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[10].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[10].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[10].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[11].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[11].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[11].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[12].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[12].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[12].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[13].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[13].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[13].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[14].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[14].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[14].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[15].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[15].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[15].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[1].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[1].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[1].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[2].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[2].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[2].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[3].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[3].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[3].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[4].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[4].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[4].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[5].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[5].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[5].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[6].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[6].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[6].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[7].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[7].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[7].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[8].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[8].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[8].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.g_entry[9].entry_q[12]/D
u_write_buffer.u_token_queue.g_entry[9].entry_q[9]/D
u_write_buffer.u_token_queue.g_entry[9].u_gate.u_icg/ENA
u_write_buffer.u_token_queue.write_index[0]/D
u_write_buffer.u_token_queue.write_index[1]/D
u_write_buffer.u_token_queue.write_index[2]/D
u_write_buffer.u_token_queue.write_index[3]/D
