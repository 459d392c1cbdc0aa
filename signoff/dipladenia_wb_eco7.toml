include = "signoff/dipladenia_wb_eco7.limits.toml"
design = "build/eco7/design.json"
patience = 3

# Release 2.7: release 2.6's RTL with the repair of a live frame start refused
# just after a layout restart on an empty buffer, laid out anew with release
# 2.2's recipe (make eco7). The design is the copy with the ninth set
# of patches that make eco7-sources writes, files.synth its synthesis with unit
# names, and the layout the last stage's variant.
[vars]
layout = "build/flow/results/asap7/dipladenia_wb/eco7_eco"

[files]
synth = "build/eco7/synth/dipladenia_wb.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# FROZEN
# Release 2.7 takes release 2.6's slot in the chip top.
[frozen]
start = "build/flow/results/asap7/dipladenia_wb/eco6_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.7 replaces release 2.6 in its slot of the chip top, so its outline, ports and pin shapes and places stay as they are. The repair adds one flop to frame admission (the restart's wait mark), which a spare flop could give only off the scan chains and as a new clock tree sink, so cells, placement and routing are new."

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1200mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The shipped fakeregfile models have other ports than their LEF and Liberty.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, where the scan ports get AND gates with scan_mode and bl_ready a delayed copy for scan shift. The RTL ties scan_out low. Release 2.7 has eight chains of 7,490 flops (five of 5,172 on clk_core, 1,541 on clk_fab, 232 on clk_pix, 545 on clk_cfg), one more on clk_core than release 2.6 for the restart's wait mark. Spare flops are on no chain."

# PIN TIMING
[[timing.offset]]
name = ["u_pixel_input.input_pixel*", "u_pixel_input.input_valid*", "u_pixel_input.input_sof*", "u_pixel_input.input_eol*", "u_pixel_input.bl_ready*"]
reason = "The blender port flops are clocked about 125 ps before the clk_core mean, as early as their own tree makes them, because the blender budget of 543 ps counts from the clk_core pin and leaves bl_ready 265 ps for insertion, clock to output, the scan shift mux and the port buffer."

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]"]
reason = "Every burst starts on a 256-byte boundary, because bases, pitches and bursts are multiples of 256 bytes."

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "A burst is at most 8 beats of 32 bytes, so AWLEN never passes 7."

[[allow]]
what = "constant_output"
names = ["axi_awsize"]
reason = "Every beat carries the full 32 bytes of the 256-bit bus, so AWSIZE is always 5."

[[allow]]
what = "constant_output"
names = ["axi_awburst"]
reason = "Every burst is incrementing (INCR)."

[[allow]]
what = "constant_output"
names = ["axi_awlock"]
reason = "The block issues no exclusive accesses."

[[allow]]
what = "constant_output"
names = ["axi_wstrb"]
reason = "Every beat writes all 32 bytes, because every line is a whole number of 32-byte beats."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "Registers are 32 bits wide at byte addresses, so the two low address bits select nothing."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_pix_n", "rst_cfg_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.rst_sync_n", "u_fab_reset_sync.stage1", "u_fab_reset_sync.rst_sync_n", "u_pix_reset_sync.stage1", "u_pix_reset_sync.rst_sync_n", "u_cfg_reset_sync.stage1", "u_cfg_reset_sync.rst_sync_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through the two flops of its reset_sync, and every other flop takes the synchronized reset or none."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n", "rst_pix_n", "rst_cfg_n"]
modes = ["shift"]
reason = "In scan shift every flop runs on scan_clk and the tester holds the resets high. The reset_sync flops are on no chain."

[[crossing]]
scheme = "synchroniser"
from = ["u_drain_fifo.u_write_pointer.gray", "u_drain_fifo.u_read_pointer.gray", "u_descriptor_fifo.u_write_pointer.gray", "u_descriptor_fifo.u_read_pointer.gray", "u_panel_fifo.u_write_pointer.gray", "u_panel_fifo.u_read_pointer.gray"]
to = ["u_drain_fifo.u_write_pointer_sync.stage1", "u_drain_fifo.u_read_pointer_sync.stage1", "u_descriptor_fifo.u_write_pointer_sync.stage1", "u_descriptor_fifo.u_read_pointer_sync.stage1", "u_panel_fifo.u_write_pointer_sync.stage1", "u_panel_fifo.u_read_pointer_sync.stage1"]
reason = "Gray-coded FIFO pointers, registered in their own clock, so that one bit changes at each step. Each bit passes a sync_cell of the other clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_clear.core_request_q", "u_link_clear.fab_want_q", "u_link_clear.fab_ack_q", "u_panel_fifo.u_link_clear.core_request_q", "u_panel_fifo.u_link_clear.fab_want_q", "u_panel_fifo.u_link_clear.fab_ack_q"]
to = ["u_link_clear.u_request_sync.stage1", "u_link_clear.u_answer_sync.stage1", "u_panel_fifo.u_link_clear.u_request_sync.stage1", "u_panel_fifo.u_link_clear.u_answer_sync.stage1"]
reason = "Levels of the clear handshake between the two sides of a two-clock FIFO, each held until the other side answers. Each passes its own bit of a sync_cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.request_q", "u_settings_cdc.ack_q"]
to = ["u_settings_cdc.u_request_sync.stage1", "u_settings_cdc.u_ack_sync.stage1"]
reason = "Request and acknowledge levels of the settings transfer, each held until the other side answers, through a sync_cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_event_cdc.request_q", "u_core_event_cdc.ack_q", "u_core_event_cdc.toggle_q", "u_fab_event_cdc.request_q", "u_fab_event_cdc.ack_q", "u_fab_event_cdc.toggle_q"]
to = ["u_core_event_cdc.u_request_sync.stage1", "u_core_event_cdc.u_ack_sync.stage1", "u_core_event_cdc.u_toggle_sync.stage1", "u_fab_event_cdc.u_request_sync.stage1", "u_fab_event_cdc.u_ack_sync.stage1", "u_fab_event_cdc.u_toggle_sync.stage1"]
reason = "Request and acknowledge levels of the event transfers and the clk_cfg toggle that times a source's settling after its reset, each through a sync_cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_open_frames.open_flag"]
to = ["u_open_frames.u_flag_sync.stage1"]
reason = "The open-frame flag is a level held from the core reset until the clear handshake's acknowledge returns. clk_fab samples it only at the rise of its clear, two edges after its sync_cell has settled."

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.transfer_q"]
to = ["u_settings_cdc.pending_settings"]
reason = "The transfer copy is loaded before the request rises and held until the acknowledge returns. clk_core copies it into the pending bank only while its request synchronizer (u_settings_cdc.u_request_sync) is high and no acknowledge stands, once at each rise of the request and once more after a core reset that came before the take, when the copy has long been still."

[[crossing]]
scheme = "qualified"
from = ["u_core_event_cdc.held_q", "u_fab_event_cdc.held_q"]
to = ["u_core_event_cdc.cfg_events", "u_fab_event_cdc.cfg_events"]
reason = "The held event bits are loaded before the request rises and held until the acknowledge returns. clk_cfg takes them only while its request synchronizer (u_core_event_cdc.u_request_sync, u_fab_event_cdc.u_request_sync) is high and its acknowledge is still low."

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_fifo.g_entry*"]
to = ["u_axi_write_master.head_q"]
reason = "Descriptor FIFO words, each in the flops of its own clock gate, written before the Gray write pointer moves past them. clk_fab reads an entry only when its synchronized write pointer (u_descriptor_fifo.u_write_pointer_sync) shows it filled."

# POWER
# The chip feeds each rail from a bump array over the block: 15 bumps a rail,
# 43.2 um apart across the M9 straps and 48 um along them, with VDD and VSS
# rows staggered by 24 um. Each bump lands on an M9 strap of its rail, and its
# 16 um pad is modelled by five points along that strap.
[power]
sources.VDD = [
  ["M9", 29.16, 6.5], ["M9", 29.16, 10.5], ["M9", 29.16, 14.5], ["M9", 29.16, 18.5], ["M9", 29.16, 22.5],
  ["M9", 72.36, 6.5], ["M9", 72.36, 10.5], ["M9", 72.36, 14.5], ["M9", 72.36, 18.5], ["M9", 72.36, 22.5],
  ["M9", 115.56, 6.5], ["M9", 115.56, 10.5], ["M9", 115.56, 14.5], ["M9", 115.56, 18.5], ["M9", 115.56, 22.5],
  ["M9", 158.76, 6.5], ["M9", 158.76, 10.5], ["M9", 158.76, 14.5], ["M9", 158.76, 18.5], ["M9", 158.76, 22.5],
  ["M9", 201.96, 6.5], ["M9", 201.96, 10.5], ["M9", 201.96, 14.5], ["M9", 201.96, 18.5], ["M9", 201.96, 22.5],
  ["M9", 29.16, 54.5], ["M9", 29.16, 58.5], ["M9", 29.16, 62.5], ["M9", 29.16, 66.5], ["M9", 29.16, 70.5],
  ["M9", 72.36, 54.5], ["M9", 72.36, 58.5], ["M9", 72.36, 62.5], ["M9", 72.36, 66.5], ["M9", 72.36, 70.5],
  ["M9", 115.56, 54.5], ["M9", 115.56, 58.5], ["M9", 115.56, 62.5], ["M9", 115.56, 66.5], ["M9", 115.56, 70.5],
  ["M9", 158.76, 54.5], ["M9", 158.76, 58.5], ["M9", 158.76, 62.5], ["M9", 158.76, 66.5], ["M9", 158.76, 70.5],
  ["M9", 201.96, 54.5], ["M9", 201.96, 58.5], ["M9", 201.96, 62.5], ["M9", 201.96, 66.5], ["M9", 201.96, 70.5],
  ["M9", 29.16, 102.5], ["M9", 29.16, 106.5], ["M9", 29.16, 110.5], ["M9", 29.16, 114.5], ["M9", 29.16, 118.5],
  ["M9", 72.36, 102.5], ["M9", 72.36, 106.5], ["M9", 72.36, 110.5], ["M9", 72.36, 114.5], ["M9", 72.36, 118.5],
  ["M9", 115.56, 102.5], ["M9", 115.56, 106.5], ["M9", 115.56, 110.5], ["M9", 115.56, 114.5], ["M9", 115.56, 118.5],
  ["M9", 158.76, 102.5], ["M9", 158.76, 106.5], ["M9", 158.76, 110.5], ["M9", 158.76, 114.5], ["M9", 158.76, 118.5],
  ["M9", 201.96, 102.5], ["M9", 201.96, 106.5], ["M9", 201.96, 110.5], ["M9", 201.96, 114.5], ["M9", 201.96, 118.5],
]
sources.VSS = [
  ["M9", 26.16, 30.5], ["M9", 26.16, 34.5], ["M9", 26.16, 38.5], ["M9", 26.16, 42.5], ["M9", 26.16, 46.5],
  ["M9", 69.36, 30.5], ["M9", 69.36, 34.5], ["M9", 69.36, 38.5], ["M9", 69.36, 42.5], ["M9", 69.36, 46.5],
  ["M9", 112.56, 30.5], ["M9", 112.56, 34.5], ["M9", 112.56, 38.5], ["M9", 112.56, 42.5], ["M9", 112.56, 46.5],
  ["M9", 155.76, 30.5], ["M9", 155.76, 34.5], ["M9", 155.76, 38.5], ["M9", 155.76, 42.5], ["M9", 155.76, 46.5],
  ["M9", 198.96, 30.5], ["M9", 198.96, 34.5], ["M9", 198.96, 38.5], ["M9", 198.96, 42.5], ["M9", 198.96, 46.5],
  ["M9", 26.16, 78.5], ["M9", 26.16, 82.5], ["M9", 26.16, 86.5], ["M9", 26.16, 90.5], ["M9", 26.16, 94.5],
  ["M9", 69.36, 78.5], ["M9", 69.36, 82.5], ["M9", 69.36, 86.5], ["M9", 69.36, 90.5], ["M9", 69.36, 94.5],
  ["M9", 112.56, 78.5], ["M9", 112.56, 82.5], ["M9", 112.56, 86.5], ["M9", 112.56, 90.5], ["M9", 112.56, 94.5],
  ["M9", 155.76, 78.5], ["M9", 155.76, 82.5], ["M9", 155.76, 86.5], ["M9", 155.76, 90.5], ["M9", 155.76, 94.5],
  ["M9", 198.96, 78.5], ["M9", 198.96, 82.5], ["M9", 198.96, 86.5], ["M9", 198.96, 90.5], ["M9", 198.96, 94.5],
  ["M9", 26.16, 126.5], ["M9", 26.16, 130.5], ["M9", 26.16, 134.5], ["M9", 26.16, 138.5], ["M9", 26.16, 142.5],
  ["M9", 69.36, 126.5], ["M9", 69.36, 130.5], ["M9", 69.36, 134.5], ["M9", 69.36, 138.5], ["M9", 69.36, 142.5],
  ["M9", 112.56, 126.5], ["M9", 112.56, 130.5], ["M9", 112.56, 134.5], ["M9", 112.56, 138.5], ["M9", 112.56, 142.5],
  ["M9", 155.76, 126.5], ["M9", 155.76, 130.5], ["M9", 155.76, 134.5], ["M9", 155.76, 138.5], ["M9", 155.76, 142.5],
  ["M9", 198.96, 126.5], ["M9", 198.96, 130.5], ["M9", 198.96, 134.5], ["M9", 198.96, 138.5], ["M9", 198.96, 142.5],
]
