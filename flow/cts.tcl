# Clock tree

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 4_place.odb]
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Build one balanced tree for each clock
# The macro clock pins stay on the nets, so they are sinks of the same tree as the flops.
run_hook cts_setup
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels -max_skew $clock_max_skew

# Time behind the tree, with port budgets at the mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
foreach command {{report_worst_slack -max -digits 1} {report_worst_slack -min -digits 1} {report_tns -digits 1}} {
  with_output_to_variable text { {*}$command }
  note [string trim $text]
}
report_clock_skew -digits 1 > [file join $build_dir 5_cts.skew.rpt]
report_clock_latency -digits 1 > [file join $build_dir 5_cts.latency.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > [file join $build_dir 5_cts.timing.rpt]

finish_stage 5_cts {odb def}
