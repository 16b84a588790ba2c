foreach name {DEF_FILE PLATFORM_DIR SDC_FILE MAX_SKEW_PS WORK_DIR} {
  if {![info exists ::env($name)]} {
    puts "clock skew: set $name"
    exit 1
  }
}
set def_file $::env(DEF_FILE)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set max_skew $::env(MAX_SKEW_PS)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
foreach path [list $def_file $sdc_file [file join $platform rcx_patterns.rules]] {
  if {![file exists $path]} {
    puts "clock skew: no file $path"
    exit 1
  }
}

# kit views, slow and fast
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef [concat [lsort [glob [file join $platform lef asap7sc7p5t_28_*_1x_*.lef]]] \
    [lsort [glob [file join $platform lef fakeram*.lef]]]] {
  read_lef $lef
}
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  set corner_name [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_*.lib*]]
    }
  }
  foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner [file join $platform lib NLDM $ram.lib]
  }
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Latencies are compared without the OCV derates, which would widen every spread by 5% on each side.
unset_timing_derate

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source [file join $platform setRC.tcl]
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  set spef [file join $work_dir [file rootname [file tail $def_file]].spef]
  write_spef $spef
  read_spef $spef
  set source "extracted from the routed wires"
} else {
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
  set source "estimated from placement, since the DEF holds no routed wires"
}
puts "read $def_file with $sdc_file, parasitics $source, latencies midway between early and late"

# clock arrival at a pin for one corner, in ps, from the timer's own report
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# buffers between the clock port and its sinks
set misses {}
set buffers 0
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  lappend misses "no port core_clk with a net"
} else {
  set pending [list [$port getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      if {![string match ICG* $master]} {
        incr buffers
      }
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$buffers == 0} {
    lappend misses "core_clk has no clock tree, since no buffer or inverter stands between the port and its sinks"
  }
}

set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if {[llength $flop_pins] == 0} {
  lappend misses "core_clk reaches no register"
}

# the spread of the register latencies, measured on a built tree alone
if {$buffers == 0} {
  set corners {}
}
set figures {}
foreach corner $corners {
  set latencies {}
  set unread 0
  foreach pin $flop_pins {
    set value [arrival $pin $corner]
    if {$value eq ""} {
      incr unread
    } else {
      lappend latencies [list $value [get_full_name $pin]]
    }
  }
  if {$unread > 0 || [llength $latencies] == 0} {
    lappend misses "[string toupper $corner]: $unread of [llength $flop_pins] register clock pins have no clock arrival"
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set macro_latencies {}
  foreach pin $macro_pins {
    set value [arrival $pin $corner]
    if {$value ne ""} {
      lappend macro_latencies $value
    }
  }
  puts [format "%s: %d registers, latency %.1f to %.1f ps (earliest %s, latest %s)" [string toupper $corner] \
    [llength $latencies] $earliest $latest $earliest_pin $latest_pin]
  if {[llength $macro_latencies] > 0} {
    puts [format "%s: %d SRAM clock pins, latency %.1f to %.1f ps, not part of the skew" [string toupper $corner] \
      [llength $macro_latencies] [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
  }
  lappend figures [format "FIGURE core_clock_skew_%s_ps %.1f" $corner $skew]
  lappend figures [format "FIGURE core_clock_latency_%s_ps %.1f" $corner $latest]
  if {$skew > $max_skew} {
    lappend misses [format "%s: core skew %.1f ps above %s ps" [string toupper $corner] $skew $max_skew]
  }
}

puts "core_clk tree: $buffers buffers and inverters"
foreach line $figures {
  puts $line
}
foreach miss $misses {
  puts "MISS  $miss"
}
if {[llength $misses] > 0} {
  puts "FAIL: core clock skew against at most $max_skew ps at SS and FF"
  exit 1
}
puts "PASS: core clock skew within $max_skew ps at SS and FF"
exit 0
