# Shared stage steps

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set stage_start [clock milliseconds]
set stage_notes {}
set_thread_count $::env(NUM_THREADS)
suppress_message PPL 70

proc read_libraries {} {
  define_corners {*}$::corner_names
  dict for {corner libs} $::corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

proc open_stage {database} {
  read_libraries
  read_db $database
}

# Read the constraints, behind the tree if it is built
# Behind the tree the port delays refer to the register nearest the mean clock arrival, so the constraints are
# read once more after the wires are estimated.
# The scan enable is left free, so that hold on the shift paths is repaired with the functional paths.
proc read_constraints {{tree_built 0}} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use [concat $::dont_use_cells $::delay_cells]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }
  free_scan_enable
  run_hook constraints
}

# Free the scan enable, and give its tree hold repair
# The shift mode times its setup, and a hold bound at the mean arrival lets the repairs see its tree.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_input_delay {*}$::core -min 0 [get_ports $::scan_enable_port]
}

# Read the constraints again on the wires now loaded
# The port delays take the register nearest the mean clock arrival when they are read, so they are read again
# whenever the clock nets get better wires, as sign-off reads them after its extraction.
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  free_scan_enable
  run_hook constraints
}

# Repair hold with the delay cells, which every other repair leaves alone
proc repair_hold {args} {
  unset_dont_use $::delay_cells
  repair_timing -hold {*}$args
  set_dont_use $::delay_cells
}

proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} { return }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Clock arrival at every register and macro clock pin, by corner, midway between early and late
# Clock gates are left out, since the tree reaches them early on purpose.
proc clock_arrivals {clock} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    foreach corner $::corner_names {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2}]
      }
    }
  }
  return $found
}

# Registers that ports reach or that drive ports, without the scan enable and the resets
proc port_registers {} {
  set quiet [concat $::clock_pins $::scan_enable_port rst_n csr_rst_n]
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $quiet} continue; set port }]
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    dict set found [get_full_name [$pin instance]] 1
  }
  return $found
}

# Note insertion delay, skew and the worst port register's distance from the mean
proc note_clock_tree {} {
  set at_ports [port_registers]
  foreach clock [all_clocks] {
    dict for {corner pins} [clock_arrivals $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set worst_pin ""
      dict for {pin time} $pins {
        if {![dict exists $at_ports [file dirname $pin]] || abs($time - $mean) <= $worst} continue
        set worst [expr {abs($time - $mean)}]
        set worst_pin $pin
      }
      note [format "clock %s %s pins %d latency %.1f to %.1f mean %.1f skew %.1f port_offset %.1f %s" \
        [get_name $clock] $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst $worst_pin]
    }
  }
}

# Note setup and hold slack at each corner and write the worst paths
proc note_timing {stage} {
  foreach corner $::corner_names {
    foreach {side word} {max setup min hold} {
      note [format "%s_%s_wns %.1f" $word $corner [worst_slack -$side -corner $corner]]
    }
  }
  with_output_to_variable text { report_tns -digits 1 }
  note [string trim $text]
  note [format "max_slew_violations %d max_cap_violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set report [file join $::build_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Note the cells, their area and the flavour mix, without taps, fill and macros
proc note_cells {} {
  set flavours {}
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
  note [format "cells %d area_um2 %.1f" $cells $area]
  dict for {flavour count} $flavours {
    note [format "cells_%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  with_output_to_variable text { report_design_area }
  note [string trim $text]
}

# Note the gcell edges over their adjusted capacity in a congestion report
# These still have free tracks. The router stops on real overflow unless it is allowed.
proc note_overflow {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr tracks [expr {max($usage - $capacity, 0)}]
      }
    }
    close $channel
  }
  note "adjusted_overflow_edges $edges"
  note "adjusted_overflow_tracks $tracks"
}

# Note the violations in a router report
proc note_drc {file} {
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $channel
  note "drc_violations $count"
}

# Extract the routed wires and time both corners on them
proc extract_routes {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corner_names { read_spef -corner $corner $spef }
}

proc note {text} {
  puts $text
  lappend ::stage_notes $text
}

proc finish_stage {name {formats {odb}}} {
  set base [file join $::build_dir $name]
  foreach format $formats {
    switch $format {
      odb { write_db $base.odb }
      def { write_def $base.def }
      v   { write_verilog $base.v }
    }
  }
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  note [format "runtime_s %.1f" $seconds]
  set report [open $base.rpt w]
  puts $report "stage $name"
  foreach line $::stage_notes { puts $report $line }
  close $report
}
