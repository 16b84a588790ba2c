rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/async_fifo.sv
rtl/input_stage.sv
rtl/event_sync.sv
rtl/gray_count_sync.sv
rtl/settings_transfer.sv
rtl/register_port.sv
rtl/row_sequencer.sv
rtl/depth_arbiter.sv
rtl/lane_word_assembler.sv
rtl/view_lane.sv
rtl/view_map.sv
rtl/disparity_select.sv
rtl/bilinear_tap.sv
rtl/gather.sv
rtl/panel_output.sv
rtl/view_renderer.sv
