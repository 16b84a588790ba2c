# clocks
# the tester shifts every domain at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name video_clk -period 10000 [get_ports video_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# shift on
# The tester holds both test inputs high for the whole shift. Then scan_en opens every clock gate and
# selects the scan inputs, and scan_mode keeps the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# video input
set video_inputs [get_ports {video_valid video_frame_start video_line_start video_rgb[*] video_depth[*]}]
set outside [at_mean_arrival video_clk]
set_input_delay {*}$outside -max 4000 $video_inputs
set_input_delay {*}$outside -min 0 $video_inputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# panel stream
set panel_outputs [get_ports {panel_valid panel_data[*] panel_frame_start panel_line_start}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [get_ports panel_ready]
set_input_delay {*}$outside -min 0 [get_ports panel_ready]
set_output_delay {*}$outside -max 4000 $panel_outputs
set_output_delay {*}$outside -min 0 $panel_outputs

# scan chains
# Each chain stays in one clock domain, which is decided at stitching, so every scan port is timed
# against all three clocks. Only its own chain's domain gives a real path, the others are crossings.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set outside [at_mean_arrival video_clk]
set_input_delay {*}$outside -add_delay -max 4000 $scan_inputs
set_input_delay {*}$outside -add_delay -min 0 $scan_inputs
set_output_delay {*}$outside -add_delay -max 4000 $scan_outputs
set_output_delay {*}$outside -add_delay -min 0 $scan_outputs
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -add_delay -max 4000 $scan_inputs
set_input_delay {*}$outside -add_delay -min 0 $scan_inputs
set_output_delay {*}$outside -add_delay -max 4000 $scan_outputs
set_output_delay {*}$outside -add_delay -min 0 $scan_outputs

# resets
# Each reset port feeds only the first stage of its own domain's reset synchronizer, so it is
# asynchronous to every clock. It is given a delay of 0 on that clock so that the timer sees the path,
# and one shift period bounds it. The synchronizer makes hold meaningless here.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock video_clk [get_ports video_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n video_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n video_rst_n reg_rst_n}]

# clock-domain crossings
# The domains keep their own clock trees, which are not balanced against each other, and no chain
# crosses a domain. Paths between the clocks are functional crossings or a scan port timed against
# a foreign domain, so they are bounded by one shift period and have no hold check. Scan ports give
# paths between video_clk and reg_clk too.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks video_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks video_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks video_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks video_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks video_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks video_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks video_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks video_clk]
