source [file join [file dirname [info script]] eco_apply.tcl]

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}

# A released flop that synthesis names otherwise gets a new instance on the same clock and output
# nets. Its input nets seed the sweep of dead logic. In a scan layout the new flop is the scan twin
# on the old scan enable net, and the caller takes the old flop off its chain first.
proc replace_registers {block file scan} {
  set db [ord::get_db]
  set removed {}
  set added {}
  set seeds {}
  set touched {}
  foreach line [read_lines $file] {
    lassign $line base old new master_name
    set inst [$block findInst [odb_name $old]]
    if {$inst eq "NULL"} {
      error "eco: no released flop $old"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {$scan} {
      if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        error "eco: $new ($master_name) has no scan twin"
      }
      set master_name SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    set master [$db findMaster $master_name]
    set flop [odb::dbInst_create $block $master [odb_name $new]]
    if {$master eq "NULL" || $flop eq "NULL"} {
      error "eco: cannot create $new of $master_name"
    }
    set kept [expr {$scan ? {CLK QN SE} : {CLK QN}}]
    dict for {pin net} $nets {
      lappend touched [$net getName]
      if {$pin in $kept} {
        connect_pin $flop $pin $net
      } elseif {$pin ne "SI"} {
        lappend seeds [$net getName]
      }
    }
    lappend added $flop
  }
  return [dict create removed $removed added $added seeds $seeds touched $touched]
}

# released nets whose loads move to a net of the edit, which was created under its edit name, or to
# another released net
proc move_loads {block file} {
  set seeds {}
  set touched {}
  foreach line [read_lines $file] {
    lassign $line name kind target
    set from [$block findNet $name]
    set to [$block findNet $target]
    if {$from eq "NULL" || $to eq "NULL" || $kind ni {edit net}} {
      error "eco: cannot move the loads of $name to $kind $target"
    }
    if {[llength [$from getBTerms]]} {
      error "eco: $name drives a port"
    }
    foreach iterm [$from getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $to
      }
    }
    lappend seeds $name
    lappend touched $name $target
  }
  return [dict create seeds $seeds touched $touched]
}
