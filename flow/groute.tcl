# Global routing

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 5_cts.odb]
read_constraints 1

# Route globally
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion_file [file join $build_dir 6_groute.congestion.rpt]
global_route -congestion_report_file $congestion_file
note_overflow $congestion_file

# Repair on the global routes
estimate_parasitics -global_routing
reread_constraints
repair_design
run_hook groute_repair
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_file
note_overflow $congestion_file

# Report
estimate_parasitics -global_routing
note_timing 6_groute
note_clock_tree
note_cells

finish_stage 6_groute
