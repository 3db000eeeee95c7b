# Clock tree

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 4_place.odb]
read_constraints

# Build one balanced tree for each clock
# The macro clock pins stay on the nets, so they are sinks of the same tree as the flops. The skew bound holds
# the whole tree, so that the port registers stay near the mean arrival.
run_hook cts_setup
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement
note_clock_tree

# Time behind the tree, with port budgets at the mean arrival
read_constraints 1
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
run_hook cts_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
note_timing 5_cts
note_clock_tree
report_clock_skew -digits 1 > [file join $build_dir 5_cts.skew.rpt]
report_clock_latency -digits 1 > [file join $build_dir 5_cts.latency.rpt]

finish_stage 5_cts {odb def}
