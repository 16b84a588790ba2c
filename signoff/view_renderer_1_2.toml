include = "signoff/view_renderer.limits.toml"
name = "view_renderer_1_2"
design = "build/eco12/design.json"

# The gate-level run of test=reset_core on a routed netlist takes about 16 minutes alone, and took 32 to
# 36 of its 40 beside a clean-clone build; make signoff now runs the configurations side by side, so
# every tool's time-out is tripled.
patience = 3

# release 1.2: the flush handshake ECO on release 1.1's routed database
# The equivalence reference is release 1.1's reference netlist with the same edit, so that unchanged
# logic is compared with itself.
[files]
synth = "build/eco12/reference/view_renderer.v"
def = "build/eco12/final/6_final.def"
gds = "build/eco12/final/6_final.gds"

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
from = ["u_input_stage.u_fifo.read_ack", "u_input_stage.u_fifo.read_gray", "u_input_stage.u_fifo.read_request", "u_input_stage.u_fifo.write_ack", "u_input_stage.u_fifo.write_gray", "u_input_stage.u_fifo.write_request", "u_register_port.u_frame_aborted_sync.source_toggle", "u_register_port.u_frame_count_sync.count_gray", "u_register_port.u_frame_done_sync.source_toggle", "u_register_port.u_overrun_sync.source_toggle", "u_register_port.u_settings_transfer.commit_ack", "u_register_port.u_settings_transfer.commit_toggle", "u_register_port.u_settings_transfer.pending_valid", "u_register_port.u_settings_transfer.reset_ack", "u_register_port.u_settings_transfer.reset_held", "u_register_port.u_settings_transfer.settings_wanted"]
reason = "Gray FIFO pointers and flush handshakes, event toggles, the Gray frame count, and the commit and core-reset handshakes, each into its own synchronizer"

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
# The patch changes async_fifo alone, so the draw is kept to it and to the modules that enclose it,
# the input stage and the top, since a kept module takes everything inside it out of the draw. The
# other modules directly under the top are frozen, and with them the modules inside them.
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
module = "register_port"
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

# release 1.1's layout stays as it is but for the cells that the ECO removes and the sinks that it adds
[frozen]
start = "build/eco/final/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # placement: the FIFO's two request flops, whose new instances carry an enable, and the logic of
  # their old next state and of the old flush state, which drives nothing after the edit (the two
  # hold buffers among them were put in by release 1.0's repair)
  "u_input_stage.u_fifo.read_request$_DFF_P_", "u_input_stage.u_fifo.write_request$_DFF_P_",
  "_088275_", "_088552_", "_053615_", "_071216_", "_053861_", "_053862_", "_088553_", "_053878_",
  "_053887_", "_053879_", "_053880_", "_053884_", "_053881_", "_053885_", "_053886_",
  "rebuffer5337", "rebuffer5338",
  # clock tree: the ten new flops, which join leaf nets clknet_leaf_63_core_clk (20 to 24 sinks) and
  # clknet_leaf_9_video_clk (12 to 16 sinks); no tree cell or other sink changes
  "u_input_stage.u_fifo.read_request$_DFFE_PP_",
  "u_input_stage.u_fifo.read_answered$_DFFE_PP_",
  "u_input_stage.u_fifo.read_level$_DFFE_PP_",
  "u_input_stage.u_fifo.u_sync_write_level.stage[0]$_DFF_P_",
  "u_input_stage.u_fifo.u_sync_write_level.stage[1]$_DFF_P_",
  "u_input_stage.u_fifo.write_request$_DFFE_PP_",
  "u_input_stage.u_fifo.write_answered$_DFFE_PP_",
  "u_input_stage.u_fifo.write_level$_DFFE_PP_",
  "u_input_stage.u_fifo.u_sync_read_level.stage[0]$_DFF_P_",
  "u_input_stage.u_fifo.u_sync_read_level.stage[1]$_DFF_P_",
]
reason = "the removed cells are the two replaced request flops with the old request and flush logic, which drives nothing after the patch; the added sinks are the ten new scan flops on two existing leaf nets of core_clk and video_clk"

# ECO size
# The plan estimates about 10 flops and 30 gates, so cells added may reach one and a half times
# that, 60. Cells removed are exactly what the edit replaces in release 1.1's layout: the two request
# flops, 15 gates of their old next state and of the old flush state, and two hold buffers on that
# logic, 19 cells. Nets rerouted allow four nets a cell for 60 cells, which covers the two leaf
# clock nets, the scan links and the nets beside the new wires that the router moves.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
min = 19
max = 19

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240
