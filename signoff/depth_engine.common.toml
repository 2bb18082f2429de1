[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# shift mode has no budget of the specification's: every port keeps at least the tightest functional one
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Density stays off. TM2.c (at least 25% TopMetal2) can only be met by the chip grid and the chip's fill, because
# the block draws nothing on TopMetal2; the other density rules are run on their own (own check density).
[decks]
density = false

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "each 16-bit lane of the sample stream carries a 12-bit code, and its upper four bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# test mode entries come first, since they leave out the main mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives every register's reset directly and holds it while the clocks run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, released through a reset_sync in their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_toggle", "u_bridge.ack_toggle"]
reason = "apb bridge request and acknowledge toggles, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage", "u_apb_reset.second_stage"]
reason = "each side takes the other side's reset state as a synchronous clear of its handshake"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.reply_rdata", "u_bridge.reply_error"]
reason = "access held at its source and loaded on the other side behind a clock gate enabled by the synchronized toggle"
