# Functional ECO on a routed layout

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] netlist.tcl]

open_stage $::env(ECO_START)
dict for {corner libs} $recover_libs {
  foreach lib $libs { read_liberty -corner $corner $lib }
}
read_constraints 1

# Keep the delay cells of every flavour for hold repair alone
# The RVT views that the layout's cells need bring RVT delay cells, which the flow's list does not name.
set_dont_use [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { string cat ${name}_ASAP7_75t_R }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place and master of every cell of the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Check and write the changed layout
# The chain list of the start takes each new flop just ahead of its sibling, and the cells and nets of the change
# are listed for the picture and for timing the changed cone.
proc eco_finish {cells} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    lassign [dict get $::start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
  }
  note "eco_start_cells_moved $moved"
  note "eco_cells_added [llength $::eco_cells]"
  note "antenna_violations [check_antennas]"

  set chains_in [open $::env(ECO_CHAINS)]
  set chains_out [open [file join $::build_dir 5_cts.chains] w]
  foreach line [split [string trimright [read $chains_in] \n] \n] {
    set words [regexp -all -inline {\{[^\}]*\}|\S+} $line]
    set flops [lrange $words 4 end]
    foreach pair $::eco_flops {
      lassign $pair flop sibling
      set at [lsearch -exact $flops "{[$sibling getName]}"]
      if {$at >= 0} {
        set flops [linsert $flops $at "{[$flop getName]}"]
        note "eco_chain [lindex $words 1] [$flop getName] ahead of [$sibling getName]"
      }
    }
    puts $chains_out [join [concat [lrange $words 0 2] [llength $flops] $flops]]
  }
  close $chains_in
  close $chains_out

  set cell_list [open [file join $::build_dir 10_eco.cells] w]
  foreach inst $cells { puts $cell_list [$inst getName] }
  close $cell_list
  set nets {}
  foreach net [concat $::eco_rewired $::eco_nets] {
    if {![$net isSpecial]} { dict set nets [$net getName] 1 }
  }
  set net_list [open [file join $::build_dir 10_eco.nets] w]
  foreach name [lsort [dict keys $nets]] { puts $net_list $name }
  close $net_list

  write_db [file join $::build_dir 9_finish.odb]
  write_def [file join $::build_dir final.def]
  write_verilog [file join $::build_dir final.v]
  write_verilog -include_pwr_gnd [file join $::build_dir final.pwr.v]
  note_timing 10_eco
  note_clock_tree
  note_cells
  finish_stage 10_eco
}

# Route the nets whose pins changed
proc eco_route {name nets} {
  set touched {}
  foreach net $nets {
    if {![$net isSpecial]} { dict set touched [$net getName] $net }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  note "eco_nets_routed [dict size $touched]"
  global_route -end_incremental
  set drc_file [file join $::build_dir $name.drc.rpt]
  detailed_route -output_drc $drc_file -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1]
  note_drc $drc_file
}

# Guide the change's nets onto the lower layers
if {[info exists ::env(ECO_LAYERS)]} { set_routing_layers -signal $::env(ECO_LAYERS) }

# Make the change
global_route -start_incremental
source $::env(ECO_CHANGE)
note "eco_cells_added [llength $eco_cells]"
note "eco_flops_added [llength $eco_flops]"
note "eco_spares_used [llength $eco_spares]"
if {[llength $eco_cells] && [llength $eco_spares]} { error "eco: a change either adds cells or uses spares" }

# Route a metal-only change and write it
# Every cell, its place and the fill stay as they are, and only the nets of the change are routed again.
if {[llength $eco_spares]} {
  foreach pair $eco_spares {
    lassign $pair inst name
    lassign [dict get $eco_spare_targets $name] x y distance
    lassign [$inst getLocation] cx cy
    note [format "eco_spare %s %s %s at %.2f %.2f for %s, %.2f um from the mean of its pins at %.2f %.2f" [$inst getName] \
      [[$inst getMaster] getName] [lindex [dict get [eco_spare_list] [$inst getName]] 1] [expr {double($cx) / $dbu}] \
      [expr {double($cy) / $dbu}] $name [expr {double($distance) / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  eco_route 10_eco [concat $eco_rewired $eco_nets]
  extract_routes [file join $build_dir 10_eco.spef]
  reread_constraints
  note_timing 10_eco.routed
  eco_finish [lmap pair $eco_spares { lindex $pair 0 }]
  exit
}

# Remove the fill, and hold every cell of the start where it stands
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put each new cell at the mean place of the pins that it meets
# The start's cells stay where they are, and the new cells take the mean of the start's cells and of each other,
# found in a few passes. Nets with over 16 pins (clock, scan enable, reset trees) are left out.
set anchors {}
foreach inst $eco_cells {
  set fixed {}
  set free {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {$cell in $eco_cells} {
        lappend free $cell
      } else {
        lappend fixed [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $inst [list $fixed $free]
}
set targets {}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $eco_cells {
    lassign [dict get $anchors $inst] places free
    foreach cell $free {
      if {[dict exists $targets $cell]} { lappend places [dict get $targets $cell] }
    }
    if {[llength $places]} {
      set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
      dict set targets $inst [list $x $y]
    }
  }
}
foreach inst $eco_cells {
  if {![dict exists $targets $inst]} { error "eco: no place found for [$inst getName]" }
  $inst setLocation {*}[lmap value [dict get $targets $inst] { expr {int($value)} }]
  $inst setPlacementStatus PLACED
}
detailed_placement
global_connect

# Report where each new cell went
foreach inst $eco_cells {
  lassign [dict get $targets $inst] tx ty
  lassign [$inst getLocation] x y
  note [format "eco_cell %s %s at %.2f %.2f, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}

# Route the nets whose pins changed
eco_route 10_eco [concat $eco_rewired $eco_nets]

extract_routes [file join $build_dir 10_eco.spef]
reread_constraints
note_timing 10_eco.routed

# Repair what the change slowed
# Only the cells on the late or early paths through the nets that the change made or joined may change, by a
# cell of the same footprint in place or by a new buffer, so that no cell of the start moves. Paths that the
# change did not reach keep the start's slack.
proc eco_reach {side floor} {
  set nets {}
  foreach net [concat $::eco_rewired $::eco_nets] {
    if {![$net isSpecial]} { dict set nets [$net getName] 1 }
  }
  set reach {}
  foreach end [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 10000 \
      -endpoint_path_count 1 -through [get_nets [dict keys $nets]]] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [sta::is_clock $pin]} continue
      set name [get_full_name $inst]
      if {[regexp $::eco_fixed_masters [get_property [get_cells $name] ref_name]]} continue
      dict set reach cells $name 1
      dict set reach nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return $reach
}

proc eco_reach_cells {side floor} {
  set reach [eco_reach $side $floor]
  if {[dict exists $reach cells]} { return [dict keys [dict get $reach cells]] }
  return {}
}

proc eco_failing {} {
  expr {[llength [eco_reach_cells max $::eco_setup_target]] > 0 || [llength [eco_reach_cells min $::eco_hold_target]] > 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}
}

set eco_fixed_masters {^(SDF|ICG|DFFASR|TAPCELL)}
set resized {}

# Take the layout tool's options that keep repair from moving cells
set eco_setup_options {}
if {[info exists ::env(ECO_HOOK)]} { source $::env(ECO_HOOK) }

for {set round 1} {$round <= $eco_rounds && [eco_failing]} {incr round} {
  note "eco_round $round"
  set reach_cells {}
  set reach_nets {}
  foreach reach [list [eco_reach max $eco_setup_target] [eco_reach min $eco_hold_target]] {
    if {![dict size $reach]} continue
    set reach_cells [lsort -unique [concat $reach_cells [dict keys [dict get $reach cells]]]]
    set reach_nets [lsort -unique [concat $reach_nets [dict keys [dict get $reach nets]]]]
  }
  note "eco_repair_reach [llength $reach_cells] cells [llength $reach_nets] nets"
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells $reach_cells]
  unset_dont_touch [get_nets $reach_nets]
  set masters {}
  foreach name $reach_cells { dict set masters $name [get_property [get_cells $name] ref_name] }
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
  repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal {*}$eco_setup_options
  repair_hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin -match_cell_footprint {*}$hold_options
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  dict for {name master} $masters {
    set now [get_property [get_cells $name] ref_name]
    if {$now ne $master} { dict set resized $name $now }
  }
  set round_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && $inst ni $eco_cells} {
      lappend eco_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend round_nets [$iterm getNet] }
      }
    }
  }
  lappend eco_rewired {*}$round_nets
  detailed_placement
  global_connect
  eco_route 10_eco $round_nets
  extract_routes [file join $build_dir 10_eco.spef]
  reread_constraints
  note_timing 10_eco.round$round
}
note "eco_cells_resized [dict size $resized]"
dict for {name master} $resized { note "eco_resized $name $master" }

# Fill the rows again and release the start's cells
filler_placement $fill_cells
global_connect
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

eco_finish $eco_cells
