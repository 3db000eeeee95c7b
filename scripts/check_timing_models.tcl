# Timing models against flat timing

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

proc stop {text} {
  puts "FAIL: $text"
  puts "model timing check: FAIL"
  exit 1
}

foreach name {HANDOFF_DIR MODEL_CHECK_VIEW MODEL_CHECK_CORNER} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set dir $::env(HANDOFF_DIR)
set view $::env(MODEL_CHECK_VIEW)
set corner $::env(MODEL_CHECK_CORNER)
set corner_names_by_tag {ss slow ff fast}
if {$view ni {flat model}} { stop "MODEL_CHECK_VIEW is $view, not flat or model" }
if {![dict exists $corner_names_by_tag $corner]} { stop "MODEL_CHECK_CORNER is $corner, not ss or ff" }
set work [file join $dir check]
set figure_file [file join $work flat_$corner.tsv]
set netlist [file join $dir $top_module.v]
set spef [file join $dir $top_module.spef]
set model [file join $dir ${top_module}_$corner.lib]
set model_sdc [file join $dir timing ${top_module}_model.sdc]
foreach path [list $netlist $spef $model $model_sdc] {
  if {![file exists $path]} { stop "no view $path" }
}
file mkdir $work

# Port groups
# Each entry gives a name, the ports, their direction and the clock of their budget.
set groups {
  scheduler_in  {sched_*}                                 input  clk
  scheduler_out {sched_*}                                 output clk
  box_out       {box_*}                                   output clk
  triangle_out  {tri_*}                                   output clk
  axi_in        {axi_*}                                   input  clk
  axi_out       {axi_*}                                   output clk
  register_in   {csr_req csr_write csr_addr* csr_wdata*}  input  csr_clk
  register_out  {csr_ack csr_rdata*}                      output csr_clk
  scan_in       {scan_in*}                                input  clk
  scan_out      {scan_out*}                               output clk
}
set register_chain {scan_in[16] scan_out[16]}
set untimed_ports {clk csr_clk scan_en rst_n csr_rst_n}

# The differences allowed are the larger of these, against the flat figure.
set tolerance_ps 2.0
set tolerance_share 0.02

# Keep the boundary of the model's constraints
# The clocks, the case analysis, the loads, the derates and the exceptions are kept. The port budgets, which
# count from a register inside the block, are replaced by zero delays at the ports, so that both views give the
# setup and hold times of each input and the clock-to-output times of each output from the clock port.
set channel [open $model_sdc]
set lines [split [read $channel] \n]
close $channel
set cut [lsearch -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
if {$cut < 0} { stop "$model_sdc does not source the sign-off helper, so its port budgets can't be found" }
set boundary {}
foreach line [lrange $lines 0 $cut-1] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {set_(input|output)_delay} $line]} { stop "$model_sdc sets a port delay ahead of its port budgets: $line" }
  lappend boundary $line
}
puts "model timing check: $corner $view, [llength $boundary] boundary lines of $model_sdc"

# In the model's session, the exceptions on inner pins and the memories' derates are left out, because the model
# has no inner pins or memories. The derates of every cell stay, as the top level applies them to the block.
if {$view eq "model"} {
  set boundary [lmap line $boundary {
    if {[regexp {get_pins|get_lib_cells} $line]} continue
    set line
  }]
}

# Read the design of the view
set lib_corner [dict get $corner_names_by_tag $corner]
if {$view eq "flat"} {
  foreach lib [dict get $layout_libs $lib_corner] { read_liberty $lib }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  puts "model timing check: reading $netlist"
  read_verilog $netlist
  link_design $top_module
  puts "model timing check: reading $spef"
  read_spef $spef
} else {
  read_liberty $model
  read_lef $tech_lef
  read_lef [file join $dir $top_module.lef]

  # Wrap the model in a top with the same ports
  set channel [open $netlist]
  set declarations {}
  set names {}
  set header 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*module\\s+$top_module\\M" $line]} { set header 1 }
    if {!$header} continue
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\\w])} $line] && [llength $names]} {
      break
    }
  }
  close $channel
  if {![llength $names]} { stop "no ports of $top_module in $netlist" }
  set wrapper [file join $work ${top_module}_model_check.v]
  set channel [open $wrapper w]
  puts $channel "module ${top_module}_model_check ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top_module u_block ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top_module}_model_check
}

# Apply the boundary and the zero port delays
set ::clock_tree_built 1
foreach line $boundary {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $line} message]
  set text [sta::redirect_string_end]
  if {$failed} { stop "$message, from: $line" }
  foreach complaint [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}] { stop "$complaint, from: $line" }
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] { set_clock_uncertainty 0 $clock }

set members {}
foreach {group patterns direction clock} $groups {
  set ports [get_ports -quiet $patterns -filter "direction == $direction"]
  if {![llength $ports]} { stop "no $direction ports $patterns for $group" }
  foreach port $ports {
    set name [get_full_name $port]
    set port_clock [expr {$name in $register_chain ? "csr_clk" : $clock}]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $port_clock $port
    } else {
      set_output_delay 0 -clock $port_clock $port
    }
    dict set members $name [list $group $direction $port_clock]
  }
}
puts "model timing check: [dict size $members] ports in [expr {[llength $groups] / 4}] groups"
set left [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $members $name] || $name in $untimed_ports} continue
  set name
}]
if {[llength $left]} { stop "ports in no group: [lrange $left 0 9]" }

# Measure every port
# An input gives its setup time (the period less the setup slack) and its hold time (the hold slack negated).
# An output gives its late and early clock-to-output times.
proc port_figures {name direction clock} {
  set period [get_property [get_clocks $clock] period]
  set port [get_ports $name]

  # Skip an input that nothing reads, which has no path in either view
  set net [get_nets -quiet $name]
  if {$direction eq "input" && (![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    return {none none}
  }
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  set figures {}
  foreach slack [list $late $early] side {late early} {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend figures none
    } elseif {$direction eq "input"} {
      lappend figures [format %.2f [expr {$side eq "late" ? $period - $slack : -$slack}]]
    } else {
      lappend figures [format %.2f [expr {$side eq "late" ? $period - $slack : $slack}]]
    }
  }
  return $figures
}

puts "model timing check: timing the $view view at $corner"
report_checks -path_delay max -group_path_count 1 > [file join $work ${view}_$corner.paths.rpt]
set figures {}
dict for {name member} $members {
  lassign $member group direction clock
  dict set figures $name [port_figures $name $direction $clock]
}

# Time the flat inputs again with the model's output loads
# The model's writer times the input checks with every output at its largest load, the max_capacitance of the
# model. Where a port's own flop reads its output net (the held read data of the register port), that load slows
# the flop and so the input's setup. The flat inputs are timed under the same loads.
if {$view eq "flat"} {
  set channel [open $model]
  set pin ""
  set output 0
  set loads {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set output 0
    } elseif {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    } elseif {$output && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> load]} {
      dict set loads $pin $load
    }
  }
  close $channel
  set outputs [dict keys [dict filter $members script {name member} { expr {[lindex $member 1] eq "output"} }]]

  # A constant output has no arc and no load limit, and keeps the constraints' load.
  set missing [lmap name $outputs {
    if {[dict exists $loads $name] || [dict get $figures $name] eq {none none}} continue
    set name
  }]
  if {[llength $missing]} { stop "$model gives no max_capacitance for [llength $missing] timed outputs: [lrange $missing 0 4]" }
  dict for {name load} $loads { set_load $load [get_ports $name] }
  puts [format "model timing check: outputs at the model's loads, %.1f to %.1f fF" \
    [tcl::mathfunc::min {*}[dict values $loads]] [tcl::mathfunc::max {*}[dict values $loads]]]
  dict for {name member} $members {
    lassign $member group direction clock
    if {$direction eq "input"} { dict set figures $name [port_figures $name $direction $clock] }
  }
}

# Keep the flat figures for the model's session
if {$view eq "flat"} {
  set channel [open $figure_file w]
  dict for {name values} $figures { puts $channel [join [list $name {*}$values] \t] }
  close $channel
  puts "model timing check: wrote [dict size $figures] ports to $figure_file"
  exit 0
}

# Compare with the flat figures
if {![file exists $figure_file]} { stop "no flat figures $figure_file, so the flat view was not timed" }
set channel [open $figure_file]
set flat {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} { stop "unreadable line in $figure_file: $line" }
  dict set flat [lindex $fields 0] [lrange $fields 1 2]
}
close $channel
if {[dict size $flat] != [dict size $figures]} {
  stop "$figure_file has [dict size $flat] ports, the model [dict size $figures]"
}

set failures 0
set words {input {setup hold} output {late early}}
puts [format "%-14s %-6s %8s %8s %8s %7s  %s" group figure flat model "worst" ports "worst port"]
foreach {group patterns direction clock} $groups {
  foreach index {0 1} {
    set word [lindex [dict get $words $direction] $index]
    set flat_worst ""
    set model_worst ""
    set worst_gap -1.0
    set worst_port ""
    set count 0
    set bad {}
    dict for {name member} $members {
      if {[lindex $member 0] ne $group} continue
      if {![dict exists $flat $name]} { stop "$name has no flat figures" }
      set flat_value [lindex [dict get $flat $name] $index]
      set model_value [lindex [dict get $figures $name] $index]
      if {$flat_value eq "none" && $model_value eq "none"} continue
      incr count
      if {$flat_value eq "none" || $model_value eq "none"} {
        lappend bad "$name (flat $flat_value, model $model_value)"
        continue
      }

      # The worst figure is the largest, except an early clock-to-output, where it is the least.
      set larger [expr {!($direction eq "output" && $index == 1)}]
      if {$flat_worst eq "" || ($larger ? $flat_value > $flat_worst : $flat_value < $flat_worst)} { set flat_worst $flat_value }
      if {$model_worst eq "" || ($larger ? $model_value > $model_worst : $model_value < $model_worst)} { set model_worst $model_value }
      set gap [expr {abs($model_value - $flat_value)}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_port $name
      }
      if {$gap > max($::tolerance_ps, $::tolerance_share * abs($flat_value))} {
        lappend bad [format "%s (flat %.1f, model %.1f)" $name $flat_value $model_value]
      }
    }
    if {!$count} {
      puts [format "%-14s %-6s %8s %8s %8s %7d" $group $word none none - 0]
      continue
    }
    puts [format "%-14s %-6s %8.1f %8.1f %8.1f %7d  %s" $group $word $flat_worst $model_worst $worst_gap $count $worst_port]
    if {[llength $bad]} {
      incr failures
      puts "FAIL: $corner $group $word differs beyond the tolerance at [llength $bad] ports: [join [lrange $bad 0 4] {, }]"
    }
  }
}

# The resets have a bound on their wire, not a check at a register, so the model carries no arc for them.
puts "model timing check: not compared: $untimed_ports (clocks, the scan enable held at 0, and the resets, whose bound is a maximum delay)"
puts [format "model timing check: %s %s, tolerance %.1f ps or %.0f%% of the flat figure" $corner \
  [expr {$failures ? "FAIL" : "PASS"}] $tolerance_ps [expr {100 * $tolerance_share}]]
exit [expr {$failures ? 1 : 0}]
