# worst setup and hold slack of the paths from each input and to each output, clock ports aside
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set worst none
      foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    dict set found [get_full_name $port] $slacks
  }
  return $found
}

proc write_port_slacks {path} {
  set file [open $path w]
  dict for {port slacks} [port_slacks] {
    puts $file "$port [join $slacks { }]"
  }
  close $file
}

# the slacks of this session against those written from another, each within tolerance ps
proc compare_port_slacks {path tolerance} {
  set file [open $path]
  set expected {}
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 3} {
      error "port slacks: '$line' in $path is not understood"
    }
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $file

  set found [port_slacks]
  set faults {}
  set worst 0.0
  set worst_port ""
  set compared 0
  dict for {port slacks} $found {
    if {![dict exists $expected $port]} {
      lappend faults "$port has no slack in $path"
      continue
    }
    foreach side {max min} slack $slacks other [dict get $expected $port] {
      if {$slack eq "none" && $other eq "none"} {
        continue
      }
      if {$slack eq "none" || $other eq "none"} {
        lappend faults "$port $side: $slack here, $other in $path"
        continue
      }
      set gap [expr {abs($slack - $other)}]
      if {$gap > $worst} {
        set worst $gap
        set worst_port "$port $side"
      }
      if {$gap > $tolerance} {
        lappend faults [format "%s %s: slack %.1f here, %.1f in %s" $port $side $slack $other $path]
      }
      incr compared
    }
  }
  foreach port [dict keys $expected] {
    if {![dict exists $found $port]} {
      lappend faults "$port of $path is no port here"
    }
  }
  if {$compared == 0} {
    lappend faults "no port has a constrained path"
  }
  puts [format "port slacks: %d compared, largest difference %.1f ps (%s), tolerance %s ps" \
    $compared $worst $worst_port $tolerance]
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults]} {
    error "port slacks: [llength $faults] faults"
  }
}
