# ASAP7_KIT=FOLDER gatesyn tools/synth.tcl FILE_LIST SDC LANES OUT_DIR SLVT_MAX_PERCENT
lassign $argv file_list sdc lanes out slvt_max
file mkdir $out
set_thread_count 3

# libraries at SS: LVT first, since the first library sets the units, then SLVT, then the SRAMs
set platform $::env(ASAP7_KIT)
set lib $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib/fakeram7_256x256.lib $lib/fakeram_256x64.lib $lib/fakeram_256x128.lib]

# cells
# The platform's own bars, then every flip-flop without a scan twin: the scan flops go in after the
# floorplan, and only DFFHQNx1..3 have one (SDFHx1..3). Flops stay LVT. Clock gates come only from
# the RTL, which instantiates ICGx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFF*_SL}
unset_dont_use ICGx1_ASAP7_75t_L

# The full adder comes in one weak size only, and chains of it in the lanes' multipliers lost
# about 35 ps from this estimate to the global route, which no sizing could win back. Adders are
# built from gates that repair can size.
set_dont_use {FAx1_ASAP7*}

# wires
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_256x256.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# Vt bias and margin
# An SLVT twin counts 1% larger than its LVT cell, a quarter of the default price, which left SLVT
# under a tenth of the cells. Paths get 5% more late derate than the layout will apply, as room for
# what placement and routing lose.
set_layout_estimate -figures {leak_price 0.01 derate 0.05}

# registers pair by name with the RTL, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources {}
set includes {}
set list_file [open $file_list]
foreach word [regsub -all {(//|#)[^\n]*} [read $list_file] ""] {
  if {[string match +incdir+* $word]} {
    foreach folder [lrange [split $word +] 2 end] {
      if {$folder ne ""} { lappend includes -include $folder }
    }
  } else {
    lappend sources $word
  }
}
close $list_file
read_rtl -top view_renderer -parameter LANES=$lanes {*}$includes $sources
read_sdc -read_dir /opt/signoff $sdc

# keep every clock gate of the RTL, since equal and always-open ones would be merged or dropped
# (registers are skipped, as they have no cell to name yet)
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {![dict exists $registers [get_full_name $cell]] && [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

synthesize -effort high -stages $out/stages

# reports
report_results
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

# threshold mix of the standard cells
set counts [dict create L 0 SL 0]
set area [dict create L 0.0 SL 0.0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(S?L)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
    dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
set report [open $out/vt.txt w]
puts $report [format "%-6s %8s %7s %10s" vt cells share area_um2]
foreach vt {L SL} {
  puts $report [format "%-6s %8d %6.1f%% %10.1f" [dict get {L LVT SL SLVT} $vt] [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $area $vt]]
}
close $report
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > $slvt_max} {
  error [format "SLVT takes %.1f%% of the cells, over the limit of %s%%" $slvt $slvt_max]
}

write_netlist $out/view_renderer.v
