# Floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist with its flops already swapped for scan flops
set master_count {}
foreach inst [$block getInsts] {
  dict incr master_count [[$inst getMaster] getName]
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
dict for {name count} $master_count {
  set master [[ord::get_db] findMaster $name]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set cell_area [expr {$cell_area + $count * $area}]
  if {[regexp $scan_flop_pattern $name -> drive]} {
    set scan_area [get_property [lindex [get_lib_cells */[format $scan_flop_master $drive]] 0] area]
    set scan_growth [expr {$scan_growth + $count * ($scan_area - $area)}]
    incr flop_count $count
  }
}
set cell_area [expr {$cell_area + $scan_growth}]
note [format "scan_flops %d" $flop_count]
note [format "cell_area_um2 %.1f" $cell_area]
note [format "scan_growth_um2 %.1f" $scan_growth]
note [format "macro_area_um2 %.1f" $macro_area]
set cell_area [expr {$cell_area + [spare_plan_area $cell_area $macro_area]}]

# Size the core
# The top of the core must fall on the macro pin grid, because the data macros sit flush with it.
proc to_dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
set row_height [to_dbu 0.27]
set site_width [to_dbu 0.054]
set pin_grid [to_dbu $macro_grid_y]
set margin_x [to_dbu $core_margin_x]
set margin_y [to_dbu $core_margin_y]
if {[info exists frozen_core]} {
  lassign $frozen_core rows sites
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set ideal_rows [expr {sqrt($core_area * $aspect_ratio) * $dbu / $row_height}]
  set rows [expr {round($ideal_rows)}]
  for {set step 1} {($margin_y + $rows * $row_height) % $pin_grid != 0} {incr step} {
    set rows [expr {round($ideal_rows) + (($step % 2) ? ($step + 1) / 2 : -$step / 2)}]
  }
  set sites [expr {round($rows * $row_height / $aspect_ratio / $site_width)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$margin_x / double($dbu)}] [expr {$margin_y / double($dbu)}] \
                   [expr {($margin_x + $core_width) / double($dbu)}] [expr {($margin_y + $core_height) / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
note [format "core_um %.3f %.3f" [expr {($core_urx - $core_llx) / double($dbu)}] [expr {($core_ury - $core_lly) / double($dbu)}]]
note [format "die_um %.3f %.3f" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
note [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (($core_urx - $core_llx) * double($core_ury - $core_lly))}]]

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc snap {value grid} { expr {($value / $grid) * $grid} }

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  note [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Place the data macros flush north as two facing pairs
set data [macros_of fakeram_256x128]
if {[llength $data] != 4} { error "expected 4 fakeram_256x128, found [llength $data]" }
set data_width [[[lindex $data 0] getMaster] getWidth]
set data_height [[[lindex $data 0] getMaster] getHeight]
set channel [to_dbu $data_channel]
set back_gap [to_dbu $data_back_gap]
set group_width [expr {4 * $data_width + 2 * $channel + $back_gap}]
set data_y [expr {$core_ury - $data_height}]
set x [snap [expr {$core_llx + [to_dbu $data_west_offset]}] $site_width]
foreach inst $data orient {MY R0 MY R0} gap [list $channel $back_gap $channel 0] {
  put_macro $inst $x $data_y $orient
  set x [expr {$x + $data_width + $gap}]
}

# Stack the tag macros west of the center, pins west
set tags [macros_of fakeram7_64x28]
if {[llength $tags] != 4} { error "expected 4 fakeram7_64x28, found [llength $tags]" }
set tag_width [[[lindex $tags 0] getMaster] getWidth]
set tag_height [[[lindex $tags 0] getMaster] getHeight]
set center_x [expr {($core_llx + $core_urx) / 2}]
set tag_x [snap [expr {$center_x - [to_dbu $tag_offset_west] - $tag_width}] $site_width]
set gap [to_dbu $tag_gap]
set tag_y [snap [expr {$data_y - [to_dbu $tag_below_data] - 4 * $tag_height - 3 * $gap}] $pin_grid]
foreach inst $tags {
  put_macro $inst $tag_x $tag_y R0
  incr tag_y [expr {$tag_height + $gap}]
}

# Place the park macro south-west with its pins east
set park [macros_of fakeregfile_64x64]
if {[llength $park] != 1} { error "expected 1 fakeregfile_64x64, found [llength $park]" }
lassign $park_origin park_x park_y
put_macro [lindex $park 0] [snap [expr {$core_llx + [to_dbu $park_x]}] $site_width] \
  [snap [expr {$core_lly + [to_dbu $park_y]}] $pin_grid] MY

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the data channels
# The channels carry about 530 macro pins each, so cells there would choke their mouths. Repair buffers may still go in.
# The top of each channel is left open for the fill buffer, under the read data pins of its two macros.
set halo [to_dbu $macro_halo]
set channel_spans {}
foreach {west east} $data {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage_top [expr {$core_ury - [to_dbu $fill_buffer_depth]}]
  set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
    [expr {[$east_box xMin] - $halo}] $blockage_top]
  $blockage setSoft
  note [format "channel_blockage %.3f %.3f %.3f %.3f" [expr {([$west_box xMax] + $halo) / 1000.0}] \
    [expr {[$west_box yMin] / 1000.0}] [expr {([$east_box xMin] - $halo) / 1000.0}] [expr {$blockage_top / 1000.0}]]
  lappend channel_spans [list [$west_box xMax] [$east_box xMin]]
}

insert_spare_cells

# Spread each pin group over its part of an edge, in bit order, on the edge's layers
proc edge_tracks {layer_name edge} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$edge in {west east}} { return [$grid getGridY] }
  return [$grid getGridX]
}

proc spread_pins {ports edge layers share} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {west east}} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  if {[lindex $share 0] eq "channel"} {
    lassign [lindex $::channel_spans [lindex $share 1]] start end
    set reach [to_dbu [expr {[llength $share] > 2 ? [lindex $share 2] : 0.0}]]
    set start [expr {$start - $reach}]
    set span [expr {$end - $start + $reach}]
  } else {
    lassign $share from to
    set start [expr {$low + $from * ($high - $low)}]
    set span [expr {($to - $from) * ($high - $low)}]
  }
  set count [llength $ports]
  foreach layer $layers {
    dict set tracks $layer [edge_tracks $layer $edge]
    if {![dict exists $::pin_next "$edge $layer"]} { dict set ::pin_next "$edge $layer" 0 }
  }

  # Take the layer whose next free track lies nearest past the target, and leave a free track beside each pin
  set index 0
  foreach port $ports {
    set target [expr {$start + ($index + 0.5) * $span / $count}]
    set best {}
    foreach layer $layers {
      set list [dict get $tracks $layer]
      set at [dict get $::pin_next "$edge $layer"]
      while {$at < [llength $list] && [lindex $list $at] < $target} { incr at }
      if {$at >= [llength $list]} continue
      if {$best eq {} || [lindex $list $at] < [lindex $best 2]} { set best [list $layer $at [lindex $list $at]] }
    }
    if {$best eq {}} { error "no free track on $layers for $port on the $edge edge" }
    lassign $best layer at position
    dict set ::pin_next "$edge $layer" [expr {$at + 2}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / 1000.0}] [expr {$position / 1000.0}]] }
      east  { set location [list [expr {[$die xMax] / 1000.0}] [expr {$position / 1000.0}]] }
      south { set location [list [expr {$position / 1000.0}] [expr {[$die yMin] / 1000.0}]] }
      north { set location [list [expr {$position / 1000.0}] [expr {[$die yMax] / 1000.0}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set placed {}
set pin_next {}
foreach {edge patterns layers share} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name in $clock_pins || [dict exists $placed $name]} continue
      lappend ports $name
      dict set placed $name $edge
    }
  }
  set ports [lsort -dictionary -unique $ports]
  spread_pins $ports $edge $layers $share
  if {[llength $patterns] > 4} { set patterns [list [lindex $patterns 0] ... [lindex $patterns end]] }
  note [format "pins %s %s %d" $edge [join $patterns ,] [llength $ports]]
}

# Put the clocks at the middle of the south edge
set die [$block getDieArea]
set offset [expr {-([llength $clock_pins] - 1) * $clock_pin_spacing / 2.0}]
foreach clock $clock_pins {
  set x [expr {([$die xMin] + [$die xMax]) / 2000.0 + $offset}]
  place_pin -pin_name $clock -layer $clock_pin_layer -location [list $x [expr {[$die yMin] / 1000.0}]] -force_to_die_boundary
  dict set placed $clock south
  set offset [expr {$offset + $clock_pin_spacing}]
}

# Fail on a port that no group names
set missing [lmap term [$block getBTerms] {
  if {[dict exists $placed [$term getName]]} continue
  $term getName
}]
if {[llength $missing]} { error "ports on no edge: [lrange $missing 0 9]" }

# Bound the routing layers
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]

finish_stage 1_floorplan
