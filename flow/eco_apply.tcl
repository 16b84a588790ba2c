proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}]
}

# registers by their name without the synthesis suffix
proc registers_by_name {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      dict set found [regsub {\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] ""] $inst
    }
  }
  return $found
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# The caller names two procs, one for the net that stands for an input port and one for the clock
# net of a new register.
proc apply_edit {block file port_net clock_net} {
  set db [ord::get_db]
  set registers [registers_by_name $block]
  set nets [dict create]
  set cells [dict create]
  set touched [dict create]
  set added {}
  set new_registers {}
  set changed {}
  set seeds {}

  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      net {
        set name [lindex $words 1]
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
          error "eco: net $name exists already"
        }
        dict set nets $name $net
      }
      leaf {
        lassign $words - name kind source pin
        if {$kind eq "port"} {
          set net [$port_net $source]
        } elseif {$kind eq "register" && [dict exists $registers $source]} {
          set net [[[dict get $registers $source] findITerm $pin] getNet]
        } elseif {$kind eq "net"} {
          set net [$block findNet $source]
        } else {
          error "eco: no $kind $source for $name"
        }
        if {$net eq "NULL"} {
          error "eco: $source has no net at $pin"
        }
        dict set nets $name $net
        dict set touched [$net getName] 1
      }
      register {
        lassign $words - kind base instance master_name
        if {$kind eq "new"} {
          set master [$db findMaster $master_name]
          set inst [odb::dbInst_create $block $master [odb_name $instance]]
          if {$master eq "NULL" || $inst eq "NULL"} {
            error "eco: cannot create $instance of $master_name"
          }
          dict set registers $base $inst
          lappend added $inst
          lappend new_registers $inst
        } elseif {[dict exists $registers $base]} {
          lappend changed [[dict get $registers $base] getName]
        } else {
          error "eco: no register $base"
        }
      }
      cell {
        lassign $words - name master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        if {$master eq "NULL" || $inst eq "NULL"} {
          error "eco: cannot create $name of $master_name"
        }
        dict set cells $name $inst
        lappend added $inst
      }
      clock {
        lassign $words - base pin port
        set net [$clock_net $base $port]
        connect_pin [dict get $registers $base] $pin $net
        dict set touched [$net getName] 1
      }
      register_pin {
        lassign $words - base pin name
        set inst [dict get $registers $base]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $iterm disconnect
          lappend seeds [$old getName]
          dict set touched [$old getName] 1
        }
        connect_pin $inst $pin [dict get $nets $name]
      }
      pin {
        lassign $words - name pin net_name
        connect_pin [dict get $cells $name] $pin [dict get $nets $net_name]
      }
      default {
        error "eco: cannot read '$line'"
      }
    }
  }
  return [dict create added $added registers $new_registers changed $changed seeds $seeds touched $touched]
}

# Cells that drive nothing once the edit is in, from the given nets backwards, round after round.
# Registers, macros and clock gates stay. Returns the removed cells and the surviving nets that
# lost a pin.
proc remove_dead {block seeds} {
  set removed {}
  set lost [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      dict set lost $name 1
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      dict unset lost $name
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set lost $name 1
      continue
    }
    set inputs {}
    set live 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$pin_net getBTerms]] || [llength [$pin_net getITerms]] > 1} {
          set live 1
        }
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if {$live} {
      continue
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      dict unset lost [$output getName]
      odb::dbNet_destroy $output
    }
    lappend queue {*}$inputs
  }
  return [list $removed [dict keys $lost]]
}
