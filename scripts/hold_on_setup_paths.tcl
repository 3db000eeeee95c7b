# Hold cells on the worst setup paths

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(STAGE_DB)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 100}]
set corner slow
puts "hold_on_setup_paths: $database, $path_count worst setup paths at $corner"

# Time the stage as sign-off does, with the scan enable held
open_stage $database
read_constraints 1
set_case_analysis 0 [get_ports $scan_enable_port]

# Time on the wires of the stage
# A routed stage is timed on its SPEF, an earlier one on the estimate that its own repair used.
set wires $::env(STAGE_WIRES)
switch -- $wires {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    if {![file exists $wires]} { error "hold_on_setup_paths: no SPEF $wires" }
    foreach name $corner_names { read_spef -corner $name $wires }
  }
}
reread_constraints
set_case_analysis 0 [get_ports $scan_enable_port]
puts "hold_on_setup_paths: wires $wires"

# Walk the worst path to each of the worst endpoints
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $ends] < $path_count} {
  error "hold_on_setup_paths: [llength $ends] setup paths found, $path_count asked for"
}
set ends [lrange $ends 0 [expr {$path_count - 1}]]

set report {}
set paths_with_hold 0
set hold_cells {}
set index 0
foreach end $ends {
  incr index
  set slack [expr {[$end slack] * 1e12}]
  set points [get_property $end points]
  set start [get_full_name [[lindex $points 0] pin]]
  set finish [get_full_name [[lindex $points end] pin]]

  # Take each hold cell's delay from its input and output point
  set found {}
  set entered {}
  foreach point $points {
    set pin [$point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_full_name [$pin instance]]
    if {![regexp {^hold[0-9]+$} $cell]} continue
    if {![dict exists $entered $cell]} {
      dict set entered $cell [$point arrival]
      continue
    }
    set master [get_name [[$pin instance] liberty_cell]]
    dict set found $cell [list $master [expr {([$point arrival] - [dict get $entered $cell]) * 1e12}]]
  }
  if {[dict size $found]} { incr paths_with_hold }
  dict for {name cell} $found { dict set hold_cells $name $cell }
  lappend report [format "%3d %7.1f %s -> %s" $index $slack $start $finish]
  dict for {name cell} $found {
    lappend report [format "      %s %s %.1f ps" $name {*}$cell]
  }
}

# Report
set delays [lmap {name cell} $hold_cells { lindex $cell 1 }]
puts [format "hold_on_setup_paths: worst slack %.1f ps, path %d %.1f ps" \
  [expr {[[lindex $ends 0] slack] * 1e12}] $path_count [expr {[[lindex $ends end] slack] * 1e12}]]
puts [format "hold_on_setup_paths: %d of %d paths hold %d hold cells, %.1f ps of their delay" \
  $paths_with_hold $path_count [dict size $hold_cells] [tcl::mathop::+ 0.0 {*}$delays]]
foreach line $report { puts $line }
