# Setup endpoints at SS by class, with what makes up the worst path of each class
#
# Reads a routed database and its extracted wires, times the functional mode at SS with one corner loaded, as
# sign-off does, and sorts every endpoint under PATH_SLACK (ps) into a class by its startpoint and endpoint.
# For the worst path of each class it splits the path into launch clock arrival, cell delay, wire delay and
# capture clock arrival. Writes a CSV of the endpoints and prints the summary.
#
#   STAGE_DB     routed database (.odb)
#   STAGE_WIRES  SPEF of that database, or global_routing for the estimate of a globally routed one
#   SDC          functional-mode constraints
#   PATH_TABLE   CSV written, one row an endpoint
#   PATH_SLACK   endpoints under this slack are sorted, default 0

source [file join [file dirname [info script]] .. flow load.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set database $::env(STAGE_DB)
set wires $::env(STAGE_WIRES)
set table $::env(PATH_TABLE)
set slack_limit [setting PATH_SLACK 0.0]
foreach file [list $database $::env(SDC)] {
  if {![file exists $file]} { error "path_classes: no file $file" }
}

# One corner, the final flavours included
set corner slow
set corner_names [list $corner]
set corner_libs [dict create $corner [dict get $layout_libs $corner]]
open_stage $database
read_constraints 1
set_case_analysis 0 [get_ports $scan_enable_port]
if {$wires eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {[file exists $wires]} {
  read_spef -corner $corner $wires
} else {
  error "path_classes: no SPEF $wires"
}
reread_constraints
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "path_classes: %s on %s, clk period %s, endpoints under %s ps" $database $wires \
  [get_property [get_clocks clk] period] $slack_limit]

# Classes, first match wins
set classes {
  port_to_gate       "port into a clock gate's enable"
  port_to_register   "port into a register"
  register_to_port   "register into an output port"
  memory_pin         "memory pins"
  data_line          "line converging from the four data memories"
  dequant_broadcast  "dequantizer origin and exponent broadcast"
  triangle_gather    "triangle gather"
  register_to_gate   "register into a clock gate's enable"
  register           "remaining register-to-register paths"
}

proc is_gate {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  string match ICG* [get_name [[$pin instance] liberty_cell]]
}
proc is_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set master [[ord::get_db] findMaster [get_name [[$pin instance] liberty_cell]]]
  expr {$master ne "NULL" && [$master isBlock]}
}
proc instance_name {pin} {
  if {[$pin is_top_level_port]} { return "" }
  get_full_name [$pin instance]
}

proc class_of {start finish} {
  set from_port [$start is_top_level_port]
  set to_port [$finish is_top_level_port]
  set start_name [instance_name $start]
  set finish_name [instance_name $finish]
  if {$from_port && [is_gate $finish]} { return port_to_gate }
  if {$from_port && !$to_port && ![is_macro $finish]} { return port_to_register }
  if {$to_port} { return register_to_port }
  if {[is_macro $finish]} { return memory_pin }
  if {[string match {u_data.g_quarter*u_ram*} $start_name]} { return data_line }
  if {[string match {u_dequant.g_axis*} $start_name]} { return dequant_broadcast }
  if {[string match {u_tri_gather.*} $start_name] || [string match {u_tri_gather.*} $finish_name]} {
    return triangle_gather
  }
  if {[is_gate $finish]} { return register_to_gate }
  return register
}

# Split a path into the launch clock's arrival, the input delay of a port, cell arcs (into an output pin), wire
# arcs and the capture clock's arrival. A port's launch clock arrival is the mean arrival that its delay counts from.
proc split_path {end} {
  set points [get_property $end points]
  set first [expr {[[lindex $points 0] arrival] * 1e12}]
  set launch $first
  if {[[[lindex $points 0] pin] is_top_level_port]} {
    set launch [mean_clock_arrival [get_name [$end startpoint_clock]] slow]
  }
  set input [expr {$first - $launch}]
  set cell 0.0
  set wire 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr {([$point arrival] - [$previous arrival]) * 1e12}]
    set pin [$point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set levels [expr {[llength $points] / 2}]

  # Count the path's cells by flavour
  set flavours {L 0 SL 0 R 0}
  foreach point $points {
    set pin [$point pin]
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_name [[$pin instance] liberty_cell]] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  list $launch $input $cell $wire $capture $levels $flavours
}

set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
puts "path_classes: [llength $ends] endpoints under $slack_limit ps"

set out [open $table w]
puts $out "class,slack_ps,startpoint,endpoint"
set count {}
set worst {}
foreach end $ends {
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set finish [[lindex $points end] pin]
  set class [class_of $start $finish]
  set slack [expr {[$end slack] * 1e12}]
  dict incr count $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $finish] {*}[split_path $end]]
  }
  puts $out [format "%s,%.1f,%s,%s" $class $slack [get_full_name $start] [get_full_name $finish]]
}
close $out

# Summary: what dominates is whichever of cell delay, wire delay and the launch clock's lead over the capture
# clock is largest. The input column is a port's input delay, and 0 for a register.
puts [format "%-46s %6s %8s %8s %8s %8s %8s %8s %6s  %s" class endpoints worst_ps launch input cells wires capture \
  levels dominant]
foreach {class text} $classes {
  if {![dict exists $count $class]} {
    puts [format "%-46s %6d" $text 0]
    continue
  }
  lassign [dict get $worst $class] slack start finish launch input cell wire capture levels flavours
  set skew [expr {$launch - $capture}]
  set dominant cells
  if {$wire > $cell && $wire > $skew} { set dominant wires }
  if {$skew > $cell && $skew > $wire} { set dominant clocks }
  puts [format "%-46s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d  %s" $text [dict get $count $class] $slack $launch \
    $input $cell $wire $capture $levels $dominant]
  puts "    worst: $start -> $finish, cells LVT [dict get $flavours L] SLVT [dict get $flavours SL] RVT [dict get $flavours R]"
}
puts "path_classes: table $table"
