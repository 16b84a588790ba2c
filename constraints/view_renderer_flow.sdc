# clocks
# functional periods; shift paths are timed at these too, which is tighter than their 100 MHz
create_clock -name core_clk -period 962 [get_ports core_clk]
create_clock -name video_clk -period 6734 [get_ports video_clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan_en and scan_mode stay free here. A clock gate whose test enable is held at 1 passes no clock
# edge in the timer, which would leave the shift paths behind every gate without hold repair.

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# video input
set video_inputs [get_ports {video_valid video_frame_start video_line_start video_rgb[*] video_depth[*]}]
set outside [at_mean_arrival video_clk]
set_input_delay {*}$outside -max 3000 $video_inputs
set_input_delay {*}$outside -min 0 $video_inputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 10000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 10000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# panel stream
set panel_outputs [get_ports {panel_valid panel_data[*] panel_frame_start panel_line_start}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 385 [get_ports panel_ready]
set_input_delay {*}$outside -min 0 [get_ports panel_ready]
set_output_delay {*}$outside -max 480 $panel_outputs
set_output_delay {*}$outside -min 0 $panel_outputs

# scan ports
# Every scan port is timed against all three clocks, since stitching decides the domain of each
# chain. The shift budget of 4 of 10 ns becomes 40% of the core period, which also keeps a scan port
# timed against a foreign domain inside the 962 ps bound of the crossings below.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 385 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 385 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set outside [at_mean_arrival video_clk]
set_input_delay {*}$outside -add_delay -max 385 $scan_inputs
set_input_delay {*}$outside -add_delay -min 0 $scan_inputs
set_output_delay {*}$outside -add_delay -max 385 $scan_outputs
set_output_delay {*}$outside -add_delay -min 0 $scan_outputs
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -add_delay -max 385 $scan_inputs
set_input_delay {*}$outside -add_delay -min 0 $scan_inputs
set_output_delay {*}$outside -add_delay -max 385 $scan_outputs
set_output_delay {*}$outside -add_delay -min 0 $scan_outputs

# resets
# Each reset port feeds only the first stage of its own domain's reset synchronizer, so it is
# asynchronous to every clock. It is given a delay of 0 on that clock so that the timer sees the path,
# and one period of that clock bounds it, so that the first edge that samples a release comes at most
# one cycle after the port rises. The synchronizer makes hold meaningless here.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 962 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock video_clk [get_ports video_rst_n]
set_max_delay -ignore_clock_latency 6734 -from [get_ports video_rst_n]
set_false_path -hold -from [get_ports video_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clock-domain crossings
# The clocks come from separate sources. Every path between them ends in a synchronizer, carries a
# Gray count, or carries data that stay still until a synchronized request or pointer qualifies them.
# Such a path has no setup or hold relation, so it is bounded by the period of the faster clock. The
# bits of one Gray count or held word then land within one cycle of it, ahead of the synchronized
# signal that qualifies them, which needs two. Scan ports also give paths between video_clk and reg_clk.
set_max_delay -ignore_clock_latency 962 -from [get_clocks video_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks video_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 962 -from [get_clocks core_clk] -to [get_clocks video_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks video_clk]
set_max_delay -ignore_clock_latency 962 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 962 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 6734 -from [get_clocks video_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks video_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 6734 -from [get_clocks reg_clk] -to [get_clocks video_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks video_clk]
