source [file join [file dirname [info script]] eco12_apply.tcl]

# A renamed register keeps its instance, master, place and nets, and takes the name of the patched
# netlist, so that the netlist and the chains name it as the RTL does.
proc rename_registers {block file} {
  set renamed {}
  foreach line [read_lines $file] {
    lassign $line old new
    set inst [$block findInst [odb_name $old]]
    if {$inst eq "NULL" || [$block findInst [odb_name $new]] ne "NULL"} {
      error "eco: cannot rename $old to $new"
    }
    if {![$inst rename [odb_name $new]]} {
      error "eco: $old keeps its name"
    }
    lappend renamed [list [odb_name $old] [odb_name $new]]
  }
  return $renamed
}

# Released nets whose loads move to a net of the edit or to another released net, and single load
# pins of a flop's net. Only released loads move: a cell of the edit that reads the net keeps it,
# or a move of a register's output would close a loop through the new logic. A flop's next scan
# input stays on the flop's net too, since the chain does not change.
proc move_loads {block file added} {
  set is_added [dict create]
  foreach inst $added {
    dict set is_added [$inst getName] 1
  }
  set seeds {}
  set touched {}
  foreach line [read_lines $file] {
    if {[lindex $line 0] eq "net"} {
      lassign $line - name kind target
      set pins {}
    } else {
      lassign $line - cell pin name kind target
      set pins [list $cell $pin]
    }
    set from [$block findNet $name]
    set to [$block findNet $target]
    if {$from eq "NULL" || $to eq "NULL" || $kind ni {edit net}} {
      error "eco: cannot move the loads of $name to $kind $target"
    }
    if {[llength [$from getBTerms]]} {
      error "eco: $name drives a port"
    }
    if {[llength $pins]} {
      set inst [$block findInst [odb_name $cell]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$iterm eq "NULL" || [$iterm getNet] ne $from} {
        error "eco: $cell/$pin is not on $name"
      }
      set moved [list $iterm]
    } else {
      set moved {}
      foreach iterm [$from getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"
            && ![dict exists $is_added [[$iterm getInst] getName]]} {
          lappend moved $iterm
        }
      }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $to
    }
    lappend seeds $name
    lappend touched $name $target
  }
  return [dict create seeds $seeds touched $touched]
}
