# Timing model of the hand-off

source [file join [file dirname [info script]] load.tcl]

set corner $::env(HANDOFF_CORNER)
set database [file join $build_dir 9_finish.odb]
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set model $::env(HANDOFF_MODEL)
foreach path [list $database $spef $sdc] {
  if {![file exists $path]} { error "timing model: no $path" }
}

# Read the views of one corner
# With both corners loaded, the fast model takes the slow clock-to-output, which hides hold misses at the top.
set tag [dict get $corner_tags $corner]
puts "timing model: corner $corner ($tag)"
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $database

# Time the routed block on its extracted wires
# The constraints have no input drivers, since the model would count the one on the clock port into every arc.
# Hold therefore reads lower here than at sign-off, where the inputs switch more slowly.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "timing model: %s setup slack %.1f ps, hold slack %.1f ps" $tag [worst_slack -max] [worst_slack -min]]

# Write the model
# The model leaves out the exceptions given with -to. None of them is on a port's path: the hold exceptions into
# the synchronizers and the handshake registers start at registers of the other clock, and the reset ports
# have exceptions of their own.
file mkdir [file dirname $model]
file delete -force $model
write_timing_model -library_name ${top_module}_[string tolower $tag] -cell_name $top_module $model
if {![file exists $model]} { error "timing model: nothing written to $model" }

# Give the cell the area of its outline
# The model gives the area of the cells inside, but the top's synthesis and floorplan count a macro by its
# outline, as the memories' views do.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set outline_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub "(\n\\s*cell\\s*\\(\"?$top_module\"?\\)\\s*\{\\s*\n\\s*area\\s*:\\s*)\[0-9.eE+-\]+;" $text \
  [format {\1%.3f;} $outline_area] text]} {
  error "timing model: no area of $top_module in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts [format "timing model: cell area set to the outline, %.3f um2" $outline_area]
puts "timing model: wrote $model"
