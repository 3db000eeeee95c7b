# Placed design check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

set failures 0
set checks 0
proc check {condition text} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc read_layout {def} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  read_def $def
  ord::get_db_block
}

proc microns {value} { expr {$value / 1000.0} }

# The placed design
puts "reading $::env(PLACED_DEF)"
set block [read_layout $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set aspect [expr {[$box dy] / double([$box dx])}]
  check {abs($aspect / $aspect_ratio - 1.0) <= 0.01} \
    [format "%s aspect %.4f against %.2f within 1%% (%.3f x %.3f um)" $name $aspect $aspect_ratio \
      [microns [$box dx]] [microns [$box dy]]]
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"

# Utilization on the scan-inserted netlist, before placement
# The cells of the grid stage's DEF are counted with the masters already read.
puts "reading $::env(GRID_DEF)"
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set in_components 0
set def [open $::env(GRID_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
  set master [[ord::get_db] findMaster $name]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp $scan_flop_pattern $name]} { incr plain_flops }
}
close $def
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check {$plain_flops == 0} "every flop is a scan flop before placement ($plain_flops plain)"
check {abs($utilization - 100.0 * $target_utilization) <= 1.0} \
  [format "utilization %.2f%% against %.0f%% within 1 point (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization [expr {100.0 * $target_utilization}] $cell_area $macro_area $core_area]

# Macros
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found
}

set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set data [macros_of $block fakeram_256x128]
check {[llength $data] == 4} "four data macros ([llength $data])"
set orients [lmap inst $data { $inst getOrient }]
check {$orients eq {MY R0 MY R0}} "data macros from west to east face as MY R0 MY R0 ($orients)"
foreach inst $data {
  set box [$inst getBBox]
  check {[$box yMax] == [$core yMax] && [$box yMin] >= $center_y} \
    [format "data macro %s flush with the north core edge in the north half (top %.3f, core top %.3f)" \
      [$inst getName] [microns [$box yMax]] [microns [$core yMax]]]
}
if {[llength $data] == 4} {
  foreach {west east} $data {
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check {abs($channel - $data_channel) <= 0.1 * $data_channel} \
      [format "channel between %s and %s is %.2f um against %.1f" [$west getName] [$east getName] $channel $data_channel]
  }
  set back [microns [expr {[[[lindex $data 2] getBBox] xMin] - [[[lindex $data 1] getBBox] xMax]}]]
  check {$back >= 0 && $back < 1.0} [format "the two pairs stand back to back (gap %.3f um)" $back]
}

set tags [macros_of $block fakeram7_64x28]
check {[llength $tags] == 4} "four tag macros ([llength $tags])"
set tag_boxes [lsort -integer -index 1 [lmap inst $tags { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box yMax] [$box xMax] [$inst getOrient] }]]
set stacked 1
for {set i 1} {$i < [llength $tag_boxes]} {incr i} {
  set below [lindex $tag_boxes $i-1]
  set above [lindex $tag_boxes $i]
  set gap [expr {[lindex $above 1] - [lindex $below 2]}]
  if {[lindex $below 0] != [lindex $above 0] || $gap < 0 || $gap > round(2 * $tag_gap * 1000)} { set stacked 0 }
}
check {$stacked} "tag macros stacked in one column, at most [expr {2 * $tag_gap}] um apart"
check {[lsearch -all -inline -not [lmap box $tag_boxes { lindex $box 4 }] R0] eq {}} "tag macros face west (R0)"
check {[tcl::mathfunc::max {*}[lmap box $tag_boxes { lindex $box 3 }]] <= $center_x} "tag macros west of the core center"

set park [macros_of $block fakeregfile_64x64]
check {[llength $park] == 1} "one park macro ([llength $park])"
foreach inst $park {
  set box [$inst getBBox]
  check {[$box xMax] <= $center_x && [$box yMax] <= $center_y && [$inst getOrient] eq "MY"} \
    [format "park macro in the south-west quadrant with pins east (%s at %.1f %.1f)" [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
}

# Keep-outs
set halo [expr {round($macro_halo * 1000)}]
set crowded 0
foreach inst [concat $data $tags $park] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo + 1 && [$row_box xMin] < [$box xMax] + $halo - 1 &&
        [$row_box yMax] > [$box yMin] - $halo + 1 && [$row_box yMin] < [$box yMax] + $halo - 1} {
      incr crowded
    }
  }
}
check {$crowded == 0} "no placement row within the $macro_halo um halo of a macro ($crowded rows)"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
if {[llength $data] == 4} {
  foreach {west east} $data {
    set covered 0
    foreach box $soft {
      if {[$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin] &&
          [$box yMax] >= [[$west getBBox] yMax] - round($fill_buffer_depth * 1000) &&
          [$box yMin] <= [[$west getBBox] yMin]} { set covered 1 }
    }
    check {$covered} "soft blockage over the channel east of [$west getName], up to $fill_buffer_depth um under its top"
  }
}

# Pins and layers
proc pin_edge {term die} {
  set box [$term getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set expected {}
foreach {edge patterns layers share} $pin_groups {
  foreach pattern $patterns {
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {$name in $clock_pins || [dict exists $expected $name]} continue
      if {[string match $pattern $name]} { dict set expected $name [list $edge $layers] }
    }
  }
}
foreach clock $clock_pins { dict set expected $clock [list south $clock_pin_layer] }
set misplaced {}
set high {}
set wrong_layer {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $expected $name]} {
    lappend misplaced "$name:unassigned"
    continue
  }
  lassign [dict get $expected $name] edge layers
  set side [pin_edge $term $die]
  if {$side ne $edge} { lappend misplaced "$name:$side" }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend high "$name:[$layer getName]" }
      if {[$layer getName] ni $layers} { lappend wrong_layer "$name:[$layer getName]" }
    }
  }
}
check {[llength $misplaced] == 0} "every port on its planned edge ([llength $misplaced] off: [lrange $misplaced 0 4])"
check {[llength $wrong_layer] == 0} "every port on its edge's layers ([llength $wrong_layer] off: [lrange $wrong_layer 0 4])"
check {[llength $high] == 0} "no signal pin above $top_signal_layer ([llength $high])"
set clock_x [lmap clock $clock_pins { [[$block findBTerm $clock] getBBox] xCenter }]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0}]
check {[tcl::mathfunc::max {*}[lmap x $clock_x { expr {abs($x - $die_center)} }]] <= 5000} \
  "clock pins within 5 um of the south edge center"

# Signal layers in the settings and the limits
set limits [file join $root signoff nfu.limits.toml]
set limit_layer ""
set channel [open $limits]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $channel] -> limit_layer
close $channel
check {[lindex [split $signal_layers -] 1] eq $top_signal_layer && $top_signal_layer eq $limit_layer} \
  "signal layers $signal_layers end at the limit's top layer $limit_layer"
check {[lindex [split $clock_layers -] 1] eq $limit_layer} "clock layers $clock_layers end at $limit_layer"

# Scan chains, traced back from each scan input pin through buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return [list port $term] }
  }
  return {none NULL}
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return NULL
}

proc source_of {net} {
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} { return NULL }
    if {$kind eq "port"} { return $driver }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    set input [single_input $inst]
    if {$input eq "NULL"} { return NULL }
    set net [$input getNet]
  }
  return NULL
}

# Clock nets fan out to thousands of pins, so each net's clock is looked up once.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {![dict exists $::net_clock $key]} { dict set ::net_clock $key [trace_clock $net] }
  dict get $::net_clock $key
}

proc trace_clock {net} {
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} { return "" }
    if {$kind eq "port"} { return [$driver getName] }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set input [single_input $cell]
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
  }
  return ""
}

set net_clock {}
set flops {}
set next {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set net [[$inst findITerm SI] getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [source_of $net]}]
  if {$source ne "NULL"} { dict set next [$source getName] $inst }
}

set chain_ports {}
dict for {clock ports} $scan_chains { foreach port $ports { dict set chain_ports $port $clock } }
set on_chain {}
set chains 0
dict for {port clock} $chain_ports {
  set members {}
  set term [$block findBTerm "scan_in\[$port\]"]
  set at [$term getName]
  while {[dict exists $next $at] && [llength $members] <= [llength $flops]} {
    set flop [dict get $next $at]
    lappend members $flop
    set at [$flop getName]
  }
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set last [expr {$out_net eq "NULL" ? "NULL" : [source_of $out_net]}]
  set ends [expr {[llength $members] > 0 && $last ne "NULL" && $last eq [lindex $members end]}]
  check {$ends} "chain $port runs from scan_in\[$port\] to scan_out\[$port\]"
  if {$ends} { incr chains }
  check {[llength $members] <= $scan_chain_limit} "chain $port holds [llength $members] flops, at most $scan_chain_limit"
  set clocks [lsort -unique [lmap flop $members { clock_of $flop }]]
  check {$clocks eq [list $clock]} "chain $port is clocked by $clock alone ($clocks)"
  foreach flop $members { dict set on_chain [$flop getName] $port }

  # Synchronizer stages run in order, and the chain does not end on a first stage
  set names [lmap flop $members { $flop getName }]
  set broken {}
  for {set i 0} {$i < [llength $members]} {incr i} {
    set flop [lindex $members $i]
    if {![string match $synchronizer_pattern [$flop getName]]} continue
    set source [source_of [[$flop findITerm D] getNet]]
    if {$source eq "NULL" || ![string match $synchronizer_pattern [$source getName]] ||
        [clock_of $source] ne [clock_of $flop]} {
      if {$i == [llength $members] - 1} { lappend broken "[$flop getName]:last" }
      continue
    }
    if {$i == 0 || [lindex $members $i-1] ne $source} { lappend broken [$flop getName] }
  }
  check {[llength $broken] == 0} "chain $port keeps synchronizer stages adjacent ([lrange $broken 0 3])"
}
check {$chains == [dict size $chain_ports]} "$chains complete chains of [dict size $chain_ports]"
# Spare flops stay off the chains, each with its clock tied, so a spare flop on a clock counts as a stray
set stray {}
set spares_off 0
foreach flop $flops {
  if {[dict exists $on_chain [$flop getName]]} continue
  set clock_net [[$flop findITerm CLK] getNet]
  set tied 0
  if {$clock_net ne "NULL"} {
    lassign [driver_of $clock_net] kind driver
    set tied [expr {$kind eq "pin" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
  }
  if {[string match $spare_off_chain_flops [$flop getName]] && $tied} {
    incr spares_off
    continue
  }
  lappend stray [$flop getName]
}
check {[llength $stray] == 0} \
  "every scan flop on a chain but the $spares_off spare flops with tied clocks ([llength $stray] off: [lrange $stray 0 4])"

# Flops off the chains, only the reset synchronizers' stages
set off_chain [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  $inst getName
}]
check {[off_chain_expected $off_chain]} \
  "[llength $off_chain] flops off the chains, the reset synchronizers' port holds ([lrange $off_chain 0 4])"

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
