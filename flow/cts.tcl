source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock seconds]

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source [file join $platform setRC.tcl]
# the platform's clock wire value is for M2 widths; leaf nets run on M2 to M5 and are priced as M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock [join $::rules(trunk_layers) -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# hold cells, LVT only
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, so they are taken off core_clk here and joined to the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# trees
set max_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $max_skew -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
elapsed "clock tree"

# SRAM clock buffers
# Each SRAM gets a buffer of its own, driven from the same net as the nearest leaf buffer of the
# ungated core tree, so that it is clocked with the registers around it. The clock pin is 25 fF,
# which takes a strong buffer to match a leaf buffer's delay.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $x $y]
}
set leaf_drivers {}
dict for {name entry} [clock_nets core_clk] {
  lassign $entry kind clock net
  if {$kind eq "leaf" && [clock_root $net] eq "core_clk"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_drivers [$iterm getInst]
      }
    }
  }
}
set site_width [dbu 0.054]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [pin_location $pin] pin_x pin_y
  set best ""
  set best_distance inf
  foreach driver $leaf_drivers {
    lassign [pin_location [$driver findITerm Y]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_[string map {. _} [$sram getName]]]
  set net [odb::dbNet_create $block clknet_[string map {. _} [$sram getName]]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # beside the pin, outside the macro and its halo; legalized below
  set macro_box [$sram getBBox]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [dbu 3.0] - [$sram_buffer getWidth] : [$macro_box xMax] + [dbu 3.0]}]
  $buffer setLocation [expr {$x / $site_width * $site_width}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s by %s, beside %s, %.1f um away" [$sram getName] [$buffer getName] [$best getName] [um $best_distance]]
}
global_connect

# trunk nets at double spacing
# The rule is kept in the database. A mixed net, which drives sinks and tree cells, would be
# neither trunk nor leaf, so one stops the stage.
create_ndr {*}$::rules(trunk_ndr)
set kinds [dict create trunk 0 leaf 0 mixed 0]
dict for {name entry} [clock_nets {core_clk video_clk reg_clk}] {
  set kind [lindex $entry 0]
  dict incr kinds $kind
  if {$kind eq "trunk"} {
    assign_ndr -ndr [lindex $::rules(trunk_ndr) 1] -net $name
  } elseif {$kind eq "mixed"} {
    error "clock net $name drives both sinks and tree cells"
  }
}
puts "clock nets: [dict get $kinds trunk] trunk, [dict get $kinds leaf] leaf"
detailed_placement
elapsed "sram clocks and trunk rule"

# constraints again, now that port budgets can count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $stage_dir before_repair

# repair at both corners
# Nets of high fanout (scan_en, scan_mode, the resets) get buffer trees first. scan_en reaches every
# flop and is timed against every clock, and setup repair alone strings long chains on it.
set_max_fanout 32 [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
elapsed "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
# the hold cells are weak, and some of them drive long wires
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 40
elapsed "hold repair"
detailed_placement
check_placement -verbose
global_connect
elapsed "detailed placement"

# tree cells clear of the M6 straps
# Trunk nets may leave M6 and M7 only within 0.2 um of a pin. A tree cell under an M6 supply
# strap gets its via stack stepped sideways on M5 to the next free track, well past that, so
# every cell on a trunk net is moved to the nearest row that keeps its outline this far from
# the straps.
set strap_clearance [dbu 0.1]
set strap_zones {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_zones [list [expr {[$box yMin] - $strap_clearance}] [expr {[$box yMax] + $strap_clearance}]]
      }
    }
  }
}
set strap_zones [lsort -unique -integer -index 0 $strap_zones]
proc clear_of_straps {y0 y1} {
  foreach zone $::strap_zones {
    if {$y0 < [lindex $zone 1] && [lindex $zone 0] < $y1} {
      return 0
    }
  }
  return 1
}
set row_orient {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# fixed cells (taps) by row, which a moved cell must clear by its padding
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc spot_is_free {x0 x1 y} {
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set padding $::site_width
  if {[dict exists $::fixed_spans $y]} {
    foreach span [dict get $::fixed_spans $y] {
      if {$x0 - $padding < [lindex $span 1] && [lindex $span 0] < $x1 + $padding} {
        return 0
      }
    }
  }
  foreach other $::taken {
    if {$y == [lindex $other 1] && $x0 - $padding < [lindex $other 2] && [lindex $other 0] < $x1 + $padding} {
      return 0
    }
  }
  return 1
}
set tree_cells {}
dict for {name entry} [clock_nets {core_clk video_clk reg_clk}] {
  lassign $entry kind clock net
  if {$kind eq "trunk"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set tree_cells [$inst getName] $inst
      }
    }
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
# Every tree cell stays put while the others are legalized around it; those already clear of
# the straps are first entered as taken, so that no moved cell lands on them.
set taken {}
set moved {}
dict for {name inst} $tree_cells {
  set box [$inst getBBox]
  if {[clear_of_straps [$box yMin] [$box yMax]]} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name inst} $tree_cells {
  set box [$inst getBBox]
  if {[clear_of_straps [$box yMin] [$box yMax]]} {
    continue
  }
  set placed 0
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set y [expr {[$box yMin] + $step * $row_height}]
    if {![dict exists $row_orient $y] || ![clear_of_straps $y [expr {$y + [$box dy]}]]} {
      continue
    }
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 14 -14 18 -18 24 -24 30 -30} {
      set x [expr {[$box xMin] + $shift * $site_width}]
      if {[spot_is_free $x [expr {$x + [$box dx]}] $y]} {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y [expr {$x + [$box dx]}] [expr {$y + [$box dy]}]]
        lappend moved $inst
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
}
dict for {name inst} $tree_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name inst} $tree_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set left 0
dict for {name inst} $tree_cells {
  set box [$inst getBBox]
  if {![clear_of_straps [$box yMin] [$box yMax]]} {
    incr left
    puts "tree cell $name stays under a strap at y [um [$box yMin]]"
  }
}
puts "tree cells clear of M6 straps: [dict size $tree_cells] on trunk nets, [llength $moved] moved, $left left under a strap"
elapsed "tree cells off the straps"

estimate_parasitics -placement
report_stage_timing $stage_dir cts
report_clock_tree $stage_dir core_clk
write_summary $stage_dir cts
elapsed "reports"

write_db [file join $stage_dir 5_cts.odb]
write_def [file join $stage_dir 5_cts.def]
write_sdc [file join $stage_dir 5_cts.sdc]
