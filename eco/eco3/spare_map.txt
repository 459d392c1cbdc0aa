# Release 2.3 spare map on the release 2.2 layout (flow variant area_eco)
# connect INSTANCE PIN NET, disconnect INSTANCE PIN; a net that does not yet
# exist is created

# PANEL FIFO CLEAR
# The panel FIFO's write-side clear request is registered far east and one
# clock tree branch later than the pixel input, too late for the take. A
# spare flop of group spare53, beside the take's OR3, clones it: its D is the
# request's next state (the D net of u_panel_fifo.u_link_clear.core_clear_req),
# buffered by the BUFx8 of group spare30 beside the request, and its clock is
# the leaf of pending_q. Its QN (low while the clear is under way) feeds the
# hold and the guard. SE and SI stay on the group's tie.
connect spare30_bufx8_1 A u_panel_fifo.u_link_clear._045_
connect spare30_bufx8_1 Y eco3_clear_next
connect spare53_sdfhx1_1 D eco3_clear_next
connect spare53_sdfhx1_1 CLK clknet_leaf_42__3087_
connect spare53_sdfhx1_1 QN eco3_clearing_n
# The clone's QN serves the guard beside it and, through a BUFx2, the hold
# 20 um north, so that the guard sees no long wire.
connect spare53_bufx2_1 A eco3_clearing_n
connect spare53_bufx2_1 Y eco3_clearing_n_north

# PANEL CLEAR HOLD
# The AND4 in front of the bl_ready flop takes the ready selection (the
# OAI21 of pf_room, wb_room and the panel and writeback enables) on A. A
# becomes that selection and the inverted hold, sel & !(clearing & (active
# panel | pending & pending panel)): an AOI21 of the flop values gives the
# inverted panel term, a NOR2 the hold, and a second NOR2 takes the hold
# with the selection inverted by an INV.
connect spare13_aoi21x1_1 A1 u_settings_cdc._0245_
connect spare13_aoi21x1_1 A2 _3623_
connect spare13_aoi21x1_1 B u_pixel_input._0804_
connect spare13_aoi21x1_1 Y eco3_panel_set_n
connect spare13_nor2x1_1 A eco3_clearing_n_north
connect spare13_nor2x1_1 B eco3_panel_set_n
connect spare13_nor2x1_1 Y eco3_panel_hold
connect spare13_invx2_1 A u_pixel_input._0817_
connect spare13_invx2_1 Y eco3_ready_select_n
connect spare13_nor2x1_2 A eco3_ready_select_n
connect spare13_nor2x1_2 B eco3_panel_hold
connect spare13_nor2x1_2 Y eco3_ready_term
connect u_pixel_input._1529_ A eco3_ready_term

# TAKE GUARD
# The OR3 that gives the inverted pending_take (net _3285_) takes the
# inverted pending_q on A, which becomes !pending_q | (clearing & pending
# panel) from one OAI21 of the clone, the inverted pending panel bit and
# pending_q inverted by an INV of its own. pending_q decodes the take itself:
# the OA331 in front of it takes one of the two inverted input register
# terms of the take on B3 (_3879_, the INV of net1383), which becomes that
# term or (clearing & pending panel), from an OAI22 with both B inputs on one
# net.
connect spare53_invx2_1 A _3064_
connect spare53_invx2_1 Y eco3_pending_valid
connect spare53_oai21x1_1 A1 eco3_clearing_n
connect spare53_oai21x1_1 A2 _1351_
connect spare53_oai21x1_1 B eco3_pending_valid
connect spare53_oai21x1_1 Y eco3_take_off
connect _4661_ A eco3_take_off
connect spare53_oai22x1_1 A1 eco3_clearing_n
connect spare53_oai22x1_1 A2 _1351_
connect spare53_oai22x1_1 B1 net1383
connect spare53_oai22x1_1 B2 net1383
connect spare53_oai22x1_1 Y eco3_take_off_pending
connect u_settings_cdc._1729_ B3 eco3_take_off_pending

# ID REVISION
# Read bit 1 of the register port gains the ID read term. The AND5 of its
# read multiplexer is low when a one is read; its input A (from the OA21
# _0875_) becomes that term and the ID read load's OR3 output (low when the
# ID is read), from a NAND2 and an INV.
connect spare14_nand2x1_1 A u_register_port._0364_
connect spare14_nand2x1_1 B u_register_port._0463_
connect spare14_nand2x1_1 Y eco3_read_bit1_n
connect spare14_invx2_1 A eco3_read_bit1_n
connect spare14_invx2_1 Y eco3_read_bit1
connect u_register_port._0880_ A eco3_read_bit1
