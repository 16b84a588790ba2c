include = "signoff/view_renderer.limits.toml"
name = "view_renderer_1_3"
design = "build/eco13/design.json"

# The gate-level run of test=reset_core on a routed netlist takes about 16 minutes alone, and took 32 to
# 36 of its 40 beside a clean-clone build; make signoff now runs the configurations side by side, so
# every tool's time-out is tripled.
patience = 3

# release 1.3: the settings crossing ECO on release 1.2's routed database
# The equivalence reference is release 1.2's reference netlist with the same edit, so that unchanged
# logic is compared with itself.
[files]
synth = "build/eco13/reference/view_renderer.v"
def = "build/eco13/final/6_final.def"
gds = "build/eco13/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/view_renderer_func.sdc", "constraints/view_renderer_eco_func.sdc"]

# the released shift mode already bounds every path between video_clk and reg_clk
[[mode]]
name = "shift"
sdc = ["constraints/view_renderer_shift.sdc"]

# own macro models: the kit's merge a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide and the widest register holds 16 bits, so the upper write-data bits are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input_stage.u_fifo.read_ack", "u_input_stage.u_fifo.read_gray", "u_input_stage.u_fifo.read_request", "u_input_stage.u_fifo.write_ack", "u_input_stage.u_fifo.write_gray", "u_input_stage.u_fifo.write_request", "u_register_port.u_frame_aborted_sync.source_toggle", "u_register_port.u_frame_count_sync.count_gray", "u_register_port.u_frame_done_sync.source_toggle", "u_register_port.u_overrun_sync.source_toggle", "u_register_port.u_settings_transfer.commit_ack", "u_register_port.u_settings_transfer.commit_toggle", "u_register_port.u_settings_transfer.pending_valid", "u_register_port.u_settings_transfer.reset_held", "u_register_port.u_settings_transfer.settings_wanted"]
reason = "Gray FIFO pointers and flush handshakes, event toggles, the Gray frame count, and the commit and core-reset handshakes, each into its own synchronizer"

# core release handshake of release 1.3, one bit each way
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_settings_transfer.core_release"]
reason = "the register side's release of the core, a single bit that keeps its value through a register reset, crosses into the two core_clk flops of u_sync_release"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_settings_transfer.release_seen"]
reason = "the core's answer that it has seen the release low, a single bit, crosses into the two reg_clk flops of u_sync_release_seen"

# input overflow handshake, both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_input_overflow_sync.source_flag"]
reason = "the video write side's loss flag stays raised until its copy returns, and crosses into two reg_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_input_overflow_sync.u_sync_flag.stage[1]"]
reason = "the register side's synchronized copy of the loss flag returns into two video_clk flops"

# flushing levels of the FIFO's flush handshake, one each way
[[crossing]]
scheme = "synchroniser"
from = ["u_input_stage.u_fifo.write_level"]
reason = "the video side's flushing level, a single bit that holds the read side in its flush, crosses into two core_clk flops like the request and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_stage.u_fifo.read_level"]
reason = "the core side's flushing level, a single bit that holds the write side in its flush, crosses into two video_clk flops like the request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_input_stage.u_fifo.g_word[*].word_data"]
to = ["u_input_stage.u_fifo.read_data"]
reason = "FIFO words are written before the Gray write pointer that makes them readable crosses"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_settings_transfer.transfer"]
to = ["u_register_port.u_settings_transfer.pending", "u_register_port.u_settings_transfer.shadow"]
reason = "the transfer register holds still while the commit toggle that qualifies it crosses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "outside reset pin, synchronized by two flops in the core domain"

[[crossing]]
scheme = "reset"
from = ["video_rst_n"]
to = ["u_video_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "outside reset pin, synchronized by two flops in the video domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.rst_n_sync"]
modes = ["func"]
reason = "outside reset pin, synchronized by two flops in the register domain"

# mutants on the changed logic
# The patch changes settings_transfer and register_port, so the draw is kept to them and to the top
# that encloses them. register_port is not kept, since a kept module takes everything inside it out
# of the draw. The other modules under the top and under register_port are frozen, and with them
# the modules inside them.
[[mutants.keep]]
module = "sync_bit"
reason = "released and frozen"

[[mutants.keep]]
module = "reset_sync"
reason = "released and frozen"

[[mutants.keep]]
module = "clock_gate"
reason = "released and frozen"

[[mutants.keep]]
module = "sram_256x256"
reason = "released and frozen"

[[mutants.keep]]
module = "sram_256x64"
reason = "released and frozen"

[[mutants.keep]]
module = "sram_256x128"
reason = "released and frozen"

[[mutants.keep]]
module = "event_sync"
reason = "released and frozen"

[[mutants.keep]]
module = "event_handshake"
reason = "released and frozen"

[[mutants.keep]]
module = "gray_count_sync"
reason = "released and frozen"

[[mutants.keep]]
module = "input_stage"
reason = "released and frozen"

[[mutants.keep]]
module = "row_sequencer"
reason = "released and frozen"

[[mutants.keep]]
module = "depth_arbiter"
reason = "released and frozen"

[[mutants.keep]]
module = "view_lane"
reason = "released and frozen"

[[mutants.keep]]
module = "view_map"
reason = "released and frozen"

[[mutants.keep]]
module = "gather"
reason = "released and frozen"

[[mutants.keep]]
module = "panel_output"
reason = "released and frozen"

# release 1.2's layout stays as it is but for the cells that the ECO removes, the two flops that it
# renames and the sinks that it adds
[frozen]
start = "build/eco12/final/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # placement: the register side's reset acknowledge, which core_release replaces, and the logic
  # that drives nothing after the edit: the acknowledge's next state (1), the old reset condition
  # of the transfer register (7) and four of its bits (4), the old next state of the commit toggle
  # (3), the old exit from COMMIT_SENT (1) and the old next state of the core-reset status bit (1)
  "u_register_port.u_settings_transfer.reset_ack$_DFF_P_",
  "_088550_", "_082836_", "_082827_", "_082835_", "_082826_", "_082834_", "_082828_", "_082830_",
  "_082915_", "_082924_", "_082993_", "_083056_", "_088459_", "_088458_", "_088457_", "_054311_",
  "_054750_",
  # placement and clock tree: the synchronizer behind the acknowledge keeps its two flops, place,
  # clock leaf and nets under the name that the RTL gives it in release 1.3
  "u_register_port.u_settings_transfer.u_sync_reset_ack.stage[0]$_DFF_P_",
  "u_register_port.u_settings_transfer.u_sync_reset_ack.stage[1]$_DFF_P_",
  "u_register_port.u_settings_transfer.u_sync_release.stage[0]$_DFF_P_",
  "u_register_port.u_settings_transfer.u_sync_release.stage[1]$_DFF_P_",
  # clock tree: the ten new flops. core_release takes the acknowledge's place on
  # clknet_leaf_6_reg_clk, eight register-side flops join clknet_leaf_3_reg_clk (22 to 30 sinks) and
  # release_seen joins clknet_leaf_10_core_clk (22 to 23 sinks); no tree cell or other sink changes
  "u_register_port.u_settings_transfer.core_release$_DFF_P_",
  "u_register_port.u_settings_transfer.core_view_last[0]$_DFF_P_",
  "u_register_port.u_settings_transfer.core_view_last[1]$_DFF_P_",
  "u_register_port.u_settings_transfer.core_view_last[2]$_DFF_P_",
  "u_register_port.u_settings_transfer.core_view_last[3]$_DFF_P_",
  "u_register_port.u_settings_transfer.core_in_reset_view$_DFFE_PP_",
  "u_register_port.u_settings_transfer.core_pending_view$_DFFE_PP_",
  "u_register_port.u_settings_transfer.u_sync_release_seen.stage[0]$_DFF_P_",
  "u_register_port.u_settings_transfer.u_sync_release_seen.stage[1]$_DFF_P_",
  "u_register_port.u_settings_transfer.release_seen$_DFFE_PP_",
]
reason = "the removed cells are the replaced reset acknowledge with the old logic that drives nothing after the patch; the renamed flops are the acknowledge's synchronizer, unchanged but for its name; the added sinks are the ten new scan flops on three existing leaf nets of reg_clk and core_clk"

# ECO size
# The plan estimates about 6 flops and 30 gates, so cells added may reach one and a half times
# that, 54. Sign-off counts the two renamed synchronizer flops as removed under their old names and
# added under their new ones. Cells removed are therefore exactly what the edit takes out of
# release 1.2's layout, the reset acknowledge and the 17 gates listed under [frozen] that drive
# nothing after the edit, and the two renamed flops, 20 cells. Nets rerouted allow four nets a cell
# for 54 cells, which covers the three leaf clock nets, the scan links and the nets beside the new
# wires that the router moves.
[[goal]]
figure = "cells_added"
max = 54

[[goal]]
figure = "cells_removed"
min = 20
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 216
