source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock seconds]

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source [file join [file dirname [info script]] padding.tcl]
set_routing_layers -signal M2-M7 -clock [join $::rules(trunk_layers) -]
set block [ord::get_db_block]
set rules_file [file join $platform rcx_patterns.rules]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

extract_parasitics -ext_model_file $rules_file -for_timing
report_stage_timing $stage_dir before_eco
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
# slew is judged on extracted wires, which global routing only estimates; 5% of the limit is kept as margin
set slew_margin 5
set slew_slack [expr {100.0 * [sta::max_slew_check_slack_limit]}]
puts [format "before the ECO: setup %.1f ps at slow, hold %.1f ps at fast, slew slack %.1f%% of the limit" \
  $setup_slack $hold_slack $slew_slack]

# repair on the routed database
# Cells that are neither new nor resized are locked, so that only the changed ones move; the nets
# on their pins lose their wires and are routed again.
set changed_nets 0
if {$setup_slack < 0 || $hold_slack < 0 || $slew_slack < $slew_margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin 0 -skip_cell_moves
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -skip_cell_moves
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set changed_nets [dict size $nets]
  puts "eco: [llength $touched] cells new or resized, $changed_nets nets routed again"

  set leaf_nets {}
  set trunk_nets {}
  dict for {name entry} [clock_nets {core_clk video_clk reg_clk}] {
    lappend [lindex $entry 0]_nets $name
  }
  hook clock_layers
  global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt]
  detailed_route -output_drc [file join $stage_dir route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $fillers
  global_connect
  check_placement -verbose
  elapsed "eco"
}

drt::check_drc -output_file [file join $stage_dir drc.rpt]
set drc_count [report_violations [file join $stage_dir drc.rpt]]
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
write_clock_nets [file join $stage_dir clock_nets.txt]
write_db [file join $stage_dir 5_eco.odb]
write_def [file join $stage_dir 5_eco.def]

extract_parasitics -ext_model_file $rules_file -for_timing
report_stage_timing $stage_dir eco
report_clock_tree $stage_dir core_clk
write_summary $stage_dir eco "overflow" 0 "router DRC" $drc_count "antenna" $antenna_count "nets rerouted" $changed_nets
elapsed "eco reports"
