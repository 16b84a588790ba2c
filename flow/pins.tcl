# Pins by interface, in a fixed order at fixed positions, so that the chip can plan against them.
#
# West edge, from north to south: the video input, the register port and the scan ports.
# East edge, from north to south: the panel stream.
# Each interface starts with its clock and reset; each bus follows in bit order, bit 0 northmost.
# Clocks are on M6, all other pins on M4, each centred on a track of its layer. Pins stand
# PIN_PITCH apart, and interfaces GROUP_GAP apart; each edge's column is centred on the die.
# The positions are written to pins.json in the stage folder.

set pin_pitch 0.960
set group_gap 4.800

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_groups {
  west video {video_clk video_rst_n video_valid video_frame_start video_line_start
    {bus video_rgb 30} {bus video_depth 8}}
  west register {reg_clk reg_rst_n reg_req reg_write {bus reg_addr 8} {bus reg_wdata 32}
    reg_ack {bus reg_rdata 32}}
  west scan {scan_en scan_mode {bus scan_in 16} {bus scan_out 16}}
  east panel {core_clk core_rst_n panel_ready panel_valid panel_frame_start panel_line_start
    {bus panel_data 30}}
}
set clock_ports {core_clk video_clk reg_clk}

# track centres of the pin layers, from the die's south edge
set pin_tracks {M4 {0.012 0.048} M6 {0.016 0.064}}

proc on_track {layer y} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
set die_width [expr {[$pin_die xMax] / double([$pin_block getDefUnits])}]
set die_height [expr {[$pin_die yMax] / double([$pin_block getDefUnits])}]

# ports of each edge, in order, with a gap marker between interfaces
set edge_ports [dict create west {} east {}]
set edge_groups [dict create west {} east {}]
foreach {edge group members} $pin_groups {
  set names {}
  foreach member $members {
    if {[llength $member] > 1} {
      set names [concat $names [{*}$member]]
    } else {
      lappend names $member
    }
  }
  dict lappend edge_groups $edge [list $group $names]
}

set placed_pins {}
set named {}
foreach edge {west east} {
  set groups [dict get $edge_groups $edge]
  set count 0
  foreach entry $groups {
    incr count [llength [lindex $entry 1]]
  }
  set span [expr {($count - 1) * $pin_pitch + ([llength $groups] - 1) * $group_gap}]
  set y [expr {$die_height / 2.0 + $span / 2.0}]
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  foreach entry $groups {
    lassign $entry group names
    foreach name $names {
      set port [$pin_block findBTerm $name]
      if {$port eq "NULL"} {
        error "pins: the design has no port $name"
      }
      set layer [expr {$name in $clock_ports ? "M6" : "M4"}]
      set pin_y [on_track $layer $y]
      place_pin -pin_name $name -layer $layer -location [list $x $pin_y] -force_to_die_boundary
      lappend placed_pins [list $name $edge $group $layer $pin_y]
      lappend named $name
      set y [expr {$y - $pin_pitch}]
    }
    set y [expr {$y + $pin_pitch - $group_gap}]
  }
}

# every signal port has its place
foreach port [$pin_block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $named} {
    error "pins: port [$port getName] has no place in the pin order"
  }
}

# the positions as placed
set pin_file [open [file join $::env(STAGE_DIR) pins.json] w]
puts $pin_file "\["
set lines {}
foreach entry $placed_pins {
  lassign $entry name edge group layer
  set box [[$pin_block findBTerm $name] getBBox]
  set units [expr {double([$pin_block getDefUnits])}]
  lappend lines [format {  {"port": "%s", "edge": "%s", "interface": "%s", "layer": "%s", "x": %.3f, "y": %.3f}} \
    $name $edge $group $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
puts $pin_file [join $lines ",\n"]
puts $pin_file "\]"
close $pin_file
puts [format "pins: %d west, %d east, %.3f um apart" \
  [llength [lsearch -all -index 1 $placed_pins west]] [llength [lsearch -all -index 1 $placed_pins east]] $pin_pitch]
