# Detailed routing

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 6_groute.odb]
read_constraints 1

# Route in detail
set drc_file [file join $build_dir 7_route.drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
note_drc $drc_file

# Repair antennas
# The kit's LEF holds no antenna rules, so the check is expected to find nothing. Bridges alone serve where it
# does, since the kit has no diode cell.
set antennas [check_antennas -report_file [file join $build_dir 7_route.antenna.rpt]]
note "antenna_violations $antennas"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -output_drc $drc_file -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  note_drc $drc_file
  note "antenna_violations [check_antennas -report_file [file join $build_dir 7_route.antenna.rpt]]"
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the routes before extraction, which drops the router's patches
finish_stage 7_route {odb def v}

# Report on extracted wires
extract_routes [file join $build_dir 7_route.spef]
reread_constraints
note_timing 7_route
note_clock_tree
note_cells
finish_stage 7_route {}
