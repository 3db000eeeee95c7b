# Netlist, parasitics and constraints check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Count a list of names, with the first few
proc some {names word} {
  if {![llength $names]} { return "none $word" }
  return "[llength $names] $word ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

proc stop {text} {
  puts "FAIL: $text"
  puts "netlist check: FAIL"
  exit 1
}

if {![info exists ::env(HANDOFF_DIR)]} { stop "HANDOFF_DIR is not set" }
set dir $::env(HANDOFF_DIR)
set netlist [file join $dir $top_module.v]
set spef [file join $dir $top_module.spef]
set sdc [file join $dir $top_module.sdc]
foreach path [list $netlist $spef $sdc] {
  if {![file exists $path]} { stop "no view $path" }
}

# Link the routed netlist at SS
foreach lib $layout_slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
puts "netlist check: reading $netlist"
read_verilog $netlist
link_design $top_module
puts "netlist check: [llength [get_ports *]] ports, [llength [get_cells *]] instances"

# Read the standalone constraints
# Every object that they name must exist in the netlist.
with_output_to_variable text [list read_sdc $sdc]
set complaints [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]
foreach line $complaints { puts "  $line" }
check {[llength $complaints] == 0} "$sdc reads without a warning: [llength $complaints] warnings"
check {[llength [all_clocks]] == 2} "$sdc defines clk and csr_clk: [lmap clock [all_clocks] { get_name $clock }]"

# Annotate the parasitics
# A driver may lack them only where its net has no load (unread inputs and the spare outputs of adders).
puts "netlist check: reading $spef"
read_spef $spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name is neither a pin nor a port"
  }
  set loads [expr {[llength $net] && $net ne "NULL" ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  if {$loads} { lappend loaded $name } else { incr unloaded }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { stop "no annotation report for $spef" }
if {$count != $unloaded + [llength $loaded]} { stop "read $unloaded + [llength $loaded] of $count unannotated drivers" }
check {[llength $loaded] == 0} \
  "$spef annotates every driver with a load: $unloaded without a load left out, [some $loaded {with one}]"

puts "netlist check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
