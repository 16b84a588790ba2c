source [file join [file dirname [info script]] read_corners.tcl]
set_thread_count $::env(THREADS)

read_db $::env(FINAL_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# the two clocks alone, without the crossing bounds, so that each path shows its clock latencies
create_clock -name core_clk -period 962 [get_ports core_clk]
create_clock -name video_clk -period 6734 [get_ports video_clk]
set_propagated_clock [all_clocks]

# the flush request and each Gray write-pointer bit, from their video_clk flops to the first core_clk stage
set fifo u_input_stage.u_fifo
set pairs [list request $fifo.write_request $fifo.u_sync_write_request.stage\\\[0\\\]]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pairs gray$bit $fifo.write_gray\\\[$bit\\\] $fifo.g_pointer_sync\\\[$bit\\\].u_sync_write_gray.stage\\\[0\\\]
}

set report [file join $::env(STAGE_DIR) paths.rpt]
sta::redirect_file_begin $report
foreach {label from to} $pairs {
  set launch [get_cells "${from}\$*"]
  set capture [get_cells "${to}\$*"]
  if {[llength $launch] != 1 || [llength $capture] != 1} {
    error "$label: [llength $launch] launch and [llength $capture] capture registers"
  }
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "path $label $corner $side"
      report_checks -corner $corner -path_delay $side -from [get_pins -of_objects $launch -filter "name == CLK"] \
        -to [get_pins -of_objects $capture -filter "name == D"] -format full_clock_expanded -digits 2
    }
  }
}
sta::redirect_file_end
puts "flush crossing report: $report"
