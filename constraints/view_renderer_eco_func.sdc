# input overflow handshake, added by release 1.1 to the functional mode
# The loss flag of the video write side crosses into two reg_clk flops, and the register side's copy
# of it returns into two video_clk flops. Neither direction has a setup or hold relation, so each is
# bounded by the period of the faster clock (6734 ps of video_clk) and has no hold check. The flag
# then settles within one video cycle, well inside the two register cycles that the handshake waits.
set_max_delay -ignore_clock_latency 6734 -from [get_clocks video_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks video_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 6734 -from [get_clocks reg_clk] -to [get_clocks video_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks video_clk]
