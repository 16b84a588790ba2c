source [file join [file dirname [info script]] read_kit.tcl]
set stage_dir $::env(STAGE_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $stage_dir
set started [clock seconds]
proc elapsed {step} {
  puts [format "%s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

read_db $::env(PDN_DB)
read_sdc $::env(SDC_FILE)
source [file join $platform setRC.tcl]
# the platform's clock wire value is for M2 widths; the tree runs on M5 and up
set_wire_rc -clock -layer M5
set signal_layers M2-M7
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source [file join [file dirname [info script]] padding.tcl]
set density $::env(PLACE_DENSITY)
set padding $::rules(padding_sites)

# first placement, wire length only; the pins stay where the floorplan put them
global_placement -skip_io -density $density -pad_left $padding -pad_right $padding
elapsed "first global placement"

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# every endpoint constrained, every register clocked, no loop
if {![check_setup -verbose]} {
  error "the constraints leave endpoints unconstrained or registers unclocked"
}
elapsed "scan stitch"

# global placement counts the padding of every cell, a little more than the listed masters need;
# legalization keeps it for the listed masters only
global_placement -timing_driven -density $density -pad_left $padding -pad_right $padding
elapsed "timing-driven global placement"

estimate_parasitics -placement
buffer_ports
repair_design
elapsed "repair_design"

detailed_placement
improve_placement
check_placement -verbose
report_design_area
elapsed "detailed placement"

set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt_cells
    }
  }
}
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_cells $cells [expr {100 * $slvt_share}]]

# slow corner, flow constraints
estimate_parasitics -placement
set timing [file join $stage_dir timing.rpt]
report_worst_slack -max > $timing
report_wns >> $timing
report_tns >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing

set summary [open [file join $stage_dir worst_paths.txt] w]
puts $summary [format "%-9s %-6s %-60s %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $summary [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary
elapsed "timing reports"

write_db [file join $results_dir 4_place.odb]
write_def [file join $results_dir 4_place.def]
write_verilog $::env(PLACED_NETLIST)

set settings [open [file join $stage_dir place.json] w]
puts $settings [format {{"signal_layers": "%s", "clock_layers": "%s", "padded_masters": %d, "padding_sites": %d, "global_placement_padding_sites": %d, "density": %s, "slvt_share": %.4f}} \
  $signal_layers $clock_layers [llength $padded_masters] $padding $padding $density $slvt_share]
close $settings

# congestion, read from a trial global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file [file join $stage_dir congestion.rpt]
elapsed "trial global route"

# static drop of the grid at an assumed activity and the typical supply, fed over the M9 pins
# as sign-off feeds it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports {scan_en scan_mode scan_in[*] *_rst_n}] -activity 0
set macro_power {fakeram7_256x256 0.003 fakeram_256x128 0.002 fakeram_256x64 0.001}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > [file join $stage_dir power.rpt]
report_power -highest_power_instances 20 >> [file join $stage_dir power.rpt]
set dbu [[ord::get_db_block] getDefUnits]
foreach {net_name volts} {VDD 0.7 VSS 0.0} {
  set sources [file join $stage_dir $net_name.sources]
  set file [open $sources w]
  foreach pin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + 5.4}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 10.8}]} {
        puts $file [format "%.3f, %.3f, 1.6, %s" $x $y $volts]
      }
    }
  }
  close $file
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file [file join $stage_dir $net_name.voltage.csv]
}
elapsed "drop estimate"
