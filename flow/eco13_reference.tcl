set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef [file join $platform lef $ram.lef]
}
source [file join [file dirname [info script]] read_kit.tcl]
source [file join [file dirname [info script]] eco13_apply.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# the synthesized netlist has no port buffers and no clock tree
proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}
proc clock_net {register port} {
  return [port_net $port]
}

set renamed [rename_registers $block $::env(RENAMED)]
set replaced [replace_registers $block $::env(REPLACED) 0]
set edit [apply_edit $block $::env(EDIT) port_net clock_net]
set moved [move_loads $block $::env(MOVES) [concat [dict get $replaced added] [dict get $edit added]]]
set seeds [concat [dict get $replaced seeds] [dict get $edit seeds] [dict get $moved seeds]]
lassign [remove_dead $block $seeds] removed lost
set removed [concat [dict get $replaced removed] $removed]
set added [concat [dict get $replaced added] [dict get $edit added]]

file mkdir [file dirname $::env(REFERENCE)]
write_verilog $::env(REFERENCE)

puts "eco reference: [llength $added] cells added, [llength $removed] removed, [llength $renamed] renamed"
foreach entry $removed {
  puts "  removed [join $entry { }]"
}
