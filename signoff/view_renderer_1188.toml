include = "signoff/view_renderer_1188.limits.toml"
name = "view_renderer_1188"
design = "build/grade/design.json"

# The gate-level run of test=reset_core on a routed netlist takes about 16 minutes alone, and took 32 to
# 36 of its 40 beside a clean-clone build; make signoff now runs the configurations side by side, so
# every tool's time-out is tripled.
patience = 3

# speed grade 1,188 MHz: release 1.3's function implemented anew at 841.75 ps, in the released outline
# and pins. The design description is release 1.3's patched copy with the grade's core period.
[files]
synth = "build/grade/synth/view_renderer.v"
def = "build/grade/pnr/final/6_final.def"
gds = "build/grade/pnr/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/view_renderer_1188_func.sdc", "constraints/view_renderer_eco_func.sdc"]

# the released shift mode bounds every path at the shift period, which does not depend on the core period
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
