source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco13_apply.tcl]
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock seconds]

read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] padding.tcl]
set_routing_layers -signal M2-M7 -clock [join $::rules(trunk_layers) -]
set block [ord::get_db_block]
set rules_file [file join $platform rcx_patterns.rules]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc print_slacks {label slacks} {
  foreach {corner setup hold} $slacks {
    puts [format "%s: setup %.1f ps, hold %.1f ps at %s" $label $setup $hold $corner]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every op of a net's wire, to see that a trunk keeps its routing
set decoder [odb::dbWireDecoder]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder $::decoder
  $decoder begin $wire
  set shapes {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    lappend shapes [list $op [$decoder getPoint] [expr {$layer eq "NULL" ? "" : [$layer getName]}]]
  }
  return $shapes
}

extract_parasitics -ext_model_file $rules_file -for_timing
report_stage_timing $stage_dir before_patch
set slacks_before [corner_slacks]
print_slacks "before the patch" $slacks_before

# the released state
set released [dict create]
set released_fillers 0
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[[$inst getMaster] isFiller]} {
    incr released_fillers
  }
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [wire_shapes $net]
  }
}
set clock_before [clock_nets {core_clk video_clk reg_clk}]
set trunk_wires [dict create]
dict for {name entry} $clock_before {
  if {[lindex $entry 0] eq "trunk"} {
    dict set trunk_wires $name [dict get $wires_before $name]
  }
}
elapsed "released state"

# clock leaf net and scan enable net of a released flop next to where each domain's new flops go
if {[info exists ::env(ANCHORS)]} {
  set anchors $::env(ANCHORS)
} else {
  set anchors [dict create \
    reg_clk {u_register_port.u_settings_transfer.commit_toggle$_DFFE_PP_} \
    core_clk {u_register_port.u_settings_transfer.reset_held$_DFFE_PP_}]
}
set leaf_of [dict create]
set port_of_leaf [dict create]
set scan_enable_of [dict create]
dict for {port name} $anchors {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no anchor $name"
  }
  set net [[$inst findITerm CLK] getNet]
  set entry [dict get $clock_before [$net getName]]
  if {[lindex $entry 0] ne "leaf" || [clock_root $net] ne $port} {
    error "eco: [$net getName] at $name is not a leaf net of $port"
  }
  dict set leaf_of $port $net
  dict set port_of_leaf [$net getName] $port
  dict set scan_enable_of $port [[$inst findITerm SE] getNet]
}

# an input port stands for the output of its one buffer
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    error "eco: port $port has no single input buffer"
  }
  return [[$inst findITerm Y] getNet]
}
proc clock_net {register port} {
  return [dict get $::leaf_of $port]
}

global_route -start_incremental

proc read_chains {file_name} {
  set chains {}
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    if {[string match "chain *" $line]} {
      lappend chains [list $line {}]
    } elseif {[string trim $line] ne ""} {
      lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
  }
  close $handle
  return $chains
}
set chains [read_chains $::env(SCAN_CHAINS_IN)]

# renamed flops keep their place in their chains
set renamed [rename_registers $block $::env(RENAMED)]
foreach pair $renamed {
  lassign $pair old new
  set found 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header members
    set position [lsearch -exact $members $old]
    if {$position >= 0} {
      lset chains $index 1 [lreplace $members $position $position $new]
      set found 1
    }
  }
  if {!$found} {
    error "eco: renamed flop $old is on no chain"
  }
}
puts "eco: [llength $renamed] flops renamed"
set new_name_of [dict create]
foreach pair $renamed {
  dict set new_name_of {*}$pair
}

# replaced flops leave their chains before the sweep, since each drives its successor's scan input
set chain_changes {}
set domain_of [dict create]
set fixed [dict create]
set replaced_flops {}
foreach line [read_lines $::env(REPLACED)] {
  lassign $line base old new
  set found 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header members
    set position [lsearch -exact $members [odb_name $old]]
    if {$position < 0} {
      continue
    }
    if {$position == [llength $members] - 1} {
      error "eco: replaced flop $old ends [lindex $header 0] [lindex $header 1]"
    }
    set inst [$block findInst [odb_name $old]]
    set link [[$inst findITerm SI] getNet]
    set following [$block findInst [lindex $members $position+1]]
    set scan_input [$following findITerm SI]
    if {[$scan_input getNet] ne [[$inst findITerm QN] getNet]} {
      error "eco: [lindex $members $position+1] does not follow $old in its chain"
    }
    $scan_input disconnect
    $scan_input connect $link
    [$inst findITerm SI] disconnect
    set previous [expr {$position ? [lindex $members $position-1] : [lindex $header 7]}]
    set members [lreplace $members $position $position]
    set header [lreplace $header 5 5 [llength $members]]
    lset chains $index [list $header $members]
    lappend chain_changes "chain [lindex $header 1] ([lindex $header 3]): $old taken out, $previous joined to [lindex $members $position]"
    dict set domain_of [odb_name $new] [lindex $header 3]
    dict set fixed [odb_name $new] [center $inst]
    lappend replaced_flops [odb_name $new]
    set found 1
    break
  }
  if {!$found} {
    error "eco: replaced flop $old is on no chain"
  }
}
set replaced [replace_registers $block $::env(REPLACED) 1]

set edit [apply_edit $block $::env(EDIT) port_net clock_net]
set moved [move_loads $block $::env(MOVES) [concat [dict get $replaced added] [dict get $edit added]]]
set added [lmap inst [concat [dict get $replaced added] [dict get $edit added]] {$inst getName}]
set is_added [dict create]
foreach name $added {
  dict set is_added $name 1
}
set touched [dict get $edit touched]
foreach name [concat [dict get $replaced touched] [dict get $moved touched]] {
  dict set touched $name 1
}
set seeds [concat [dict get $replaced seeds] [dict get $edit seeds] [dict get $moved seeds]]
lassign [remove_dead $block $seeds] removed lost
set removed [concat [dict get $replaced removed] $removed]
foreach name $lost {
  dict set touched $name 1
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
foreach entry $removed {
  puts "  removed [join $entry { }]"
}

# scan twins, as the floorplan stage swaps them, on the released scan enable tree
set new_flops $replaced_flops
foreach inst [dict get $edit registers] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    error "eco: $name ($master_name) has no scan twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set port [dict get $port_of_leaf [[dict get $nets CLK] getName]]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect [dict get $scan_enable_of $port]
  dict set touched [[dict get $scan_enable_of $port] getName] 1
  lappend new_flops $name
  dict set domain_of $name $port
}
set added_insts [lmap name $added {$block findInst $name}]

# targets: new flops at their domain's anchor, the gates at the mean of what they connect to
set target [dict create]
foreach inst $added_insts {
  set name [$inst getName]
  if {[dict exists $fixed $name]} {
    dict set target $name [dict get $fixed $name]
  } elseif {[dict exists $domain_of $name]} {
    dict set fixed $name [center [$block findInst [dict get $anchors [dict get $domain_of $name]]]]
  } else {
    dict set target $name [center [$block findInst [lindex [dict values $anchors] 0]]]
  }
}
dict for {name point} $fixed {
  dict set target $name $point
}
set neighbours [dict create]
foreach inst $added_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name list} $neighbours {
    if {[dict exists $fixed $name] || ![llength $list]} {
      dict set next $name [dict get $target $name]
      continue
    }
    set sx 0
    set sy 0
    foreach other $list {
      set other_name [$other getName]
      lassign [expr {[dict exists $target $other_name] ? [dict get $target $other_name] : [center $other]}] x y
      incr sx $x
      incr sy $y
    }
    dict set next $name [list [expr {$sx / [llength $list]}] [expr {$sy / [llength $list]}]]
  }
  set target $next
}

# a free span of rows near each target, one site clear of every cell and of the new cell's padding
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box dy]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock] || [dict exists $is_added [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
proc free_spot {tx ty width pad} {
  set best {}
  set best_cost inf
  set rows [lmap y [dict keys $::row_spans] {list $y [expr {abs($y - $ty)}]}]
  foreach entry [lsort -integer -index 1 $rows] {
    lassign $entry y dy
    if {$dy > $best_cost} {
      break
    }
    set taken [expr {[dict exists $::occupied $y] ? [lsort -integer -index 0 [dict get $::occupied $y]] : {}}]
    foreach span [dict get $::row_spans $y] {
      lassign $span x0 x1 orient height
      set gap_start $x0
      foreach piece [concat $taken [list [list $x1 $x1]]] {
        lassign $piece p0 p1
        set low [expr {max($gap_start, $x0) + $pad}]
        set high [expr {min($p0, $x1) - $pad - $width}]
        set gap_start [expr {max($gap_start, $p1)}]
        if {$high < $low} {
          continue
        }
        set x [expr {min(max($tx - $width / 2, $low), $high)}]
        set x [expr {$x0 + (($x - $x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x > $high} {
          set x [expr {$x - $::site_width}]
        }
        if {$x < $low} {
          continue
        }
        set blocked 0
        foreach box $::blockages {
          if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
            set blocked 1
          }
        }
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {!$blocked && $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

set padded [dict create]
foreach master_name $padded_masters {
  dict set padded $master_name 1
}
set spots [dict create]
set order [concat $new_flops [lsort [lmap name $added {expr {[lsearch -exact $new_flops $name] < 0 ? $name : [continue]}}]]]
foreach name $order {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
  lassign [dict get $target $name] tx ty
  set spot [free_spot $tx $ty $width $pad]
  if {![llength $spot]} {
    error "eco: no free spot for $name"
  }
  lassign $spot x y orient
  dict set spots $name [list $x $y $orient $pad]
  dict lappend occupied $y [list [expr {$x - $pad - $site_width}] [expr {$x + $width + $pad + $site_width}]]
}

# remove the fillers under each new cell and its padding, then place it
set clear [dict create]
dict for {name spot} $spots {
  lassign $spot x y orient pad
  set width [[[$block findInst $name] getMaster] getWidth]
  dict lappend clear $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
}
set removed_fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $clear [$box yMin]]} {
    continue
  }
  foreach span [dict get $clear [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
dict for {name spot} $spots {
  lassign $spot x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $removed_fillers] fillers removed under [dict size $spots] new cells"

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set displaced 0
dict for {name spot} $spots {
  lassign [[$block findInst $name] getLocation] x y
  if {$x != [lindex $spot 0] || $y != [lindex $spot 1]} {
    incr displaced
  }
}
puts "eco: $displaced new cells moved by legalization"
elapsed "placement"

# scan: the new flops of each domain go into its chain after the chain's flop nearest to them
dict for {port leaf} $leaf_of {
  set flops [lmap name $new_flops {expr {[dict get $domain_of $name] eq $port ? $name : [continue]}}]
  if {![llength $flops]} {
    continue
  }
  set sx 0
  set sy 0
  foreach name $flops {
    lassign [center [$block findInst $name]] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $flops]}]
  set cy [expr {$sy / [llength $flops]}]
  set best {}
  set best_distance inf
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header members
    if {[lindex $header 3] ne $port} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set inst [$block findInst [lindex $members $position]]
      set next [$block findInst [lindex $members $position+1]]
      if {[[$inst findITerm QN] getNet] ne [[$next findITerm SI] getNet]} {
        continue
      }
      lassign [center $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} {
    error "eco: no chain of $port to take the new flops"
  }
  lassign $best index position
  lassign [lindex $chains $index] header members
  set previous [$block findInst [lindex $members $position]]
  set following [$block findInst [lindex $members $position+1]]

  # nearest first from the flop before them, so the chain stays short
  set ordered {}
  set here [center $previous]
  while {[llength $flops]} {
    set nearest ""
    set nearest_distance inf
    foreach name $flops {
      lassign [center [$block findInst $name]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    lappend ordered $nearest
    set flops [lsearch -all -inline -not -exact $flops $nearest]
    set here [center [$block findInst $nearest]]
  }

  set link [[$previous findITerm QN] getNet]
  dict set touched [$link getName] 1
  foreach name $ordered {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  set scan_input [$following findITerm SI]
  $scan_input disconnect
  $scan_input connect $link

  set length [expr {[llength $members] + [llength $ordered]}]
  set header [lreplace $header 5 5 $length]
  set members [linsert $members $position+1 {*}$ordered]
  lset chains $index [list $header $members]
  lappend chain_changes "chain [lindex $header 1] ($port): [llength $ordered] flops after [$previous getName], length $length"
}
foreach chain $chains {
  if {[regexp {stage\\\[0\\\]} [lindex $chain 1 end]]} {
    error "eco: [lindex $chain 0] ends on a synchronizer's first stage"
  }
}
set report [open $::env(SCAN_CHAINS) w]
foreach chain $chains {
  lassign $chain header members
  puts $report [join $header " "]
  foreach name $members {
    puts $report "  $name"
  }
}
close $report
foreach line $chain_changes {
  puts "eco: $line"
}

# routing: only nets whose pins changed lose their wires, and no trunk net may be among them
set leaf_nets {}
set trunk_nets {}
set clock_after [clock_nets {core_clk video_clk reg_clk}]
dict for {name entry} $clock_after {
  lappend [lindex $entry 0]_nets $name
}
set grown_leaves {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  if {[dict exists $trunk_wires $name]} {
    error "eco: trunk net $name would be routed again"
  }
  if {[dict exists $clock_before $name] && [lindex [dict get $clock_after $name] 3] > [lindex [dict get $clock_before $name] 3]} {
    lappend grown_leaves "$name [lindex [dict get $clock_before $name] 3] to [lindex [dict get $clock_after $name] 3] sinks"
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set new_nets 0
foreach inst $added_insts {
  foreach iterm [[$block findInst [$inst getName]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr new_nets
    }
  }
}
puts "eco: [dict size $touched] nets to route, $rerouted of them lose their wires, $new_nets new"
foreach line $grown_leaves {
  puts "eco: leaf net $line"
}

hook clock_layers
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt]
detailed_route -output_drc [file join $stage_dir route_drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
elapsed "routing"

filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement -verbose

# paths into the new flops and the changed registers; none of them may miss
set changed_registers [lmap name [read_lines $::env(CHANGED)] {odb_name $name}]
set endpoints {}
foreach name [concat $new_flops [dict get $edit changed] $changed_registers] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: no register $name to time"
  }
  foreach pin {D SI ENA} {
    lappend endpoints {*}[get_pins -quiet -of_objects [get_cells $name] -filter "name == $pin"]
  }
}
proc time_endpoints {file_name} {
  set report [open $file_name w]
  set misses {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -to $::endpoints -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set pin [get_full_name [get_property $path_end endpoint]]
        puts $report [format "%s %s %8.1f ps %s" $corner $delay $slack $pin]
        if {$slack < 0} {
          lappend misses "$corner $delay $pin"
        }
      }
    }
  }
  close $report
  return $misses
}
proc negative_corners {slacks} {
  set count 0
  foreach {corner setup hold} $slacks {
    if {$setup < 0 || $hold < 0} {
      incr count
    }
  }
  return $count
}

extract_parasitics -ext_model_file $rules_file -for_timing
report_stage_timing $stage_dir patch
set slacks_routed [corner_slacks]
print_slacks "after the incremental route" $slacks_routed
set misses [time_endpoints [file join $stage_dir new_cells.timing.rpt]]
puts "eco: [llength $misses] paths into the new and changed registers miss, of [llength $endpoints] endpoints"

# Repair, only where a path misses: every released cell and every net that the edit did not touch
# is locked, so buffers and new sizes go on the new cells' nets alone. Fillers within reach of the
# new cells make room and come back afterwards.
set repair_lines {}
if {[llength $misses] || [negative_corners $slacks_routed]} {
  set repair_reach [dbu 5]
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
  set open_nets [dict create]
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set open_nets [$net getName] 1
      }
    }
  }
  set boxes [lmap name $added {[$block findInst $name] getBBox}]
  set repair_fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      set box [$inst getBBox]
      foreach near $boxes {
        if {[$box xMax] > [$near xMin] - $repair_reach && [$box xMin] < [$near xMax] + $repair_reach
            && [$box yMax] > [$near yMin] - $repair_reach && [$box yMin] < [$near yMax] + $repair_reach} {
          lappend removed_fillers [$inst getName]
          odb::dbInst_destroy $inst
          incr repair_fillers
          break
        }
      }
    } elseif {![dict exists $is_added [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_cell_moves
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -skip_cell_moves
  set repaired {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
      lappend repaired $inst
      lappend added $name
      dict set is_added $name 1
      lappend repair_lines "repair added $name [[$inst getMaster] getName]"
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
      lappend repair_lines "repair resized $name [dict get $before_repair $name] to [[$inst getMaster] getName]"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[dict exists $trunk_wires [$net getName]]} {
          error "eco: repair reaches trunk net [$net getName]"
        }
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  hook clock_layers
  global_route -end_incremental -congestion_report_file [file join $stage_dir repair_congestion.rpt]
  detailed_route -output_drc [file join $stage_dir repair_route_drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement -prefix ECO_REPAIR_FILLER_ $fillers
  global_connect
  check_placement -verbose
  puts "eco: repair of [llength $misses] missing paths: [llength $repaired] cells added or resized, $repair_fillers fillers taken away and the gaps filled again"
  foreach line $repair_lines {
    puts "eco: $line"
  }
  elapsed "repair"

  extract_parasitics -ext_model_file $rules_file -for_timing
  report_stage_timing $stage_dir repair
  set misses_before_repair $misses
  set misses [time_endpoints [file join $stage_dir repaired_cells.timing.rpt]]
  lappend repair_lines "repair of [llength $misses_before_repair] missing paths ([join $misses_before_repair {, }]): [llength $repaired] cells added or resized"
} else {
  puts "eco: no path misses after the incremental route, so no repair is needed"
}
set slacks_after [corner_slacks]
print_slacks "after the patch" $slacks_after
set worst_misses [negative_corners $slacks_after]

# nothing released may move, and the trunks keep their wires
set moved {}
set gone {}
set kept_fillers 0
dict for {name place} $released {
  set inst [$block findInst [expr {[dict exists $new_name_of $name] ? [dict get $new_name_of $name] : $name}]]
  if {$inst eq "NULL"} {
    lappend gone $name
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
set removed_names [concat $removed_fillers [lmap entry $removed {lindex $entry 0}]]
set unexpected [lmap name $gone {expr {[lsearch -exact $removed_names $name] < 0 ? $name : [continue]}}]
set added_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && ![dict exists $released [$inst getName]]} {
    incr added_fillers
  }
}
# the router may also reroute nets beside the changed ones to clear a violation
set neighbour_nets {}
dict for {name shapes} $wires_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name] && ![dict exists $trunk_wires $name] && [wire_shapes $net] ne $shapes} {
    lappend neighbour_nets $name
  }
}
set changed_trunks {}
dict for {name shapes} $trunk_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    lappend changed_trunks $name
  }
}
puts "eco: [llength $moved] released cells moved, [llength $unexpected] gone without being removed, [llength $changed_trunks] trunk nets changed"
puts "eco: [llength $removed_fillers] fillers removed, $added_fillers added in the gaps"
puts "eco: [llength $neighbour_nets] other nets rerouted by the router"

drt::check_drc -output_file [file join $stage_dir drc.rpt]
set drc_count [report_violations [file join $stage_dir drc.rpt]]
set antenna_count [check_antennas -report_file [file join $stage_dir antenna.rpt]]
write_clock_nets [file join $stage_dir clock_nets.txt]

set listing [open [file join $stage_dir changes.txt] w]
foreach name $added {
  puts $listing "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $removed {
  puts $listing "removed [join $entry { }]"
}
foreach pair $renamed {
  puts $listing "renamed [join $pair { }]"
}
foreach name $removed_fillers {
  puts $listing "filler removed $name"
}
foreach line $grown_leaves {
  puts $listing "leaf net $line"
}
foreach line $chain_changes {
  puts $listing $line
}
foreach name [concat $moved $unexpected] {
  puts $listing "moved $name"
}
foreach name $neighbour_nets {
  puts $listing "rerouted by the router $name"
}
foreach name $changed_trunks {
  puts $listing "trunk changed $name"
}
foreach line $repair_lines {
  puts $listing $line
}
close $listing

# a miss left after the repair stops the stage
if {[llength $misses] || $worst_misses} {
  error "eco: [llength $misses] paths into the new and changed registers miss, worst slack negative at $worst_misses corners"
}
if {[llength $moved] || [llength $unexpected] || [llength $changed_trunks]} {
  error "eco: [llength $moved] released cells moved, [llength $unexpected] gone, [llength $changed_trunks] trunk nets changed"
}
write_db [file join $stage_dir 5_patch.odb]
write_def [file join $stage_dir 5_patch.def]

set figures [list "router DRC" $drc_count "antenna" $antenna_count "cells added" [llength $added] \
  "cells removed" [llength $removed] "cells moved" [llength $moved] \
  "nets rerouted" "[expr {[dict size $touched] + [llength $neighbour_nets]}] ([dict size $touched] changed or new, [llength $neighbour_nets] beside them)" \
  "fillers" "[llength $removed_fillers] removed, $added_fillers added" "leaf nets grown" [llength $grown_leaves] \
  "repair" [expr {[llength $repair_lines] ? [lindex $repair_lines end] : "none needed"}]]
foreach {label slacks} [list before $slacks_before routed $slacks_routed after $slacks_after] {
  foreach {corner setup hold} $slacks {
    lappend figures [format "%-6s %s" $label $corner] [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  }
}
write_summary $stage_dir patch {*}$figures
elapsed "patch"
