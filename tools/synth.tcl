# Arnica-NFU synthesis

# Read the words from make
array set option {
  -top nfu
  -out build/syn
  -files {}
  -include {}
  -parameters {}
  -sdc constraints/nfu_func.sdc
  -modes {constraints/nfu_func.sdc constraints/nfu_shift.sdc}
  -threads 4
  -effort medium
  -clock_gating 0
  -clock_gate_bits 2
  -libs {}
  -lefs {}
  -leak_price {}
}
foreach {name value} $argv {
  if {![info exists option($name)]} { error "synth.tcl: unknown option $name" }
  set option($name) $value
}
set out $option(-out)
file mkdir $out $out/reports
puts "synthesis: top $option(-top), [llength $option(-files)] files, parameters {$option(-parameters)}, out $out"

# Read the SS libraries
read_liberty {*}$option(-libs)
read_lef {*}$option(-lefs)

# Bar cells
# Every flop must be a DFFHQN, which layout swaps for the SDFH scan flop of the same drive. DFFHQx4 has no
# scan twin. The reset synchronizers' stages need an asynchronous clear, which only DFFASRHQNx1 has. The xp
# sizes are barred as in the kit's flow platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  ICG*
}
unset_dont_use ICGx1_ASAP7_75t_L
unset_dont_use DFFASRHQNx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Read the RTL
set words [list -top $option(-top) -ignore_assertions]
foreach dir $option(-include) { lappend words -include $dir }
foreach parameter $option(-parameters) { lappend words -parameter $parameter }
read_rtl {*}$words {*}$option(-files)

# Keep registers as written
# The RTL check pairs registers by name, so none is dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n csr_rst_n}

# Keep the clock gates of the wrappers, also one whose enable is constant
set_dont_touch [get_cells *.u_icg]

# Gate clocks
# Registers behind a gate of the RTL get no second one, so that no branch of the tree passes two gates.
if {$option(-clock_gating)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $option(-clock_gate_bits) -not_behind_gates
} else {
  set_clock_gating -off
}

# Price leakage
# A higher price of the leaky twin steers cells from SLVT to LVT, against the 32% limit of the specification.
if {$option(-leak_price) ne ""} { set_layout_estimate -figures [list leak_price $option(-leak_price)] }

# Read the functional constraints
set_thread_count $option(-threads)
read_sdc -read_dir /opt/signoff $option(-sdc)

# Build
puts "synthesis: building at effort $option(-effort)"
file delete -force $out/stages
synthesize -effort $option(-effort) -stages $out/stages
if {$option(-clock_gating)} { write_hints $out/stages }
report_results > $out/reports/results.txt
report_estimate > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 10 -digits 1 > $out/reports/paths.txt
report_check_types > $out/reports/limits.txt

# Count cells
# Count from the cell report, which lists the netlist as written. Queries also see the buffers that are left
# to layout.
set total 0
set area 0.0
set count [dict create buffer 0 inverter 0 register 0 tie 0 clock_gate 0 macro 0]
set flavour [dict create L 0 SL 0 other 0]
set in [open $out/reports/cells.txt]
foreach line [split [read $in] \n] {
  if {[scan $line "%d %f %s" number cell_area master] != 3 || $master eq "cells"} continue
  if {[string match fake* $master]} {
    dict incr count macro $number
    continue
  }
  incr total $number
  set area [expr {$area + $cell_area}]
  foreach {kind pattern} {buffer BUF* inverter INV* register DFF* tie TIE* clock_gate ICG*} {
    if {[string match $pattern $master]} { dict incr count $kind $number }
  }
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} { dict incr flavour $vt $number } else { dict incr flavour other $number }
}
close $in
set slvt_share [expr {100.0 * [dict get $flavour SL] / max($total, 1)}]

# Take the worst slack of the layout estimate
set in [open $out/reports/estimate.txt]
set slacks [lmap {line value} [regexp -all -inline {slack (-?[0-9.]+)} [read $in]] { set value }]
close $in
set estimated [expr {[llength $slacks] ? [format %.1f [expr "min([join $slacks ,])"]] : "none"}]

# Report the figures
set figures [open $out/reports/figures.txt w]
foreach line [list \
  "cells $total" \
  "cells_without_buffers [expr {$total - [dict get $count buffer]}]" \
  "buffers [dict get $count buffer]" \
  "inverters [dict get $count inverter]" \
  "registers [dict get $count register]" \
  "clock_gates [dict get $count clock_gate]" \
  "ties [dict get $count tie]" \
  "macros [dict get $count macro]" \
  "cell_area_um2 [format %.1f $area]" \
  "lvt_cells [dict get $flavour L]" \
  "slvt_cells [dict get $flavour SL]" \
  "slvt_pct [format %.1f $slvt_share]" \
  "estimated_slack_ps $estimated" \
  "unrepaired_wns_ps [format %.1f [worst_slack -max]]" \
  "unrepaired_tns_ps [format %.1f [total_negative_slack -max]]"] {
  puts "synthesis: $line"
  puts $figures $line
}
close $figures
if {$slvt_share > 32.0} { flow_warning "SLVT is [format %.1f $slvt_share]% of the cells, over the 32% of the specification" }

# Show the worst paths at SS
# The estimate counts the buffers that layout will add. The plain timing has ideal clocks and no repair.
puts "synthesis: worst paths by the layout estimate"
set in [open $out/reports/estimate.txt]
foreach line [split [read $in] \n] {
  if {[string match "Path from *" $line]} { puts "  $line" }
}
close $in
puts "synthesis: worst endpoints with ideal clocks and no repair"
report_checks -path_count 10 -format end -digits 1

# Write the netlist and the constraints as synthesized
write_netlist $out/synth.v
foreach mode $option(-modes) {
  set in [open $mode]
  set text [read $in]
  close $in
  set folder [file dirname $mode]
  while {[regexp {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text line name]} {
    set in [open $folder/$name]
    set part [string trimright [read $in]]
    close $in
    set text [string map [list $line $part] $text]
  }
  set written $out/synth_[string map {nfu_ {}} [file tail $mode]]
  set file [open $written w]
  puts -nonewline $file [netlist_names $text]
  close $file
}
puts "synthesis: wrote $out/synth.v"
