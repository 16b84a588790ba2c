source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock seconds]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock [join $::rules(trunk_layers) -]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# trunk shapes that the manufacturability report found too close to another shape
# The net that can move loses its wires and is routed again around a keep-out: the fixed shape
# grown by the gap between the trunk spacing and the layer's own, so that the router's minimum
# spacing to the keep-out gives the trunk spacing to the shape. A signal net moves away from a
# trunk; a trunk moves away from a supply shape or a reserved track. The kept trunk nets are held
# with dont_touch meanwhile, because the keep-outs cover them.
set offenders [open $::env(OFFENDERS)]
set lines [split [string trim [read $offenders]] "\n"]
close $offenders
set reroute [dict create]
set kept [dict create]
set keep_outs {}
set layer_misses [dict create]
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  set words [split $line]
  set kind [lindex $words 0]
  if {$kind eq "layer"} {
    dict lappend layer_misses [lindex $words 1] [lrange $words 3 6]
    continue
  }
  if {$kind ne "spacing" || [llength $words] != 12} {
    error "clearance: cannot read '$line'"
  }
  lassign $words kind trunk_name other_name layer_name
  set trunk_box [lrange $words 4 7]
  set other_box [lrange $words 8 11]
  set layer [$tech findLayer $layer_name]
  set grow [expr {[dbu $::rules(trunk_spacing)] - [$layer getSpacing]}]
  set other [$block findNet $other_name]
  if {$other ne "NULL" && ![$other isSpecial]} {
    dict set reroute $other_name $other
    dict set kept $trunk_name 1
    set fixed $trunk_box
  } else {
    dict set reroute $trunk_name [$block findNet $trunk_name]
    set fixed $other_box
  }
  lassign $fixed x0 y0 x1 y1
  lappend keep_outs [list $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# tree cells whose pin could not be reached straight from M6
# A trunk piece off M6 and M7 beyond the reach of a pin means that no free M6 track lay above that
# pin, mostly because other trunk spines run there. The cell nearest the piece moves to the
# nearest empty spot a few rows away, clear of the supply straps, and its nets are routed again.
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {[$box yMin] - [dbu 0.1]}] [expr {[$box yMax] + [dbu 0.1]}]]
      }
    }
  }
}
proc clear_of_straps {y0 y1} {
  foreach zone $::straps {
    if {$y0 < [lindex $zone 1] && [lindex $zone 0] < $y1} {
      return 0
    }
  }
  return 1
}
set moved_cells {}
if {[dict size $layer_misses]} {
  remove_fillers
  set site_width [dbu 0.054]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_orient {}
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {name pieces} $layer_misses {
    set net [$block findNet $name]
    lassign [lindex $pieces 0] px0 py0 px1 py1
    set best ""
    set best_distance inf
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set dx [expr {max(0, max([$box xMin] - $px1, $px0 - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $py1, $py0 - [$box yMax]))}]
      if {$dx + $dy < $best_distance} {
        set best [$iterm getInst]
        set best_distance [expr {$dx + $dy}]
      }
    }
    set box [$best getBBox]
    set width [$box dx]
    set placed 0
    foreach step {2 -2 3 -3 4 -4 5 -5 6 -6} {
      set y [expr {[$box yMin] + $step * $row_height}]
      if {![dict exists $row_orient $y] || ![clear_of_straps $y [expr {$y + [$box dy]}]]} {
        continue
      }
      foreach shift {0 2 -2 4 -4 8 -8 12 -12 16 -16 24 -24 32 -32} {
        set x [expr {[$box xMin] + $shift * $site_width}]
        set inside 0
        foreach span [dict get $row_spans $y] {
          if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
            set inside 1
          }
        }
        set free $inside
        if {$free && [dict exists $occupied $y]} {
          foreach span [dict get $occupied $y] {
            if {$x - $site_width < [lindex $span 1] && [lindex $span 0] < $x + $width + $site_width} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set old_x [$box xMin]
          set old_y [$box yMin]
          dict lappend occupied $y [list $x [expr {$x + $width}]]
          $best setOrient [dict get $row_orient $y]
          $best setLocation $x $y
          lappend moved_cells $best
          foreach iterm [$best getITerms] {
            set cell_net [$iterm getNet]
            if {$cell_net ne "NULL" && [$cell_net getSigType] ni {POWER GROUND}} {
              dict set reroute [$cell_net getName] $cell_net
            }
          }
          puts [format "clearance: %s moved %.3f um, %.3f um" [$best getName] [um [expr {$x - $old_x}]] \
            [um [expr {$y - $old_y}]]]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      puts "clearance: no spot found for [$best getName]"
    }
  }
  global_connect
}

foreach name [dict keys $reroute] {
  dict unset kept $name
}
puts "clearance: [llength $keep_outs] trunk shapes too close, [dict size $layer_misses] trunk nets off their layers, [llength $moved_cells] tree cells moved, [dict size $reroute] nets to route again"

set drc_count 0
if {[dict size $reroute]} {
  set obstructions {}
  foreach entry $keep_outs {
    lappend obstructions [odb::dbObstruction_create $block {*}$entry]
  }
  if {[dict size $kept]} {
    set_dont_touch [get_nets [dict keys $kept]]
  }
  set leaf_nets {}
  set trunk_nets {}
  dict for {name entry} [clock_nets {core_clk video_clk reg_clk}] {
    lappend [lindex $entry 0]_nets $name
  }
  hook clock_layers
  global_route -start_incremental
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt]
  detailed_route -output_drc [file join $stage_dir route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $moved_cells]} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
  }
  if {[dict size $kept]} {
    unset_dont_touch [get_nets [dict keys $kept]]
  }
  elapsed "clearance"
}

drt::check_drc -output_file [file join $stage_dir drc.rpt]
set drc_count [report_violations [file join $stage_dir drc.rpt]]
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
write_clock_nets [file join $stage_dir clock_nets.txt]
write_db [file join $stage_dir 5_clear.odb]
write_def [file join $stage_dir 5_clear.def]

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules] -for_timing
report_stage_timing $stage_dir clearance
report_clock_tree $stage_dir core_clk
write_summary $stage_dir clearance "overflow" 0 "router DRC" $drc_count "antenna" $antenna_count \
  "nets rerouted" [dict size $reroute]
elapsed "clearance reports"
