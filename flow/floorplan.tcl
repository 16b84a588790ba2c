set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef [file join $platform lef $ram.lef]
}
source [file join [file dirname [info script]] read_kit.tcl]

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# synthesized area; the west units' share of it is taken from their registers, since only
# registers keep their unit's name in the flat netlist
set cell_area 0.0
set macro_area 0.0
set register_area 0.0
set west_register_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF} [$master getName]] && [string first . [$inst getName]] > 0} {
    set register_area [expr {$register_area + $area}]
    if {[regexp {^(u_lane|g_lane|u_input_stage|u_register_port|u_depth_arbiter)} [$inst getName]]} {
      set west_register_area [expr {$west_register_area + $area}]
    }
  }
}
set west_share [expr {$register_area > 0 ? $west_register_area / $register_area : 0.55}]

# outline
# The core was fixed at RTL freeze from the first routed run: 724 rows by 5,792 sites (312.768 x
# 195.480 um) gave 49.9% utilization routed, cells, taps and macros over the core. The die adds
# 3.456 um east and west and 2.16 um north and south: 319.680 x 199.800 um, 1.600:1 and 63,872 um2.
set growth $::env(CELL_GROWTH)
set target_util $::env(CORE_UTILIZATION)
set row_height 0.27
set site_width 0.054
set rows 724
set core_height [expr {$rows * $row_height}]
set core_width [expr {5792 * $site_width}]
set margin_x 3.456
set margin_y 2.16
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform openRoad make_tracks.tcl]

# macros
proc macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}
set depth [macros *u_depth_ram*]
set disparity [macros *u_disp_ram*]
set color [macros *u_color_ram*]
if {[llength $depth] != 2 || [llength $disparity] != 8 || [llength $color] != 3} {
  error "expected 2 depth, 8 disparity and 3 color macros, found [llength $depth], [llength $disparity], [llength $color]"
}

# R0 has the pins on the west edge and MY on the east; north macros take MX and R180
# instead, so that their address and clock pins face the band
proc put {inst x y orient} {
  # pin rows on the M4 tracks: origin at 0 mod 0.048 upright, 0.024 flipped
  set phase [expr {$orient in {MX R180} ? 0.024 : 0.0}]
  set y [expr {floor(($y - $phase) / 0.048 + 1e-6) * 0.048 + $phase}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return [list [$inst getName] [format %.3f $x] [format %.3f $y] $orient]
}

set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set disp_width [um [[[lindex $disparity 0] getMaster] getWidth]]
set disp_height [um [[[lindex $disparity 0] getMaster] getHeight]]
set color_width [um [[[lindex $color 0] getMaster] getWidth]]
set depth_width [um [[[lindex $depth 0] getMaster] getWidth]]
set depth_height [um [[[lindex $depth 0] getMaster] getHeight]]
# macros that stand back to back keep a gap of four sites, so that their obstructions never touch
set back_gap 0.216
set row_span [expr {4 * $disp_width + 2 * $color_width + 3 * $channel + 2 * $back_gap}]
set free_width [expr {$core_width - $depth_width - $back_gap - $row_span}]

# the west zone holds the lanes, the input stage and the register port at the target density
set west_width [expr {$west_share * $cell_area * $growth / $target_util / ($core_height - 2 * $halo)}]
set west_width [expr {min(max($west_width, 20.0), $free_width - 20.0)}]
set west_width [expr {round($west_width / $site_width) * $site_width}]

set depth_x [expr {$core_x0 + $west_width}]
set column_x [expr {$depth_x + $depth_width + $back_gap}]
set north_y [expr {$core_y1 - $disp_height}]
set south_y $core_y0
set placed {}

# depth buffers beside the first disparity column, pins west toward the lanes; they stand
# clear of the band so that its west mouth stays open on M1 to M4 for the lanes' writes
lappend placed [put [lindex $depth 0] $depth_x $north_y MX]
lappend placed [put [lindex $depth 1] $depth_x [expr {$south_y + $disp_height - $depth_height}] R0]

# disparity pairs face each other across a channel; view k + 4 sits under view k
set x $column_x
foreach view {0 2} {
  lappend placed [put [lindex $disparity $view] $x $north_y R180]
  lappend placed [put [lindex $disparity [expr {$view + 4}]] $x $south_y MY]
  set x [expr {$x + $disp_width + $channel}]
  lappend placed [put [lindex $disparity [expr {$view + 1}]] $x $north_y MX]
  lappend placed [put [lindex $disparity [expr {$view + 5}]] $x $south_y R0]
  set x [expr {$x + $disp_width + $back_gap}]
}
set channel_x(0) [expr {$column_x + $disp_width}]
set channel_x(1) [expr {$column_x + 3 * $disp_width + $channel + $back_gap}]

# color ring at the east: a facing pair in the north row, the third behind view 7 with pins
# toward the open south-east area of the tap paths
set color_x $x
lappend placed [put [lindex $color 0] $color_x $north_y R180]
lappend placed [put [lindex $color 2] $color_x $south_y MY]
set channel_x(2) [expr {$color_x + $color_width}]
set x [expr {$channel_x(2) + $channel}]
lappend placed [put [lindex $color 1] $x $north_y MX]
set east_x [expr {$x + $color_width}]

# rows, halos and taps; rows under 14 um beside a macro would get no taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# channel mouths
set mouth $::env(CHANNEL_MOUTH)
set blockages {}
foreach index {0 1 2} {
  set x0 [expr {$channel_x($index)}]
  set x1 [expr {$x0 + $channel}]
  lappend blockages [list $x0 [expr {$north_y - $halo}] $x1 [expr {$north_y + $mouth}]]
  if {$index < 2} {
    lappend blockages [list $x0 [expr {$south_y + $disp_height - $mouth}] $x1 [expr {$south_y + $disp_height + $halo}]]
  }
}
foreach region $blockages {
  set box [lmap value $region {dbu $value}]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# reserved M7 tracks: every third track from the die's west edge stays free for chip routes
set m7 [[$db getTech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {$::rules(reserved_m7_width) / 2.0}]
set reserved 0
for {set x $::rules(reserved_m7_first)} {$x < [um [$die xMax]]} {set x [expr {$x + $::rules(reserved_m7_step)}]} {
  odb::dbObstruction_create $block $m7 [dbu [expr {$x - $half_width}]] [$die yMin] \
    [dbu [expr {$x + $half_width}]] [$die yMax]
  incr reserved
}

# pins: video, register port and scan on the west, panel stream and core clock on the east
source [file join [file dirname [info script]] pins.tcl]
set west_ports [lmap entry [lsearch -all -inline -index 1 $placed_pins west] {lindex $entry 0}]
set east_ports [lmap entry [lsearch -all -inline -index 1 $placed_pins east] {lindex $entry 0}]

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# utilization at the sized outline
set tap_count 0
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set sized_util [expr {($cell_area * $growth + $tap_area + $macro_area) / $core_area}]
set now_util [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

set south_top [expr {$south_y + $disp_height}]
set regions [list \
  west [list $core_x0 $core_y0 $column_x $core_y1] \
  band [list $column_x $south_top $channel_x(2) $north_y] \
  channel_0_north [list $channel_x(0) $north_y [expr {$channel_x(0) + $channel}] $core_y1] \
  channel_0_south [list $channel_x(0) $core_y0 [expr {$channel_x(0) + $channel}] $south_top] \
  channel_1_north [list $channel_x(1) $north_y [expr {$channel_x(1) + $channel}] $core_y1] \
  channel_1_south [list $channel_x(1) $core_y0 [expr {$channel_x(1) + $channel}] $south_top] \
  channel_2_north [list $channel_x(2) $north_y [expr {$channel_x(2) + $channel}] $core_y1] \
  south_east [list $channel_x(2) $core_y0 $core_x1 $north_y] \
  east [list $east_x $north_y $core_x1 $core_y1]]

proc json_string {text} { return "\"$text\"" }
proc json_array {args} { return "\[[join $args {, }]\]" }
proc json_object {args} {
  set fields {}
  foreach {key value} $args {
    lappend fields "\"$key\": $value"
  }
  return "{[join $fields {, }]}"
}
set record [json_object \
  design [json_string $::env(DESIGN)] \
  synthesized_cell_area_um2 [format %.1f $cell_area] \
  west_share [format %.3f $west_share] \
  west_zone_um [format %.3f $west_width] \
  macro_area_um2 [format %.1f $macro_area] \
  growth $growth \
  target_utilization $target_util \
  aspect [format %.4f [expr {$core_width / $core_height}]] \
  core [json_array $core_x0 $core_y0 $core_x1 $core_y1] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  die [json_array 0 0 [um [$die xMax]] [um [$die yMax]]] \
  taps $tap_count \
  sized_utilization [format %.4f $sized_util] \
  utilization_at_floorplan [format %.4f $now_util] \
  macro_halo_um $halo \
  channel_um $channel \
  channel_mouth_um $mouth \
  soft_blockages [json_array {*}[lmap region $blockages {json_array {*}[lmap value $region {format %.3f $value}]}]] \
  reserved_m7_tracks $reserved \
  macros [json_array {*}[lmap entry $placed {json_array [json_string [lindex $entry 0]] {*}[lrange $entry 1 2] [json_string [lindex $entry 3]]}]] \
  regions [json_object {*}[dict map {name box} $regions {json_array {*}[lmap value $box {format %.3f $value}]}]] \
  west_ports [json_array {*}[lmap name $west_ports {json_string $name}]] \
  east_ports [json_array {*}[lmap name $east_ports {json_string $name}]]]
set file [open [file join $out_dir floorplan.json] w]
puts $file $record
close $file

puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height [um [$die xMax]] [um [$die yMax]]]
puts [format "synthesized cells %.1f um2 x %.2f, macros %.1f um2, %d taps: %.1f%% at the sized outline, %.1f%% now" \
  $cell_area $growth $macro_area $tap_count [expr {100 * $sized_util}] [expr {100 * $now_util}]]

write_db [file join $out_dir 1_floorplan.odb]
write_def [file join $out_dir 1_floorplan.def]
write_verilog [file join $out_dir 1_floorplan.v]
