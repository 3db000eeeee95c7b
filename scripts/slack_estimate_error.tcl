# Slack by endpoint, estimated against extracted

source [file join [file dirname [info script]] .. flow load.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set database $::env(STAGE_DB)
set sources $::env(SLACK_SOURCES)
set table $::env(SLACK_TABLE)
set check [setting SLACK_CHECK hold]
set corner [setting SLACK_CORNER [expr {$check eq "hold" ? "fast" : "slow"}]]
set window [setting SLACK_WINDOW 30.0]
set target [setting SLACK_TARGET 6.0]
if {$check ni {hold setup}} { error "slack_estimate_error: SLACK_CHECK is hold or setup, not $check" }
set property [expr {$check eq "hold" ? "slack_min" : "slack_max"}]
puts "slack_estimate_error: $check at $corner on $database, wires by [join $sources {, }]"

# Load one corner, as sign-off times one corner a session
set corner_names [list $corner]
set corner_libs [dict create $corner [dict get $layout_libs $corner]]
open_stage $database
read_constraints 1
if {$check eq "setup"} { set_case_analysis 0 [get_ports $scan_enable_port] }

# Take the slack of every endpoint under each kind of wires
# The last source is the reference, normally the SPEF of the same netlist after routing.
set pins {}
foreach pin [sta::endpoints] { dict set pins [get_full_name $pin] $pin }
set endpoints [lsort [dict keys $pins]]
set slacks {}
foreach source $sources {
  switch -- $source {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
      if {![file exists $source]} { error "slack_estimate_error: no SPEF $source" }
      read_spef -corner $corner $source
    }
  }
  reread_constraints
  if {$check eq "setup"} { set_case_analysis 0 [get_ports $scan_enable_port] }
  set values {}
  set timed 0
  set missing 0
  set short 0
  foreach name $endpoints {
    set value [get_property [dict get $pins $name] $property]
    if {$value eq "" || abs($value) > 1e6} {
      lappend values ""
      continue
    }
    lappend values $value
    incr timed
    if {$value < 0} { incr missing }
    if {$value < $target} { incr short }
  }
  if {!$timed} { error "slack_estimate_error: no endpoint timed with $source" }
  dict set slacks $source $values
  set worst [worst_slack [expr {$check eq "hold" ? "-min" : "-max"}]]
  puts [format "slack_estimate_error: %s, %d of %d endpoints timed, worst %.1f ps, %d under 0, %d under %.1f ps" \
    $source $timed [llength $endpoints] $worst $missing $short $target]
}

# Write the table
set out [open $table w]
puts $out [join [concat endpoint $sources] ,]
for {set i 0} {$i < [llength $endpoints]} {incr i} {
  set row [list [lindex $endpoints $i]]
  foreach source $sources { lappend row [lindex [dict get $slacks $source] $i] }
  puts $out [join $row ,]
}
close $out
puts "slack_estimate_error: table $table"

# Summarize each estimate against the reference
# The error is estimated minus extracted slack, so a positive error is an estimate that was too hopeful. Endpoints
# in the window are those that either side puts under it, where the repair works.
proc quantile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  lindex $sorted [expr {min(max($index, 0), [llength $sorted] - 1)}]
}
set reference [dict get $slacks [lindex $sources end]]
foreach source [lrange $sources 0 end-1] {
  set all {}
  set near {}
  foreach estimate [dict get $slacks $source] extracted $reference {
    if {$estimate eq "" || $extracted eq ""} continue
    set error [expr {$estimate - $extracted}]
    lappend all $error
    if {min($estimate, $extracted) < $window} { lappend near $error }
  }
  foreach {label errors} [list all $all "under $window ps" $near] {
    set sorted [lsort -real $errors]
    if {![llength $sorted]} { error "slack_estimate_error: no endpoint $label for $source" }
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    puts [format "slack_estimate_error: %s, %s: %d endpoints, error mean %.2f, median %.2f, 90%% %.2f, 99%% %.2f,\
      99.9%% %.2f, most %.2f, least %.2f ps" $source $label [llength $sorted] $mean [quantile $sorted 0.5] \
      [quantile $sorted 0.9] [quantile $sorted 0.99] [quantile $sorted 0.999] [lindex $sorted end] [lindex $sorted 0]]
  }
}
