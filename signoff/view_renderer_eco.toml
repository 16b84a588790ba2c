include = "signoff/view_renderer.limits.toml"
name = "view_renderer_eco"
design = "build/eco/design.json"

# The gate-level run of test=reset_core on a routed netlist takes about 16 minutes alone, and took 32 to
# 36 of its 40 beside a clean-clone build; make signoff now runs the configurations side by side, so
# every tool's time-out is tripled.
patience = 3

# release 1.1: the input overflow ECO on the released routed database
# The equivalence reference is the released synthesized netlist with the ECO's cones copied in, so
# that unchanged logic is compared with itself.
[files]
synth = "build/eco/reference/view_renderer.v"
def = "build/eco/final/6_final.def"
gds = "build/eco/final/6_final.gds"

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
# The released modules were judged in release 1.0 and are frozen, so the draw is kept to the modules
# that the ECO changes.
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
module = "gray_count_sync"
reason = "released and frozen"

[[mutants.keep]]
module = "settings_transfer"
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

# the released layout stays as it is but for the cells that the ECO removes and the sinks that it adds
[frozen]
start = "build/pnr/final/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # placement: the released read multiplexer of reg_rdata[3], which drives nothing once bit 3 reads the
  # new sticky bit and which the ECO therefore removes
  "_054371_", "_054372_", "_054373_", "_054374_", "_054375_", "_054376_", "_054377_",
  # clock tree: the new flops, which join leaf net clknet_leaf_6_reg_clk (22 to 26 sinks) and
  # clknet_leaf_9_video_clk (8 to 12 sinks); no tree cell or other sink changes
  "u_register_port.sticky[3]$_DFF_P_",
  "u_register_port.u_input_overflow_sync.flag_seen$_DFF_P_",
  "u_register_port.u_input_overflow_sync.source_flag$_DFFE_PP_",
  "u_register_port.u_input_overflow_sync.source_pending$_DFF_P_",
  "u_register_port.u_input_overflow_sync.u_sync_flag.stage[0]$_DFF_P_",
  "u_register_port.u_input_overflow_sync.u_sync_flag.stage[1]$_DFF_P_",
  "u_register_port.u_input_overflow_sync.u_sync_return.stage[0]$_DFF_P_",
  "u_register_port.u_input_overflow_sync.u_sync_return.stage[1]$_DFF_P_",
]
reason = "the removed cells are the released read multiplexer of reg_rdata[3], which drives nothing after the patch; the added sinks are the eight new scan flops on two existing leaf nets of reg_clk and video_clk"

# ECO size
# The plan estimates about 10 flops and 30 gates. Cells added may reach one and a half times that, for
# the inverters that a register's QN output needs and the buffers of repair. Cells removed cannot
# exceed the 47 gates of the released reg_rdata[3] cone, the only logic that the patch replaces. Nets
# rerouted allow four nets a cell for 60 cells, which covers the two leaf clock nets and the nets
# beside the new wires that the router moves.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 47

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240
