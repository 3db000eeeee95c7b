# Abstract of the hand-off

source [file join [file dirname [info script]] load.tcl]

set database [file join $build_dir 9_finish.odb]
set abstract $::env(HANDOFF_LEF)
if {![file exists $database]} { error "abstract: no $database" }

# Read the routed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $database

# Write the abstract
# The block fills every layer that it uses, so each one is obstructed over the whole outline. The pins keep
# their shapes, and the supply pins are the straps of the top supply layer.
file mkdir [file dirname $abstract]
file delete -force $abstract
write_abstract_lef -bloat_occupied_layers $abstract
if {![file exists $abstract]} { error "abstract: nothing written to $abstract" }
puts "abstract: [llength [[ord::get_db_block] getBTerms]] pins, wrote $abstract"
