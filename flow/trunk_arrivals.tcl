# Arrivals of core_clk at each level of the grade's designed trunk and at its registers, at SS and
# FF, with the final layout's extracted wires and the grade's functional constraints. Each figure is
# the mean of the early and late arrival of the rising edge, as in the flow's latency summary.
# make grade-trunk-report writes the report into the grade's build folder.
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $::env(THREADS)

read_db $::env(FINAL_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# the registers under each tap and clock gate of core_clk, through the tree builder's buffers
proc branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# pins of the instances whose names match a pattern, in name order
proc pins_of {pattern pin} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {string cat $name / $pin}]
}

set levels [list root [pins_of clktrunk_root Y] centre [pins_of clktrunk_centre Y] \
  halves [concat [pins_of clktrunk_west Y] [pins_of clktrunk_east Y]] \
  feeds [pins_of clktrunk_feed_c* Y] "tap inputs" [pins_of clktap_c* A]]

set report [open [file join $::env(STAGE_DIR) trunk_arrivals.rpt] w]
puts $report "core_clk arrivals (ps), final layout with extracted wires"
puts $report [format "%-28s %6s %22s %22s" point count "SS min to max (mean)" "FF min to max (mean)"]
proc row {name values_by_corner} {
  set line [format "%-28s %6d" $name [llength [dict get $values_by_corner slow]]]
  foreach corner {slow fast} {
    set values [lsort -real [dict get $values_by_corner $corner]]
    append line [format " %22s" [format "%.0f to %.0f (%.0f)" [lindex $values 0] [lindex $values end] [mean $values]]]
  }
  puts $::report $line
}
foreach {level pins} $levels {
  set values {}
  foreach corner {slow fast} {
    dict set values $corner [lmap pin $pins {arrival $pin $corner}]
  }
  row $level $values
}
set branch_means {slow {} fast {}}
set registers {slow {} fast {}}
set branch_lines {}
dict for {branch pins} [branches] {
  set line [format "  %-60s %5d" $branch [llength $pins]]
  foreach corner {slow fast} {
    set values [lmap pin $pins {arrival $pin $corner}]
    dict lappend branch_means $corner [mean $values]
    dict set registers $corner [concat [dict get $registers $corner] $values]
    append line [format " %7.1f" [mean $values]]
  }
  lappend branch_lines $line
}
row "branch means" $branch_means
row "registers" $registers
puts $report "\nbranch means (ps): branch, registers, SS, FF"
puts $report [join $branch_lines "\n"]
close $report
puts "trunk arrivals: [file join $::env(STAGE_DIR) trunk_arrivals.rpt]"
