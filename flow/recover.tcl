# Leakage recovery after the ECO

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 8_eco.odb]
dict for {corner libs} $recover_libs {
  foreach lib $libs { read_liberty -corner $corner $lib }
}
read_constraints 1
foreach corner $corner_names { read_spef -corner $corner [file join $build_dir 8_eco.spef] }
reread_constraints
note_timing 8_1_recover.before

# Let scan flops change flavour
# The repairs may not add scan flops, but this stage repairs nothing and only swaps the flops that are there.
unset_dont_use {SDF*}

# Hold slews to the margin of the ECO
# The limit of the design is the tighter one wherever it applies, so every pin is now checked against 90% of the
# libraries' 320 ps.
set_max_transition [expr {320 * (1 - $recover_slew_margin / 100.0)}] [current_design]

# Leakage of the standard cells at SS, in mW
proc leakage_mw {} {
  set power [sta::design_power [sta::find_scene slow]]
  expr {([lindex $power 6] + [lindex $power 10] + [lindex $power 14]) * 1e3}
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} { return $flavour }
  return ""
}

# Twin of a master in another flavour, if both the layout and every corner have it
set twins {}
proc twin {master flavour} {
  if {[dict exists $::twins $master $flavour]} { return [dict get $::twins $master $flavour] }
  set name ""
  if {[regexp {^(\w+)_ASAP7_75t_(L|SL|R)$} $master -> base] && [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour] ne "NULL"
    && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]] == [llength $::corner_names]} {
    set name ${base}_ASAP7_75t_$flavour
  }
  dict set ::twins $master $flavour $name
  return $name
}

# Port and scan-out buffers are kept from the repairs, which would take them out, but may change flavour.
proc swap {cell master} {
  set inst [[ord::get_db_block] findInst $cell]
  set kept [$inst isDoNotTouch]
  if {$kept} { $inst setDoNotTouch 0 }
  replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
  if {$kept} { $inst setDoNotTouch 1 }
}

# Keep the flops beside the port delays' reference registers
# Port delays count from a register near the mean clock arrival. A flop of another flavour on that register's clock
# net moves its arrival, and with it every port path, far from the swap.
set kept_cells {}
foreach words [list $::core $::register_port] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} continue
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $words $at+1]]] \
    -filter "direction == input"] {
    dict set kept_cells [get_full_name [get_cells -of_objects $load]] 1
  }
}
note "recover_kept_beside_references [dict size $kept_cells]"

# Keep the buffers between the reset ports and the port-hold flops
# The reset's bound is a maximum delay of a period, which leaves so much slack that every buffer on it would go to
# RVT, and the top level counts on the block's own share of that bound.
set clears {}
foreach cell [get_cells -quiet -filter "ref_name =~ DFFASRHQN*" *] {
  lappend clears {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESETN || lib_pin_name == SETN"]
}
foreach cell [get_cells -quiet [get_fanin -to $clears -only_cells]] {
  dict set kept_cells [get_full_name $cell] 1
}
note "recover_kept_on_resets_and_references [dict size $kept_cells]"

# Find the cells that may change flavour, with the pins that carry their slack
# A cell that drives a clock stays. A flop's slack is the worst of the paths that it launches and captures.
set movable {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[regexp $recover_fixed_masters $master] || [regexp $recover_fixed_names $name] || [flavour_of $master] eq ""
    || [dict exists $kept_cells $name]} continue
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {![llength $outputs] || 1 in [lmap pin $outputs { sta::is_clock $pin }]} continue
  set timed [lmap pin [get_pins -quiet -of_objects $inst] { if {[sta::is_clock $pin]} continue; set pin }]
  dict set movable $name $timed
}
note "recover_movable [dict size $movable]"

proc cell_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Pins of the worst path to each end that misses its floor
# The floor is a little under the margin, and for an end that was under the margin before the swaps, a little
# under its slack then.
proc missing_paths {} {
  set pins {}
  foreach {side corner margin} $::margins {
    set held [dict get $::held "$side $corner"]
    set floor [expr {$margin - $::recover_tolerance}]
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $floor -group_path_count 100000 \
      -endpoint_path_count 1] {
      set end [get_full_name [$path pin]]
      if {[dict exists $held $end] && [$path slack] * 1e12 >= [dict get $held $end]} continue
      foreach pin [[$path path] pins] { lappend pins [get_full_name $pin] }
    }
  }
  return [lsort -unique $pins]
}

# Loads over their slew limit and drivers over their load limit
proc electrical_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Swaps of this round on the cells of the given pins, or up to depth cells back through any of their inputs
# A slower cell beside a path slows it too, since a pin takes the worst slew of all its inputs.
proc round_cells {pins swapped depth} {
  set cells {}
  foreach pin $pins {
    set object [get_pins -quiet $pin]

    # A port that misses its slew takes back the swap of the cell that drives it
    if {![llength $object]} {
      set port [get_ports -quiet $pin]
      if {![llength $port]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"] {
        dict set cells [get_full_name [get_cells -of_objects $driver]] 1
      }
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $object]] 1
    if {[get_property $object direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == output"] {
        dict set cells [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set front [dict keys $cells]

  # A flop of another flavour loads its clock net differently, which moves the clock of every flop on that net
  foreach cell $front {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] {
      if {![sta::is_clock $clock_pin]} continue
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
        dict set cells [get_full_name [get_cells -of_objects $load]] 1
      }
    }
  }

  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach input [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] {
        if {[sta::is_clock $input]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          set source [get_full_name [get_cells -of_objects $driver]]
          if {![dict exists $cells $source]} { dict set cells $source 1; lappend next $source }
        }
      }
    }
    set front $next
  }
  set found {}
  dict for {cell _} $cells {
    if {[dict exists $swapped $cell]} { dict set found $cell [dict get $swapped $cell] }
  }
  return $found
}

# Note where the layout stands before
# Slew and load misses that were there before are left to the ECO, so only new ones take a swap back. An end that
# the ECO left under a margin may not fall more than a little under its slack, and no other end under the margin.
set electrical_before [electrical_misses]
set margins [list max slow $recover_setup_margin min fast $recover_hold_margin min slow $recover_hold_margin]
set held {}
foreach {side corner margin} $margins {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set ends [get_full_name [$path pin]] [expr {[$path slack] * 1e12 - $recover_tolerance}]
  }
  dict set held "$side $corner" $ends
  note [format "recover_held %s %s under %s ps: %d ends, worst %.2f ps" $side $corner $margin [dict size $ends] \
    [worst_slack -$side -corner $corner]]
}
note "recover_leakage_before_mw [format %.4f [leakage_mw]]"
note "recover_electrical_misses_before [llength $electrical_before]"

# Move cells down one flavour at a time, in rounds of falling slack
set moves 0
for {set step 0} {$step < [llength $recover_flavours] - 1} {incr step} {
  set from [lindex $recover_flavours $step]
  set to [lindex $recover_flavours $step+1]
  foreach threshold $recover_steps {
    set chosen {}
    dict for {cell pins} $movable {
      set master [get_property [get_cells $cell] ref_name]
      if {[flavour_of $master] ne $from} continue
      set target [twin $master $to]
      if {$target ne "" && [cell_slack $pins] >= $recover_setup_margin + $threshold} {
        lappend chosen $cell $master $target
      }
    }
    set swapped {}
    foreach {cell master target} $chosen {
      swap $cell $target
      dict set swapped $cell $master
    }
    set tried [dict size $swapped]

    # Take back the swaps on and beside every path that now misses, reaching further back when none is found
    set taken_back 0
    while {[dict size $swapped]} {
      set pins [missing_paths]
      set electrical [lmap pin [electrical_misses] { if {$pin in $electrical_before} continue; set pin }]
      if {![llength $pins] && ![llength $electrical]} break
      set back {}
      foreach depth {1 3 6} {
        set back [round_cells [concat $pins $electrical] $swapped $depth]
        if {[dict size $back]} break
      }
      if {![dict size $back]} {
        note "recover: no swap found near the paths that miss, so the whole round is taken back"
        set back $swapped
      }
      dict for {cell master} $back {
        swap $cell $master
        dict unset swapped $cell
        incr taken_back
      }
    }
    incr moves [dict size $swapped]
    note [format "recover %s_to_%s above %d ps: %d tried, %d taken back, setup %.1f hold %.1f ps, leakage %.4f mW" \
      $from $to $threshold $tried $taken_back [worst_slack -max -corner slow] [worst_slack -min] [leakage_mw]]
  }
}
note "recover_moves $moves"

# Fill again, each gap with the implant of the cell beside it
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report, and stop on a margin that the swaps broke
note_timing 8_1_recover
note "recover_leakage_after_mw [format %.4f [leakage_mw]]"
set electrical_new [lmap pin [electrical_misses] { if {$pin in $electrical_before} continue; set pin }]
note "recover_electrical_misses_new [llength $electrical_new]"
set missing [missing_paths]
if {[llength $missing]} {
  error "recover: the swaps left an end under its floor, on a path through [lindex $missing end]"
}
if {[llength $electrical_new]} { error "recover: the swaps broke a slew or load limit at [lindex $electrical_new 0]" }
finish_stage 8_1_recover {odb def v}
note_clock_tree
note_cells
finish_stage 8_1_recover {}
