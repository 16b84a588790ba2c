set block [ord::get_db_block]
set chain_count 16
set band_height 5.0
set dbu_per_um [$block getDefUnits]

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the port or cell that drives a net, looking through buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

# flops by clock domain
set domain_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock_name -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
      dict set domain_of [$inst getName] $clock_name
    }
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops have no clock, such as [lindex $unclocked 0]"
}

# first stages of synchronizers: D straight from an asynchronous port or from a flop of
# another domain; a chain must not end on one
set first_stages [dict create]
dict for {name clock_name} $domain_of {
  set inst [$block findInst $name]
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [regexp {_rst_n$} $source]} {
    dict set first_stages $name 1
  } elseif {$kind eq "cell" && [dict exists $domain_of [$source getName]] \
      && [dict get $domain_of [$source getName]] ne $clock_name} {
    dict set first_stages $name 1
  }
}

# one chain for each domain, then each further chain to the domain with the longest chains
set members [dict create]
dict for {name clock_name} $domain_of {
  dict lappend members $clock_name $name
}
set shares [dict create]
dict for {clock_name names} $members {
  dict set shares $clock_name 1
}
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0
  dict for {clock_name names} $members {
    set length [expr {int(ceil(double([llength $names]) / [dict get $shares $clock_name]))}]
    if {$length > $longest_length} {
      set longest $clock_name
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# order by location: columns of equal count, then a serpentine over bands of rows
set chains {}
dict for {clock_name names} $members {
  set located {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set falling [string match SDFL* [[$inst getMaster] getName]]
    lappend located [list $name [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}] $falling]
  }
  set located [lsort -real -index 1 $located]
  set pieces [dict get $shares $clock_name]
  set count [llength $located]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set column [lrange $located [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
    if {[llength $column] == 0} {
      continue
    }
    set keyed {}
    foreach entry $column {
      lassign $entry name x y falling
      set band [expr {int($y / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      # falling-edge flops lead, so that no bit is lost in a shift cycle
      lappend keyed [list $name [expr {1 - $falling}] $band $along]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]] {lindex $entry 0}]
    if {[dict exists $first_stages [lindex $ordered end]]} {
      for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $ordered $index]]} {
          set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
          break
        }
      }
    }
    lappend chains [list $clock_name $ordered]
  }
}

# stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

set report [open $::env(SCAN_CHAINS) w]
set index 0
foreach chain $chains {
  lassign $chain clock_name names
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  set previous [port_net $block $in_port]
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_out"]
      $output connect $previous
    }
  }

  # the RTL ties scan_out low until now
  set port [$block findBTerm $out_port]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach pin [$old_net getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $index clock $clock_name length [llength $names] in $in_port out $out_port"
  foreach name $names {
    puts $report "  $name"
  }
  incr index
}
close $report

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
puts "scan stitch: [llength $chains] chains, lengths [join $lengths { }], [dict size $first_stages] synchronizer first stages kept off the chain ends"
