include = "signoff/view_renderer.limits.toml"
name = "view_renderer_1_4"
design = "build/eco14/design.json"

# The gate-level run of test=reset_core on a routed netlist takes about 16 minutes alone, and took 32 to
# 36 of its 40 beside a clean-clone build; make signoff now runs the configurations side by side, so
# every tool's time-out is tripled.
patience = 3

# release 1.4: the frame count crossing ECO on release 1.3's routed database
# The equivalence reference is release 1.3's reference netlist with the same edit, so that unchanged
# logic is compared with itself.
[files]
synth = "build/eco14/reference/view_renderer.v"
def = "build/eco14/final/6_final.def"
gds = "build/eco14/final/6_final.gds"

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
reason = "Gray FIFO pointers and flush handshakes, event toggles, the Gray frame count, whose reset the register side takes only when two successive edges see the same value, and the commit and core-reset handshakes, each into its own synchronizer"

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
# The patch changes gray_count_sync alone, so the draw is kept to it and to register_port and the top
# that enclose it. A kept module takes everything inside it out of the draw, so the enclosing modules
# are not kept. The other modules under the top and under register_port are frozen, and with them
# the modules inside them. Every clock gate lies inside a frozen module, so clock_gate is not named.
[[mutants.keep]]
module = "sync_bit"
reason = "released and frozen"

[[mutants.keep]]
module = "reset_sync"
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
module = "settings_transfer"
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


# release 1.3's layout stays as it is but for the cells that the ECO removes and the sinks that it adds
[frozen]
start = "build/eco13/final/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # placement: the gates of the old read cones of reg_rdata[0] to reg_rdata[15], which the edit
  # replaces and which then drive nothing
  "_054322_", "_054323_", "_054327_", "_054329_", "_054333_", "_054334_", "_054335_", "_054336_", "_054337_",
  "_054338_", "_054339_", "_054340_", "_054341_", "_054342_", "_054343_", "_054344_", "_054345_", "_054346_",
  "_054347_", "_054348_", "_054349_", "_054353_", "_054354_", "_054355_", "_054356_", "_054357_", "_054358_",
  "_054359_", "_054360_", "_054361_", "_054362_", "_054363_", "_054364_", "_054365_", "_054366_", "_054367_",
  "_054368_", "_054369_", "_054370_", "_054384_", "_054386_", "_054387_", "_054392_", "_054394_", "_054395_",
  "_054399_", "_054400_", "_054401_", "_054403_", "_054404_", "_054405_", "_054406_", "_054447_", "_054448_",
  "_054450_", "_054452_", "_054453_", "_054454_", "_054455_", "_054456_", "_054458_", "_054459_", "_054462_",
  "_054463_", "_054464_", "_054467_", "_054468_", "_054469_", "_054473_", "_054474_", "_054478_", "_054479_",
  "_054483_", "_054484_", "_054488_", "_054489_", "_054493_", "_054494_", "_054498_", "_054499_", "eco_cell_054038",
  "eco_cell_054061", "eco_cell_054062", "eco_cell_054063", "eco_cell_054088", "eco_cell_054089", "eco_cell_054090", "eco_cell_054091", "eco_cell__016971__inverted",
  # clock tree: the 32 new flops, which join clknet_leaf_4_reg_clk beside the frame count's
  # synchronizers (21 to 53 sinks); no tree cell or other sink changes
  "u_register_port.u_frame_count_sync.gray_held[0]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[1]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[2]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[3]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[4]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[5]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[6]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[7]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[8]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[9]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[10]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[11]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[12]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[13]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_held[14]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_held[15]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[0]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[1]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[2]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[3]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[4]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[5]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[6]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[7]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[8]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[9]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[10]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[11]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[12]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[13]$_DFF_P_",
  "u_register_port.u_frame_count_sync.gray_last[14]$_DFF_P_", "u_register_port.u_frame_count_sync.gray_last[15]$_DFF_P_",
]
reason = "the removed cells are the old read cones of the FRAME_COUNT bits, which drive nothing after the patch; the added sinks are the 32 new scan flops of the frame count crossing on one leaf net of reg_clk"

# ECO size
# The change of reg_rdata[0] to reg_rdata[15] shows only at the FRAME_COUNT address, which random
# values miss, and no move of released nets mends it under the exact comparison, so the edit copies
# the read cones of those bits whole. It adds 32 scan flops and 166 gates and removes the 89 gates
# of the old cones (the edit stage's count). The bounds hold the ECO to that size. Nets rerouted
# allow four nets a cell for 198 cells, which covers the leaf clock net, the scan links and the
# nets beside the new wires that the router moves.
[[goal]]
figure = "cells_added"
max = 198

[[goal]]
figure = "cells_removed"
min = 89
max = 89

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 792
