proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

proc elapsed {step} {
  puts [format "%s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

# Commands that only the layout program has stand in hook files, one for each name; without a
# hook folder the step is left out and said so.
proc hook {name} {
  if {![info exists ::env(HOOK_DIR)] || ![file exists [file join $::env(HOOK_DIR) $name.tcl]]} {
    puts "hook $name: none"
    return
  }
  uplevel #0 [list source [file join $::env(HOOK_DIR) $name.tcl]]
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set area 0.0
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + $size}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [list cells $cells cell_area $cell_area area $area utilization [expr {100.0 * $area / $core_area}]]
}

# latency of each register of a clock, midway between early and late
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

proc clock_figures {clock} {
  set figures {}
  foreach corner {slow fast} {
    set latencies [lsort -real [register_latencies $clock $corner]]
    if {![llength $latencies]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set figures $corner [list registers [llength $latencies] min [lindex $latencies 0] \
      max [lindex $latencies end] mean $mean spread [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
  return $figures
}

proc report_stage_timing {dir name} {
  set file [file join $dir $name.timing.rpt]
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
}

proc report_clock_tree {dir clock} {
  set file [file join $dir clock.rpt]
  report_clock_skew -setup > $file
  report_clock_skew -hold >> $file
  report_clock_latency >> $file
  set spread [open $file a]
  foreach name {core_clk video_clk reg_clk} {
    dict for {corner values} [clock_figures $name] {
      puts $spread [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $name $corner [dict get $values registers] [dict get $values min] [dict get $values max] \
        [dict get $values mean] [dict get $values spread]]
    }
  }
  close $spread
}

# worst setup slack of the paths that start at no scan port; the flow times scan_en against every
# clock, while the sign-off modes hold it still
proc functional_slack {corner} {
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match scan_* [get_full_name [get_property $path_end startpoint]]]} {
      return [get_property $path_end slack]
    }
  }
  return inf
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr cells
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc write_summary {dir stage args} {
  set cells [cell_figures]
  set clock [clock_figures core_clk]
  set file [open [file join $dir summary.txt] w]
  puts $file "stage $stage"
  puts $file [format "setup WNS (slow)      %8.1f ps" [worst_slack -max -corner slow]]
  puts $file [format "setup TNS (slow)      %8.1f ps" [total_negative_slack -max -corner slow]]
  puts $file [format "setup WNS, no scan    %8.1f ps (slow)" [functional_slack slow]]
  puts $file [format "hold worst (fast)     %8.1f ps" [worst_slack -min -corner fast]]
  puts $file [format "hold TNS (fast)       %8.1f ps" [total_negative_slack -min -corner fast]]
  puts $file [format "setup WNS (fast)      %8.1f ps" [worst_slack -max -corner fast]]
  puts $file [format "hold worst (slow)     %8.1f ps" [worst_slack -min -corner slow]]
  foreach corner {slow fast} {
    if {[dict exists $clock $corner]} {
      puts $file [format "core latency (%s)   %8.1f to %.1f ps, spread %.1f ps over %d registers" $corner \
        [dict get $clock $corner min] [dict get $clock $corner max] [dict get $clock $corner spread] \
        [dict get $clock $corner registers]]
    }
  }
  foreach {key value} $args {
    puts $file [format "%-21s %s" $key $value]
  }
  puts $file [format "cells                 %8d" [dict get $cells cells]]
  puts $file [format "standard cell area    %8.1f um2 (no taps or fill)" [dict get $cells cell_area]]
  puts $file [format "placed area           %8.1f um2 (cells, taps and macros)" [dict get $cells area]]
  puts $file [format "utilization           %8.1f %%" [dict get $cells utilization]]
  puts $file [format "SLVT share            %8.1f %% of the standard cells" [slvt_share]]
  close $file
}

# violations in a report of the router's checker, one "violation type" line each
proc report_violations {file_name} {
  set file [open $file_name]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

proc write_clock_nets {file_name} {
  set file [open $file_name w]
  dict for {name entry} [clock_nets {core_clk video_clk reg_clk}] {
    puts $file "[lindex $entry 0] [lindex $entry 1] $name"
  }
  close $file
}
