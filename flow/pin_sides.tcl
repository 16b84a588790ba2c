set west_ports {}
set east_ports {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(panel_|core_clk$|core_rst_n$)} [$port getName]]} {
    lappend east_ports [$port getName]
  } else {
    lappend west_ports [$port getName]
  }
}
set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
