# Clock tree report

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 35.0

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL: $text"
  puts "clock report: FAIL"
  exit 1
}

foreach name {LAYOUT_DEF LAYOUT_SPEF} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set layout $::env(LAYOUT_DEF)
set spef $::env(LAYOUT_SPEF)
if {![file exists $layout]} { stop "no layout $layout" }

foreach name {CLOCK_CORNER SDC CHECKS_DIR} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CHECKS_DIR)
file mkdir $out_dir

# Read the corner's views
# The memories have one view, which every corner reads.
puts "clock report: corner $corner"
foreach lib $layout_slow_libs {
  set path [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $path]} { stop "no view $path" }
  read_liberty $path
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Read the routed layout and its parasitics
if {![file exists $spef]} { stop "no parasitics $spef" }
puts "clock report: reading $layout and $spef"
read_def $layout
read_spef $spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
with_output_to_variable slack { report_worst_slack -max }

# List the drivers that the parasitics miss
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split [string trim $text] \n] 1 end] {
  if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 }
}
puts "clock report: [dict size $unannotated] drivers without parasitics"

# Clock pins of every flop and macro
# The spare flops and gates have their clock pins tied until a fix uses them, so a spare cell that no clock
# reaches is counted apart. One that a clock reaches is judged like any other register.
set sinks {}
set clock_names {}
set idle_spares 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {![llength $clocks] && [string match $spare_names [get_full_name [get_cells -of_objects $pin]]]} {
    incr idle_spares
    continue
  }
  if {[llength $clocks] != 1} { stop "$name is reached by [llength $clocks] clocks" }
  set clock [get_name [lindex $clocks 0]]
  set source [get_property [lindex $clocks 0] sources]
  set early [expr {[get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise]}]
  set late [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
  if {abs($early) > 1e6 || abs($late) > 1e6} { stop "$name has no clock arrival" }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { stop "the clock net of $name has [llength $driver] drivers" }
  if {[dict exists $unannotated [get_full_name $driver]]} { stop "the clock net of $name has no parasitics" }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "flop"}]
  dict set sinks $name [list $clock $kind $early $late [expr {($early + $late) / 2.0}]]
  if {$clock ni $clock_names} { lappend clock_names $clock }
}
if {![dict size $sinks]} { stop "no register clock pins found" }
puts "clock report: $idle_spares clock pins of spare cells reached by no clock"

# Registers on port paths
# The resets enter synchronizers under a bound that ignores clock latency, and the scan enable is held by
# the mode, so their ports are left out. Clock gates on port paths are counted but not held to the mean.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set quiet_ports [concat $clock_ports {rst_n csr_rst_n scan_en}]
set inputs [lmap port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in $quiet_ports} continue
  set port
}]
set port_registers {}
set port_gates {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
  foreach clock_pin $clock_pins {
    dict set port_registers [get_full_name $clock_pin] in
  }
  if {![llength $clock_pins] && [get_property $cell is_clock_gate]} {
    dict set port_gates [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [get_ports * -filter "direction == output"] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} continue
  dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "out"}]
}

# Insertion delay, skew and port register offsets of each clock
# Skew and offsets take the midpoint of early and late arrival, which takes the derates out, as the port
# budgets do. The insertion delay takes the late arrival.
set table [open [file join $out_dir clock_latency_$corner.csv] w]
puts $table "pin,clock,kind,early_ps,late_ps,latency_ps,port_path,offset_ps"
foreach clock $clock_names {
  set flops {}
  set macros 0
  dict for {name sink} $sinks {
    lassign $sink sink_clock kind early late middle
    if {$sink_clock ne $clock} continue
    if {$kind eq "flop"} { lappend flops $middle } else { incr macros }
    if {![info exists latest] || $late > [lindex $latest 1]} { set latest [list $name $late] }
    if {![info exists earliest] || $early < [lindex $earliest 1]} { set earliest [list $name $early] }
    if {![info exists highest] || $middle > [lindex $highest 1]} { set highest [list $name $middle] }
    if {![info exists lowest] || $middle < [lindex $lowest 1]} { set lowest [list $name $middle] }
  }
  if {![llength $flops]} { stop "clock $clock reaches no flop" }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "clock %s at %s: %d flops and %d macro clock pins, mean flop arrival %.1f ps" $clock $corner \
    [llength $flops] $macros $mean]

  check {[lindex $latest 1] <= $insertion_limit} [format \
    "%s insertion delay at most %.0f ps: latest %.1f ps at %s, earliest %.1f ps at %s" \
    $clock $insertion_limit [lindex $latest 1] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0]]
  set skew [expr {[lindex $highest 1] - [lindex $lowest 1]}]
  check {$skew <= $skew_limit} [format \
    "%s skew within %.0f ps over flops and macros: %.1f ps, from %.1f ps at %s to %.1f ps at %s" \
    $clock $skew_limit $skew [lindex $lowest 1] [lindex $lowest 0] [lindex $highest 1] [lindex $highest 0]]

  # Offsets of the registers on port paths from the mean
  set count 0
  set misses {}
  set worst {"" 0.0}
  dict for {name sink} $sinks {
    lassign $sink sink_clock kind early late middle
    if {$sink_clock ne $clock} continue
    set side [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "none"}]
    set offset [expr {$middle - $mean}]
    puts $table [format "%s,%s,%s,%.1f,%.1f,%.1f,%s,%.1f" $name $clock $kind $early $late $middle $side $offset]
    if {$side eq "none"} continue
    incr count
    if {abs($offset) > abs([lindex $worst 1])} { set worst [list $name $offset] }
    if {abs($offset) > $offset_limit} { lappend misses [list $name $offset] }
  }
  check {[llength $misses] == 0} [format \
    "%s registers on port paths within %.0f ps of the mean: %d registers, %d outside, worst %+.1f ps at %s" \
    $clock $offset_limit $count [llength $misses] [lindex $worst 1] [lindex $worst 0]]

  # List the ten farthest misses
  set ranked [lmap miss $misses { list [lindex $miss 0] [expr {abs([lindex $miss 1])}] }]
  foreach miss [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
    puts [format "  %s off by %.1f ps" {*}$miss]
  }
  unset latest earliest highest lowest
}
close $table
puts "clock report: [dict size $port_gates] clock gates on port paths, timed by their own checks"

# Join the corners into the latency table of the hand-off
if {[info exists ::env(LATENCY_TABLE)]} {
  set columns {}
  set latency {}
  foreach table_corner $::env(CLOCK_CORNERS) {
    set path [file join $out_dir clock_latency_$table_corner.csv]
    if {![file exists $path]} { stop "no latencies of corner $table_corner in $path" }
    set handle [open $path]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] name clock kind early late middle
      dict set latency $name clock $clock
      dict set latency $name $table_corner $middle
    }
    close $handle
    lappend columns "[string tolower $table_corner]_latency_ps"
  }
  set handle [open $::env(LATENCY_TABLE) w]
  puts $handle [join [concat pin clock $columns] ,]
  dict for {name entry} $latency {
    set row [list $name [dict get $entry clock]]
    foreach table_corner $::env(CLOCK_CORNERS) {
      if {![dict exists $entry $table_corner]} { stop "$name has no latency at $table_corner" }
      lappend row [dict get $entry $table_corner]
    }
    puts $handle [join $row ,]
  }
  close $handle
  puts "clock report: wrote [dict size $latency] pins to $::env(LATENCY_TABLE)"
}

puts "clock report $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
