# Release 2.6 spare map on the release 2.5 layout (flow variant eco5_eco)
# connect INSTANCE PIN NET, disconnect INSTANCE PIN; a net that does not yet
# exist is created

# LIVE FRAME REFUSAL
# The OA331 _4493_ forms accept (net _3154_) as (A1 | A2 | A3) & (B1 | B2 |
# B3) & C1, where the first two terms refuse a frame with the panel live: A1
# and B1 are the QN of panel_enable (_1110_), A2 and B2 the layout change and
# its inverse, A3 !no_word (_3105_) and B3 buffer_empty (_3142_). The refusal
# while a restart is pending joins both, since a pending restart refuses with
# and without a layout change: A3 and B3 each take an AND with the QN of
# restart_pending (_3026_), from a NAND2 and an INV of group spare12 beside
# the OA331. Both inputs come from flops, so accept keeps its arrival.
connect spare12_nand2x1_1 A _3105_
connect spare12_nand2x1_1 B _3026_
connect spare12_nand2x1_1 Y eco6_word_free_n
connect spare12_invx2_1 A eco6_word_free_n
connect spare12_invx2_1 Y eco6_word_free
connect _4493_ A3 eco6_word_free
connect spare12_nand2x1_2 A _3142_
connect spare12_nand2x1_2 B _3026_
connect spare12_nand2x1_2 Y eco6_buffer_free_n
connect spare12_invx2_2 A eco6_buffer_free_n
connect spare12_invx2_2 Y eco6_buffer_free
connect _4493_ B3 eco6_buffer_free

# LAST PENDING RESTART
# The pending state and the load end only when the writer's epoch equals the
# admission's. XOR2s of groups spare11 and spare22 compare the epochs' QN,
# and a NOR2, NAND2 and INV of group spare22 give restart_done & last and its
# inverse. The OR3 _0471_ (pending state) took restart_done at A; the OR2
# _0480_ (inverse of load) took its QN at B.
connect spare11_xor2x2_1 A u_write_buffer._0369_
connect spare11_xor2x2_1 B u_write_buffer._1428_
connect spare11_xor2x2_1 Y eco6_epoch_differs0
connect spare22_xor2x2_1 A u_write_buffer._0370_
connect spare22_xor2x2_1 B u_write_buffer._1429_
connect spare22_xor2x2_1 Y eco6_epoch_differs1
connect spare22_nor2x1_1 A eco6_epoch_differs0
connect spare22_nor2x1_1 B eco6_epoch_differs1
connect spare22_nor2x1_1 Y eco6_last_restart
connect spare22_nand2x1_1 A eco6_last_restart
connect spare22_nand2x1_1 B u_write_buffer.u_admission._0053_
connect spare22_nand2x1_1 Y eco6_last_done_n
connect spare22_invx2_1 A eco6_last_done_n
connect spare22_invx2_1 Y eco6_last_done
connect u_write_buffer.u_admission._0471_ A eco6_last_done
connect u_write_buffer.u_admission._0480_ B eco6_last_done_n

# WORD TOKENS
# A word token needs closes (net _2885_, which fed the token queue's word bit
# and push) and token_keep (net2341). A NAND2 of group spare22 combines them;
# its INV takes the sixteen word bits, and an INV of group spare23 the OR4 of
# the push (_078_). That OR4 took flush_pending, which closes covered when a
# word closed; it now takes flush_pending & !closes from a NOR2 of group
# spare23, of flush_pending's QN (u_write_buffer._1511_) and closes.
connect spare22_nand2x1_2 A u_write_buffer._2885_
connect spare22_nand2x1_2 B net2341
connect spare22_nand2x1_2 Y eco6_word_n
connect spare22_invx2_2 A eco6_word_n
connect spare22_invx2_2 Y eco6_word
connect spare23_invx2_1 A eco6_word_n
connect spare23_invx2_1 Y eco6_word_push
connect u_write_buffer.u_token_queue._078_ D eco6_word_push
connect spare23_nor2x1_1 A u_write_buffer._1511_
connect spare23_nor2x1_1 B u_write_buffer._2885_
connect spare23_nor2x1_1 Y eco6_flush_open
connect u_write_buffer.u_token_queue._078_ C eco6_flush_open
connect u_write_buffer.u_token_queue.g_entry[0].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[1].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[2].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[3].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[4].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[5].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[6].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[7].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[8].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[9].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[10].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[11].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[12].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[13].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[14].entry_q[12]$_SDFF_PP0_ D eco6_word
connect u_write_buffer.u_token_queue.g_entry[15].entry_q[12]$_SDFF_PP0_ D eco6_word

# CONVERTER MARKER
# The converter's wb[1] took beat_wb & rst_n from the NOR2 _10790_, which also
# enables its first stage and keeps that load. Its D becomes beat_keep & rst_n:
# an INV of group spare13 gives beat_valid & beat_wb from the OR2 of their QN
# (_3096_), an AOI21 of group spare13 !(accept | (beat_wb & token_keep)), and
# a NOR2 of group spare14 adds the reset (net2504, the core reset's QN).
connect spare13_invx2_1 A _3096_
connect spare13_invx2_1 Y eco6_beat_wb
connect spare13_aoi21x1_1 A1 net2341
connect spare13_aoi21x1_1 A2 eco6_beat_wb
connect spare13_aoi21x1_1 B _3154_
connect spare13_aoi21x1_1 Y eco6_keep_n
connect spare14_nor2x1_1 A eco6_keep_n
connect spare14_nor2x1_1 B net2504
connect spare14_nor2x1_1 Y eco6_marker
connect u_color_converter.wb[1]$_SDFF_PP0_ D eco6_marker

# ID REVISION
# The ID read decode is the OR5 _0865_ (net u_register_port._0350_, low while
# the ID is read). Read bit 0 loses it at the OA211 _0866_, (A1 | A2) & B & C,
# whose input C joins B. Read bit 1 gains it before the OAI22 at its read data
# flop: a NAND2 and an INV of group spare52 give _0373_ & _0350_.
connect u_register_port._0866_ C u_register_port._0349_
connect spare52_nand2x1_1 A u_register_port._0373_
connect spare52_nand2x1_1 B u_register_port._0350_
connect spare52_nand2x1_1 Y eco6_read_bit1_n
connect spare52_invx2_1 A eco6_read_bit1_n
connect spare52_invx2_1 Y eco6_read_bit1
connect u_register_port._0889_ B1 eco6_read_bit1
