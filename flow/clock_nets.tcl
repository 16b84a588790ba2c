proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$iterm getMTerm] getName] eq "clk"}]
  }
  return [expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Every net of a clock network, by a walk from the ports through buffers and gates. A trunk net
# reaches no sink, a leaf net reaches only sinks, and a mixed net both.
proc clock_nets {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    lappend queue [list $net $port]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net clock
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set sinks 0
    set stages 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sink $iterm]} {
        incr sinks
      } elseif {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        incr stages
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $clock]
          }
        }
      }
    }
    if {$sinks && $stages} {
      set kind mixed
    } elseif {$sinks} {
      set kind leaf
    } else {
      set kind trunk
    }
    dict set found [$net getName] [list $kind $clock $net $sinks $stages]
  }
  return $found
}

# the port that a clock net comes from, or gate when a clock gate stands in the way
proc clock_root {net} {
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return gate
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
