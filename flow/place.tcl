# Placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

open_stage [file join $build_dir 3_grid.odb]
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
run_hook place_setup

# Place for timing
global_placement -timing_driven -density $place_density
note [format "global_place_s %.1f" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Stitch the chains by location
stitch_chains [file join $build_dir 4_place.chains]

# Repair and legalize
estimate_parasitics -placement
repair_design
run_hook place_repair
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing, area and the flavour mix
estimate_parasitics -placement
with_output_to_variable text { report_worst_slack -max -digits 1 }
note [string trim $text]
with_output_to_variable text { report_tns -digits 1 }
note [string trim $text]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [file join $build_dir 4_place.timing.rpt]
with_output_to_variable text { report_design_area }
note [string trim $text]
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
  dict incr flavours $flavour
}
dict for {flavour count} $flavours {
  note [format "cells_%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

finish_stage 4_place {odb def v}

# Estimate routing overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion_file [file join $build_dir 4_place.congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set edges 0
set tracks 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr tracks [expr {max($usage - $capacity, 0)}]
    }
  }
  close $channel
}
# Add the overflow to the stage report
set report [open [file join $build_dir 4_place.rpt] a]
puts $report "overflow_edges $edges"
puts $report "overflow_tracks $tracks"
close $report
puts "overflow: $tracks tracks on $edges gcell edges"
