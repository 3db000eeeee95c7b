# Timing ECO on the routed design

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 7_route.odb]
read_constraints 1
extract_routes [file join $build_dir 8_eco.spef]
reread_constraints
note_timing 8_eco.before

proc failing {} {
  expr {[worst_slack -max] < $::eco_setup_target || [worst_slack -min] < $::eco_hold_target
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

# Place and size of each cell, to find what the repair touched
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Repair on the extracted wires and route what changed, a few rounds at most
for {set round 1} {$round <= $eco_rounds && [failing]} {incr round} {
  note "eco_round $round"
  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  run_hook eco_repair
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin {*}$hold_options
  detailed_placement

  # Unroute every net on a new, resized or moved cell
  set touched {}
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  note "eco_nets_rerouted [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc [file join $build_dir 8_eco.drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  note_drc [file join $build_dir 8_eco.drc.rpt]
  filler_placement $fill_cells
  global_connect
  extract_routes [file join $build_dir 8_eco.spef]
  note_timing 8_eco
}

check_placement -verbose
note "antenna_violations [check_antennas]"
finish_stage 8_eco {odb def v}
note_clock_tree
note_cells
finish_stage 8_eco {}
