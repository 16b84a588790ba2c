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
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock [join $::rules(trunk_layers) -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source [file join [file dirname [info script]] padding.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set trunk_report [open [file join $stage_dir trunk.rpt] w]

# SRAM clock pins off the tree, joined to the nearest tap's leaves once they are built
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# core_clk's registers and clock gates off the port for now
set clock_net [[$block findBTerm core_clk] getNet]
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[is_sink $iterm]} {
    lappend registers $iterm
  } elseif {[is_clock_gate [$iterm getInst]]} {
    lappend gates $iterm
  } elseif {[$iterm isInputSignal]} {
    error "core_clk reaches [[$iterm getInst] getName], neither register nor clock gate"
  }
}
foreach iterm [concat $registers $gates] {
  $iterm disconnect
}

# video_clk and reg_clk get the tree builder's own trees, gated branches balanced as released
set max_skew $::env(CTS_MAX_SKEW)
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -max_skew $max_skew -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
elapsed "video and register trees"

# floorplan: the band between the macro rows and the columns between macro edges
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_ym [expr {($core_y0 + $core_y1) / 2}]
set band_y0 $core_y0
set band_y1 $core_y1
set edges [list $core_x0 $core_x1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend edges [um [$box xMin]] [um [$box xMax]]
  if {([$box yMin] + [$box yMax]) / 2 > [dbu $core_ym]} {
    set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
  } else {
    set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
  }
}
set edges [lsort -real -unique $edges]
set spine_y [expr {($band_y0 + $band_y1) / 2}]
puts $trunk_report [format "band between the macro rows: y %.2f to %.2f um, spine at %.2f um" $band_y0 $band_y1 $spine_y]

# Columns run between macro edges, split where wider than the tap pitch; narrow slivers beside a
# macro join the next column. Each column has one tap on the spine.
set tap_pitch 40.0
set min_column 10.0
set columns {}
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  set width [expr {$x1 - $x0}]
  if {$width < $min_column} {
    continue
  }
  set count [expr {max(1, round($width / $tap_pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend columns [expr {$x0 + ($i + 0.5) * $width / $count}]
  }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc nearest {x y points} {
  set best -1
  set best_distance inf
  set index 0
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc nearest_column {x} {
  return [nearest $x 0 [lmap column $::columns {list $column 0}]]
}

# legal spots for trunk cells: in a row, clear of the M6 straps, of fixed cells and of each other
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
proc clear_of_straps {y0 y1} {
  foreach zone $::strap_zones {
    if {$y0 < [lindex $zone 1] && [lindex $zone 0] < $y1} {
      return 0
    }
  }
  return 1
}
set site_width [dbu 0.054]
set row_orient {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set taken {}
proc spot_is_free {x0 x1 y} {
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set padding [expr {2 * $::site_width}]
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

# place a trunk cell on the nearest legal spot to a planned point, and hold it there
# Only the cells planned on the spine (the centre, half drivers and feeds) take the rows under it.
# Another tree cell there finds the M6 tracks above its pins taken by the spine's wide wires, and
# the router then reaches it on M5 and below: in the layout of commit 5114643, column 8's tap sat
# at the spine with its delay cells, and two clearance passes left three trunk nets off M6 and M7.
set spine_keep 0.6
set spine_cells {}
proc place_trunk_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target_x [expr {[dbu $x] - $width / 2}]
  set target_y [expr {[dbu $y] - $height / 2}]
  set on_spine [expr {$y == $::spine_y}]
  set best {}
  set best_distance inf
  dict for {row_y orient} $::row_orient {
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > $best_distance || ![clear_of_straps $row_y [expr {$row_y + $height}]]} {
      continue
    }
    if {!$on_spine && abs([um [expr {$row_y + $height / 2}]] - $::spine_y) < $::spine_keep} {
      continue
    }
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set spot_x [expr {($target_x / $::site_width + $sign * $step) * $::site_width}]
        if {[spot_is_free $spot_x [expr {$spot_x + $width}] $row_y]} {
          set distance [expr {$dy + abs($spot_x - $target_x)}]
          if {$distance < $best_distance} {
            set best [list $spot_x $row_y $orient]
            set best_distance $distance
          }
          set found 1
        }
      }
      if {$found || $step * $::site_width > $best_distance} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "no spot for [$inst getName] near $x $y"
  }
  lassign $best spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  lappend ::taken [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $height}]]
  return [list [um $spot_x] [um $spot_y]]
}

proc trunk_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lassign [place_trunk_cell $inst $x $y] placed_x placed_y
  if {$y == $::spine_y} {
    dict set ::spine_cells $name 1
  }
  puts $::trunk_report [format "%-24s %-20s planned %7.2f %7.2f  placed %7.2f %7.2f" $name $master $x $y $placed_x $placed_y]
  return $inst
}

proc drive {driver loads} {
  set net [[$driver findITerm Y] getNet]
  foreach load $loads {
    if {[string match *_p_odb__dbInst $load]} {
      set load [$load findITerm A]
    }
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
}

# clock gates beside the middle of their registers, held clear of the straps
puts $trunk_report "\nclock gates of core_clk (um)"
set gate_registers {}
foreach iterm $gates {
  set gate [$iterm getInst]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[is_sink $load]} {
      lassign [pin_location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [pin_location $iterm] x y
  if {$count} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  lassign [place_trunk_cell $gate $x $y] placed_x placed_y
  dict set gate_registers [$gate getName] $count
  puts $trunk_report [format "%-64s %5d registers, placed %7.2f %7.2f" [$gate getName] $count $placed_x $placed_y]
}

# trunk: root beside the pin, a centre driver on the spine, a driver for each half of the spine,
# and a feed on the spine at each column. A feed drives its column's clock gates and one tap
# beside the middle of the column's other registers.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
puts $trunk_report "\ntrunk cells (um)"
set root [trunk_cell clktrunk_root $trunk_buffer [expr {$core_x1 - 2.0}] $pin_y]
[$root findITerm A] connect $clock_net
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre [trunk_cell clktrunk_centre $trunk_buffer $centre_x $spine_y]
drive $root [list $centre]

set column_registers [lrepeat [llength $columns] {}]
foreach iterm $registers {
  set column [nearest_column [lindex [pin_location $iterm] 0]]
  lset column_registers $column [concat [lindex $column_registers $column] [list $iterm]]
}
# The gates of the largest branches, whose trees are deepest, hang one level earlier, on the
# drivers of the spine's halves, so that the other branches need less delay to match them.
set early_gate_registers 500
set column_gates [lrepeat [llength $columns] {}]
set early_gates {west {} east {}}
foreach iterm $gates {
  set x [lindex [pin_location $iterm] 0]
  if {[dict get $gate_registers [[$iterm getInst] getName]] >= $early_gate_registers} {
    dict lappend early_gates [expr {$x < $centre_x ? "west" : "east"}] $iterm
    continue
  }
  set column [nearest_column $x]
  lset column_gates $column [concat [lindex $column_gates $column] [list $iterm]]
}

set halves {}
foreach side {west east} {
  set xs {}
  foreach x $columns column_loads $column_registers column_gate_loads $column_gates {
    if {[llength $column_loads] + [llength $column_gate_loads] && ($side eq "west") == ($x < $centre_x)} {
      lappend xs $x
    }
  }
  set half_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  dict set halves $side [trunk_cell clktrunk_$side $trunk_buffer $half_x $spine_y]
}
drive $centre [dict values $halves]
dict for {side side_gates} $early_gates {
  drive [dict get $halves $side] $side_gates
  puts $trunk_report [format "clktrunk_%s also drives %d clock gates of %d or more registers" $side [llength $side_gates] $early_gate_registers]
}

set tap_nets {}
set column_index 0
puts $trunk_report "\ntaps (um)"
foreach x $columns column_loads $column_registers column_gate_loads $column_gates {
  if {[llength $column_loads] + [llength $column_gate_loads]} {
    set feed [trunk_cell clktrunk_feed_c$column_index $trunk_buffer $x $spine_y]
    drive [dict get $halves [expr {$x < $centre_x ? "west" : "east"}]] [list $feed]
    drive $feed $column_gate_loads
  }
  if {[llength $column_loads]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $column_loads {
      lassign [pin_location $iterm] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set count [llength $column_loads]
    set tap [trunk_cell clktap_c$column_index $tap_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    drive $feed [list $tap]
    drive $tap $column_loads
    lappend tap_nets [[$tap findITerm Y] getNet]
    puts $trunk_report [format "  clktap_c%-12d %5d registers; feed clktrunk_feed_c%d also drives %d clock gates" \
      $column_index $count $column_index [llength $column_gate_loads]]
  }
  incr column_index
}
set gate_nets [lmap iterm $gates {[[$iterm getInst] findITerm GCLK] getNet}]
elapsed "designed trunk"

# leaf trees under every tap, the clock gates' branches among them
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $gate_nets] {$net getName}] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -max_skew $max_skew -max_slew $::env(CTS_MAX_SLEW) -apply_ndr none
elapsed "leaf trees"

# A net that clocks registers and tree cells alike gets a twin of its driver, fed from the
# driver's input, for its registers, so that every clock net is trunk or leaf.
foreach clock {core_clk video_clk reg_clk} {
  dict for {name entry} [clock_nets $clock] {
    lassign $entry kind clock net
    if {$kind ne "mixed"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set twin [odb::dbInst_create $block [$driver getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block ${name}_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set moved 0
    foreach iterm [$net getITerms] {
      if {[is_sink $iterm]} {
        $iterm disconnect
        $iterm connect $twin_net
        incr moved
      }
    }
    set box [$driver getBBox]
    $twin setLocation [$box xMin] [$box yMin]
    $twin setPlacementStatus PLACED
    puts "clock net $name clocked registers and tree cells: $moved registers moved to ${name}_twin"
  }
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own, driven from the same net as the nearest leaf buffer of the
# ungated core tree, so that it is clocked with the registers of the nearest tap.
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
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set driver_points [lmap driver $leaf_drivers {pin_location [$driver findITerm Y]}]
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [pin_location $pin] pin_x pin_y
  set best [lindex $leaf_drivers [nearest $pin_x $pin_y $driver_points]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_[string map {. _} [$sram getName]]]
  set net [odb::dbNet_create $block clknet_[string map {. _} [$sram getName]]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # beside the pin, outside the macro and its halo; legalized below
  set macro_box [$sram getBBox]
  set x [expr {[dbu $pin_x] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - [dbu 3.0] - [$sram_buffer getWidth] : [$macro_box xMax] + [dbu 3.0]}]
  $buffer setLocation [expr {$x / $site_width * $site_width}] [dbu $pin_y]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s by %s, beside %s" [$sram getName] [$buffer getName] [$best getName]]
}
global_connect

# arrival at each branch of the core tree: the mean over its registers, by corner
proc branch_of_registers {} {
  set branches {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clktap_* $name] && !([is_clock_gate $inst] && [clock_root [[$inst findITerm CLK] getNet]] eq "core_clk")} {
      continue
    }
    set queue [list [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_sink $iterm] && ![[$load getMaster] isBlock]} {
          dict lappend branches $name [$load getName]/CLK
        } elseif {[is_clock_buffer $load]} {
          lappend queue [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return $branches
}

proc branch_latencies {pins corner} {
  set latencies {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  return [lsort -real $latencies]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_branches {file_name} {
  set report [open $file_name w]
  puts $report [format "%-62s %9s %9s %9s %9s %9s" branch registers "SS mean" "SS spread" "FF mean" "FF spread"]
  dict for {branch pins} [branch_of_registers] {
    set line [format "%-62s %9d" $branch [llength $pins]]
    foreach corner {slow fast} {
      set latencies [branch_latencies $pins $corner]
      append line [format " %9.1f %9.1f" [mean $latencies] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
    }
    puts $report $line
  }
  close $report
}


# branches balanced at the slow corner
# A tap's or clock gate's branch that arrives early gets delay cells in front of its root, beside
# it and clear of the straps, until it is within the tolerance of the latest branch.
set delay_cell BUFx2_ASAP7_75t_L
set balance_tolerance 8.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc branch_root {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}
proc insert_delay {root count} {
  set block [ord::get_db_block]
  set name [string map {. _ \\ "" [ _ ] _} [[$root getInst] getName]]
  set net [$root getNet]
  $root disconnect
  lassign [pin_location $root] x y
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkdelay_${name}_*]]
  for {set index $first} {$index < $first + $count} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] clkdelay_${name}_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clkdelay_${name}_${index}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    place_trunk_cell $cell $x $y
  }
  $root connect $net
}
set unit 18.0
puts $trunk_report "\nbalance at SS (ps)"
for {set pass 1} {$pass <= 3} {incr pass} {
  set means {}
  dict for {branch pins} [branch_of_registers] {
    dict set means $branch [mean [branch_latencies $pins slow]]
  }
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set inserted 0
  set added_delay 0.0
  dict for {branch value} $means {
    set count [expr {int(($target - $value) / $unit + 0.5)}]
    if {$target - $value > $balance_tolerance && $count > 0} {
      insert_delay [branch_root $branch] $count
      incr inserted $count
      set added_delay [expr {$added_delay + $target - $value}]
    }
  }
  puts $trunk_report [format "  pass %d: target %.1f, branches from %.1f to %.1f, %d delay cells inserted" \
    $pass $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $inserted]
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
elapsed "branch balance"

# trunk nets at double spacing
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
report_branches [file join $stage_dir branches_before_repair.rpt]
elapsed "branch report"

# repair at both corners
# Nets of high fanout (scan_en, scan_mode, the resets) get buffer trees first. scan_en reaches every
# flop and is timed against every clock, and setup repair alone strings long chains on it.
set_max_fanout 32 [current_design]
# Every input keeps the buffer that placement gave it, or a hold delay cell alone: without this setting
# setup repair here hung logic straight on three ports of reg_wdata, which sign-off's electrical check
# fails (run 63).
set_opt_config -keep_port_buffers 1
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

# tree cells clear of the M6 straps and the spine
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
# The tree builder's cells below the designed trunk follow the same rule as the trunk's own: only
# the cells planned on the spine may stand within spine_keep of it.
proc clear_for {inst y0 y1} {
  if {![clear_of_straps $y0 $y1]} {
    return 0
  }
  if {[dict exists $::spine_cells [$inst getName]]} {
    return 1
  }
  return [expr {abs([um [expr {($y0 + $y1) / 2}]] - $::spine_y) >= $::spine_keep}]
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
  if {[clear_for $inst [$box yMin] [$box yMax]]} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name inst} $tree_cells {
  set box [$inst getBBox]
  if {[clear_for $inst [$box yMin] [$box yMax]]} {
    continue
  }
  set placed 0
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set y [expr {[$box yMin] + $step * $row_height}]
    if {![dict exists $row_orient $y] || ![clear_for $inst $y [expr {$y + [$box dy]}]]} {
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
  if {![clear_for $inst [$box yMin] [$box yMax]]} {
    incr left
    puts "tree cell $name stays under a strap or beside the spine at y [um [$box yMin]]"
  }
}
puts "tree cells clear of M6 straps and the spine: [dict size $tree_cells] on trunk nets, [llength $moved] moved, $left left"
elapsed "tree cells off the straps"

estimate_parasitics -placement
report_stage_timing $stage_dir cts
report_clock_tree $stage_dir core_clk
report_branches [file join $stage_dir branches.rpt]
write_summary $stage_dir cts
elapsed "reports"

write_db [file join $stage_dir 5_cts.odb]
write_def [file join $stage_dir 5_cts.def]
write_sdc [file join $stage_dir 5_cts.sdc]
