# Routing

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 5_cts.odb]
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Route globally and repair on the routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $build_dir 6_route.congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc [file join $build_dir 6_route.drc.rpt] -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the routes before extraction, which drops the router's patches
foreach {format command} {odb write_db def write_def v write_verilog} {
  $command [file join $build_dir 6_route.$format]
}

# Report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach command {{report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} {report_tns -digits 1}} {
  with_output_to_variable text { {*}$command }
  note [string trim $text]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > [file join $build_dir 6_route.timing.rpt]

finish_stage 6_route {}
