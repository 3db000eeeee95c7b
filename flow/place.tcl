# Placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

open_stage [file join $build_dir 3_grid.odb]
read_constraints
run_hook place_setup

# Buffer each port that meets logic
# Ports that reach only buffers, inverters or ties are left as they are. The new buffers are kept from the repairs,
# which would otherwise take them out again. The scan outputs get theirs when the chains are stitched.
set port_buffers 0
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getName] in $clock_pins || [$net getSigType] in {POWER GROUND}} continue
  set logic [lmap iterm [$net getITerms] {
    if {[regexp $port_cell_pattern [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {![llength $logic]} continue
  set cell [expr {[$term getIoType] eq "INPUT" ? $input_port_buffer : $port_buffer}]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer \
    -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
note "port_buffers $port_buffers"

# Place for timing
global_placement -timing_driven -density $place_density
note [format "global_place_s %.1f" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]

# Stitch the chains by location
stitch_chains [file join $build_dir 4_place.chains]
set_dont_touch [get_cells scan_out_buffer_*]

# Repair and legalize
estimate_parasitics -placement
repair_design
run_hook place_repair
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing, area and the flavour mix
estimate_parasitics -placement
note_timing 4_place
note_cells

finish_stage 4_place {odb def v}

# Estimate routing overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion_file [file join $build_dir 4_place.congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
note_overflow $congestion_file
finish_stage 4_place {}
