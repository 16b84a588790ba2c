source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock seconds]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]

# layers: no signal above M7, trunks on M6 and M7, leaves on M2 to M5
set_routing_layers -signal M2-M7 -clock [join $::rules(trunk_layers) -]
# Trunk nets that feed clock gates count as leaves for the layer option, so each clock net
# gets its layers by name.
set leaf_nets {}
set trunk_nets {}
dict for {name entry} [clock_nets {core_clk video_clk reg_clk}] {
  lassign $entry kind clock net
  if {$kind eq "leaf"} {
    lappend leaf_nets $name
  } elseif {$kind eq "trunk"} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      error "trunk net $name has lost its spacing rule"
    }
    lappend trunk_nets $name
  }
}
hook clock_layers

# global route; without -allow_congestion it stops on any overflow
# The first global routes fill a seventh of each layer at most, with no overflow and under 1% of
# the die above what detailed routing can fill, so no layer is derated.
set_global_routing_layer_adjustment M2-M7 0
global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose
elapsed "global route"
estimate_parasitics -global_routing
report_stage_timing $stage_dir global_route

# repair on the global routes; the cells that move are routed again incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_repaired.rpt]
estimate_parasitics -global_routing
report_stage_timing $stage_dir repaired
write_summary $stage_dir global_route "overflow" 0
file rename -force [file join $stage_dir summary.txt] [file join $stage_dir global_route.summary.txt]
elapsed "repair at global route"

# detailed routing starts only near timing closure
set global_route_slack [functional_slack slow]
if {$global_route_slack < $::env(ROUTE_MIN_SLACK)} {
  error [format "setup slack at global route %.1f ps, below %s ps: not routed in detail" $global_route_slack $::env(ROUTE_MIN_SLACK)]
}

# antennas
# The kit's LEF has no antenna rules and the library no diode, so a violation here means a
# changed kit and stops the stage.
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations at global route"
}

# detailed route
detailed_route -output_drc [file join $stage_dir route_drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
elapsed "detailed route"
set antenna_count [check_antennas -report_file [file join $stage_dir antenna_routed.rpt]]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after detailed routing"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

drt::check_drc -output_file [file join $stage_dir drc.rpt]
set drc_count [report_violations [file join $stage_dir drc.rpt]]
write_clock_nets [file join $stage_dir clock_nets.txt]
write_db [file join $stage_dir 5_route.odb]
write_def [file join $stage_dir 5_route.def]
elapsed "checks"

# routed timing on extracted wires
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules] -for_timing
report_stage_timing $stage_dir route
report_clock_tree $stage_dir core_clk
write_summary $stage_dir route "overflow" 0 "router DRC" $drc_count "antenna" $antenna_count
elapsed "routed timing"
