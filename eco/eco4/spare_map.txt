# Release 2.4 spare map on the release 2.3 layout (flow variant eco3)
# connect INSTANCE PIN NET, disconnect INSTANCE PIN; a net that does not yet
# exist is created

# FRAME QUEUE ROOM
# The room flag closes when k + a + b + 2 (bl_ready | wb_room) reaches four,
# with k the frame queue count, a the first beat in the admission stage
# (net _3249_, inverted) and b the one in the input register. That is
# k2 | (k1 & M) | ((bl_ready | wb_room) & (k1 | M)), where M = MAJ(k0, a, b)
# comes inverted from an AOI21 beside the admission stage. The count terms
# and the final AOI21 sit in group spare12 beside the count flops, and an
# INV of group spare11 takes bl_ready where its buffered copy passes on its
# way to the input register.
# The input register's flops are clocked with the blender port group, about
# 85 ps early at FF, so their QN are taken at the end of the hold buffer
# chains that already delay them for the take logic.
connect spare53_nor2x1_1 A net3424
connect spare53_nor2x1_1 B net3418
connect spare53_nor2x1_1 Y eco4_input_start
connect spare53_nand2x1_1 A _3012_
connect spare53_nand2x1_1 B _3249_
connect spare53_nand2x1_1 Y eco4_start_or_count
connect spare53_nor2x1_2 A _3012_
connect spare53_nor2x1_2 B _3249_
connect spare53_nor2x1_2 Y eco4_start_and_count
connect spare53_aoi21x1_1 A1 eco4_input_start
connect spare53_aoi21x1_1 A2 eco4_start_or_count
connect spare53_aoi21x1_1 B eco4_start_and_count
connect spare53_aoi21x1_1 Y eco4_starts_few
connect spare12_nand2x1_1 A _3013_
connect spare12_nand2x1_1 B eco4_starts_few
connect spare12_nand2x1_1 Y eco4_claims_or
connect spare12_oai21x1_1 A1 _3013_
connect spare12_oai21x1_1 A2 eco4_starts_few
connect spare12_oai21x1_1 B _3014_
connect spare12_oai21x1_1 Y eco4_claims_high
connect spare11_invx2_1 A net3161
connect spare11_invx2_1 Y eco4_port_ready_n
connect spare12_nand2x1_2 A eco4_port_ready_n
connect spare12_nand2x1_2 B _3081_
connect spare12_nand2x1_2 Y eco4_port_open
connect spare12_aoi21x1_1 A1 eco4_port_open
connect spare12_aoi21x1_1 A2 eco4_claims_or
connect spare12_aoi21x1_1 B eco4_claims_high
connect spare12_aoi21x1_1 Y eco4_queue_room

# The OAI21 in front of the wb_room flop gives !((A1 | A2) & B), where B is
# low for a clear or a flag held open and A1 | A2 closes the flag otherwise.
# A1 (the AO331 _0835_, 82 ps of slack at SS) becomes A1 | !queue_room from
# an INV and a NAND2.
connect spare53_invx2_2 A u_write_buffer.u_admission._0452_
connect spare53_invx2_2 Y eco4_room_term_n
connect spare53_nand2x1_2 A eco4_room_term_n
connect spare53_nand2x1_2 B eco4_queue_room
connect spare53_nand2x1_2 Y eco4_room_term
connect u_write_buffer.u_admission._0837_ A1 eco4_room_term

# SETTINGS TRANSFER
# capture (the AND2 _0992_ of !captured_q and request_seen) gains !ack_q from
# a NOR2 of the two flops' inverted QN, and the acknowledge's AO32 takes
# request_seen without the core reset.
connect spare52_nor2x1_2 A u_settings_cdc._0987_
connect spare52_nor2x1_2 B u_settings_cdc._0986_
connect spare52_nor2x1_2 Y eco4_capture_open
connect u_settings_cdc._0992_ A eco4_capture_open
connect u_settings_cdc._1732_ A1 u_settings_cdc._0247_
connect u_settings_cdc._1732_ B1 u_settings_cdc._0247_

# The request synchronizer loses the core reset. Its reset net keeps every
# pin, because it carries wiring on M5 to M7: the first stage's hold buffer
# takes request_q itself, and the second stage takes an INV of the first
# stage's QN. The AND2 and NOR2 that applied the reset keep their inputs and
# lose their outputs.
connect hold5843 A u_settings_cdc._0983_
disconnect u_settings_cdc.u_request_sync._05_ Y
disconnect u_settings_cdc.u_request_sync._04_ Y
connect spare52_invx2_2 A u_settings_cdc.u_request_sync._01_
connect spare52_invx2_2 Y u_settings_cdc.u_request_sync._02_

# ID REVISION
# Read bit 1 loses the ID read term that release 2.3 gave it, whose NAND2
# and INV of group spare14 return to the group's ties. Bits 0 and 2 change
# at the D of their read data flops, beside the port: while the ID is read
# (u_register_port._0463_ low) bit 0 is forced low by a NAND2 and an INV, and
# bit 2 high by an INV and a NAND2, of group spare04.
connect u_register_port._0880_ A u_register_port._0364_
connect spare14_nand2x1_1 A spare14_high
connect spare14_nand2x1_1 B spare14_high
disconnect spare14_nand2x1_1 Y
connect spare14_invx2_1 A spare14_low
disconnect spare14_invx2_1 Y
connect u_register_port._0871_ Y eco4_read_bit0_raw
connect spare04_nand2x1_1 A eco4_read_bit0_raw
connect spare04_nand2x1_1 B u_register_port._0463_
connect spare04_nand2x1_1 Y eco4_read_bit0_n
connect spare04_invx2_1 A eco4_read_bit0_n
connect spare04_invx2_1 Y u_register_port._0360_
connect u_register_port._0890_ Y eco4_read_bit2_raw
connect spare04_invx2_2 A eco4_read_bit2_raw
connect spare04_invx2_2 Y eco4_read_bit2_n
connect spare04_nand2x1_2 A eco4_read_bit2_n
connect spare04_nand2x1_2 B u_register_port._0463_
connect spare04_nand2x1_2 Y u_register_port._0379_
