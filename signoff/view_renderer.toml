include = "signoff/view_renderer.limits.toml"
design = "design.json"

# The gate-level run of test=reset_core on a routed netlist takes about 16 minutes alone, and took 32 to
# 36 of its 40 beside a clean-clone build; make signoff now runs the configurations side by side, so
# every tool's time-out is tripled.
patience = 3

[files]
synth = "build/synth/view_renderer.v"
def = "build/pnr/final/6_final.def"
gds = "build/pnr/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/view_renderer_func.sdc"]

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
