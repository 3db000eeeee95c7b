# Abstract and timing model check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Count a list of names, with the first few
proc some {names word} {
  if {![llength $names]} { return "none $word" }
  return "[llength $names] $word ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

proc stop {text} {
  puts "FAIL: $text"
  puts "view check: FAIL"
  exit 1
}

if {![info exists ::env(HANDOFF_DIR)]} { stop "HANDOFF_DIR is not set" }
set dir $::env(HANDOFF_DIR)
set lef [file join $dir $top_module.lef]
set netlist [file join $dir $top_module.v]
set corners {ss ff}
foreach path [list $lef $netlist {*}[lmap corner $corners { file join $dir ${top_module}_$corner.lib }]] {
  if {![file exists $path]} { stop "no view $path" }
}

# Read the ports of the routed netlist
set channel [open $netlist]
set ports {}
set header 0
while {[gets $channel line] >= 0} {
  if {[regexp "^\\s*module\\s+$top_module\\M" $line]} { set header 1 }
  if {!$header} continue
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\\w])} $line] && [dict size $ports]} {
    break
  }
}
close $channel
if {![dict size $ports]} { stop "no ports of $top_module in $netlist" }
puts "view check: $netlist has [dict size $ports] ports"

# Read the abstract
read_lef $tech_lef
read_lef $lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL"} { stop "$lef has no macro $top_module" }
set units [$tech getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set outline_area [expr {$width * $height}]
puts [format "view check: abstract %s, %.3f x %.3f um, %.1f um2, class %s" $top_module $width $height $outline_area \
  [$master getType]]

# Sort the abstract's pins by edge and layer
set signal_pins {}
set supply_layers {}
set placement {}
set misplaced {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach box $boxes { dict set supply_layers $name [[$box getTechLayer] getName] 1 }
    continue
  }
  dict set signal_pins $name [string tolower [$term getIoType]]
  if {![llength $boxes]} {
    lappend misplaced "$name has no shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set edge inside
  if {[$box xMin] == 0} { set edge west }
  if {[$box xMax] == [$master getWidth]} { set edge east }
  if {[$box yMin] == 0} { set edge south }
  if {[$box yMax] == [$master getHeight]} { set edge north }
  dict incr placement "$edge [$layer getName]"
  set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {$edge eq "inside" || [$layer getDirection] ne $across} {
    lappend misplaced "$name on [$layer getName] at the $edge edge"
  }
}
foreach key [lsort [dict keys $placement]] {
  puts [format "view check: %-6s %-3s %5d pins" {*}$key [dict get $placement $key]]
}
check {[llength $misplaced] == 0} "every signal pin lies on the outline, on a layer that crosses its edge: [some $misplaced misplaced]"
set missing [lmap name [dict keys $ports] { if {[dict exists $signal_pins $name]} continue; set name }]
set extra [lmap name [dict keys $signal_pins] { if {[dict exists $ports $name]} continue; set name }]
check {[llength $missing] == 0 && [llength $extra] == 0} \
  "the abstract has the netlist's [dict size $ports] ports as pins: [dict size $signal_pins] signal pins, [some $missing missing], [some $extra extra]"
set wrong [lmap name [dict keys $ports] {
  if {![dict exists $signal_pins $name] || [dict get $signal_pins $name] eq [dict get $ports $name]} continue
  set name
}]
check {[llength $wrong] == 0} "the abstract's pin directions agree with the netlist: [some $wrong different]"

# Check the supply pins
foreach net {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $net] ? [lsort [dict keys [dict get $supply_layers $net]]] : {}}]
  check {[llength $layers] > 0} "supply pin $net on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
}

# Check the obstructions over every signal layer
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set covered [$layer getName] 1
  }
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  if {![dict exists $covered [$layer getName]]} { lappend open [$layer getName] }
}
check {[llength $open] == 0} \
  "obstructions cover the outline on every layer up to $top_signal_layer: [join [lsort [dict keys $covered]] {, }] covered, [some $open open]"

# Read the timing models, one corner each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $dir ${top_module}_$corner.lib]
}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${top_module}_$corner/$top_module]
  if {![llength $cell]} { stop "the $corner model has no cell $top_module" }
  set pins {}
  foreach pin [get_lib_pins -quiet ${top_module}_$corner/$top_module/*] {
    if {[$pin is_bus]} continue
    dict set pins [get_property $pin name] [get_property $pin direction]
  }
  set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
  set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
  check {[llength $missing] == 0 && [llength $extra] == 0} \
    "the $corner model has the netlist's ports: [dict size $pins] pins, [some $missing missing], [some $extra extra]"
  set wrong [lmap name [dict keys $pins] {
    if {![dict exists $ports $name] || [dict get $pins $name] eq [dict get $ports $name]} continue
    set name
  }]
  check {[llength $wrong] == 0} "the $corner model's pin directions agree with the netlist: [some $wrong different]"
  set area [get_property $cell area]
  check {abs($area - $outline_area) <= 0.001 * $outline_area} \
    [format "the %s model's area %.1f um2 is the outline's %.1f um2" $corner $area $outline_area]
  set roles {}
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    foreach port [list [$arcs from] [$arcs to]] { if {$port ne "NULL"} { dict set timed [get_name $port] 1 } }
  }
  puts "view check: $corner arcs [join [lmap {role count} $roles { string cat "$role $count" }] {, }]"

  # List the pins without arcs, by bus
  set untimed {}
  dict for {name direction} $pins {
    if {![dict exists $timed $name]} { dict incr untimed [regsub {\[\d+\]$} $name ""] }
  }
  set listing [join [lmap {name count} $untimed { string cat "$name $count" }] {, }]
  puts "view check: $corner pins without arcs: [expr {[dict size $untimed] ? $listing : "none"}]"
}

# Time a few arcs through an instance of the block
# The clock is propagated, so that the arcs keep the block's own clock tree. Views that disagree on the
# ports are not linked, since the reader crashes on a pin that the abstract lacks.
if {$failures} { stop "the views disagree, so no arc is timed" }
set wrapper [file join $dir check ${top_module}_check.v]
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module ${top_module}_check (clk, sched_valid, box_valid);
  input clk;
  input sched_valid;
  output box_valid;
  $top_module u_block (.clk(clk), .sched_valid(sched_valid), .box_valid(box_valid));
endmodule"
close $channel
read_verilog $wrapper
link_design ${top_module}_check
create_clock -name clk -period 833 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports sched_valid]
set_output_delay 0 -clock clk [get_ports box_valid]

set figures {}
foreach corner $corners {
  foreach side {max min} {
    set path [find_timing_paths -to [get_ports box_valid] -path_delay $side -corner $corner]
    if {![llength $path]} { stop "no arc from clk to box_valid at $corner" }
    dict set figures $corner output_$side [sta::time_sta_ui [$path data_arrival_time]]
    set path [find_timing_paths -to [get_pins u_block/sched_valid] -path_delay $side -corner $corner]
    if {![llength $path] || ![$path is_check]} { stop "no check of sched_valid at $corner" }
    dict set figures $corner [$path check_role] [sta::time_sta_ui [$path margin]]
  }
  puts [format "view check: %s clk to box_valid %.1f ps early, %.1f ps late; sched_valid setup %.1f ps, hold %.1f ps" \
    $corner {*}[lmap key {output_min output_max setup hold} { dict get $figures $corner $key }]]
}
check {[dict get $figures ff output_max] < [dict get $figures ss output_max]} [format \
  "the ff model's clock-to-output is its own: clk to box_valid %.1f ps at ff against %.1f ps at ss" \
  [dict get $figures ff output_max] [dict get $figures ss output_max]]

puts "view check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
