set platform $::env(PLATFORM_DIR)
source [file join $platform rules rules.tcl]
set_thread_count $::env(THREADS)
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(FLOORPLAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 straps lie exactly over the M6 straps (same pitch, centred), so that M7 carries only the
# via stacks between them. At twice the 5.4 um pitch of M5 and M6, the rails beside the tap
# paths took most of the 3% drop budget.
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 1.35
set m8_width 0.544
set m8_offset [expr {$m6_offset + ($m6_width - $m8_width) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {5.4 / 2 - 0.12}] -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch / 2 - $m8_width}] \
  -pitch $m6_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {21.6 / 2 - 1.6}] -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
# The grid halo is narrower than the 2 um of the rows, so that core straps still reach the
# rails that end beside a macro.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# pdngen reports the M8 and M9 straps as cut off, since the stacks below join them only later
pdngen

# M6 to M8 stacks on free M7 tracks, one for every twelve reserved ones
set v6 [$tech findVia VIA67]
set v7 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set pad_half [dbu 0.016]
set keep_out [dbu 0.112]
set keep_gap [dbu 0.048]
set die [$block getDieArea]
set columns {}
for {set x [expr {$::rules(reserved_m7_first) + $::rules(m7_pitch)}]} {$x < [um [$die xMax]]} \
    {set x [expr {$x + 12 * $::rules(reserved_m7_step)}]} {
  lappend columns [dbu $x]
}
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m6_straps {}
  set m8_straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m6} {
        lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m8} {
        lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach upper $m8_straps {
    lassign $upper ux0 uy0 ux1 uy1
    foreach lower $m6_straps {
      lassign $lower lx0 ly0 lx1 ly1
      set y0 [expr {max($uy0, $ly0)}]
      set y1 [expr {min($uy1, $ly1)}]
      set x0 [expr {max($ux0, $lx0)}]
      set x1 [expr {min($ux1, $lx1)}]
      if {$y1 - $y0 < [dbu 0.2] || $x1 <= $x0} {
        continue
      }
      set y_mid [expr {($y0 + $y1) / 2}]
      set cut_offset [dbu 0.064]
      foreach x $columns {
        if {$x - [dbu 0.1] < $x0 || $x + [dbu 0.1] > $x1} {
          continue
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half}] $y0 [expr {$x + $pad_half}] $y1 STRIPE
        # The M7 track east of a stack is a trunk track 32 nm away, where a clock trunk wire could
        # end within twice the spacing of the stack. Keep-outs on that track above and below the
        # stack hold wires back; they stand clear of the stack so as not to touch it.
        foreach {low high} [list [expr {$y0 - $keep_out}] [expr {$y0 - $keep_gap}] \
            [expr {$y1 + $keep_gap}] [expr {$y1 + $keep_out}]] {
          odb::dbObstruction_create $block $m7 [expr {$x + $pad_half}] $low [expr {$x + 3 * $pad_half}] $high
        }
        foreach y [list [expr {$y_mid - $cut_offset}] [expr {$y_mid + $cut_offset}]] {
          odb::dbSBox_create $swire $v6 $x $y STRIPE
          odb::dbSBox_create $swire $v7 $x $y STRIPE
        }
        incr stacks
      }
    }
  }
}
puts "M6 to M8: $stacks via stacks on free M7 tracks"

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $out_dir 2_pdn.odb]
write_def [file join $out_dir 2_pdn.def]
