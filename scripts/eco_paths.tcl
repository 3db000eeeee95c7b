# Timing of a fix's changed cone

source [file join [file dirname [info script]] .. flow load.tcl]

foreach name {ECO_DB ECO_SPEF ECO_NETS ECO_CORNER SDC} {
  if {![info exists ::env($name)]} { error "eco_paths: $name is not set" }
}
foreach file [list $::env(ECO_DB) $::env(ECO_NETS) $::env(SDC)] {
  if {![file exists $file]} { error "eco_paths: no file $file" }
}
if {$::env(ECO_SPEF) ne "extract" && ![file exists $::env(ECO_SPEF)]} { error "eco_paths: no file $::env(ECO_SPEF)" }

# Load one corner, the final flavours included, as sign-off does
set corner $::env(ECO_CORNER)
set corner_names [list $corner]
set corner_libs [dict create $corner [dict get $layout_libs $corner]]
open_stage $::env(ECO_DB)
read_constraints 1

# Extract the layout afresh for a start that has no extraction of the stage's kind
if {$::env(ECO_SPEF) eq "extract"} {
  extract_routes [file join $build_dir eco_paths_$corner.spef]
} else {
  read_spef -corner $corner $::env(ECO_SPEF)
}
reread_constraints
set_case_analysis 0 [get_ports $scan_enable_port]

# Read the nets of the change
set channel [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
set nets [get_nets $names]
if {[llength $nets] != [llength $names]} { error "eco_paths: [llength $names] nets listed, [llength $nets] found" }
puts "eco_paths: $::env(ECO_DB) at $corner on $::env(ECO_SPEF), [llength $names] nets"

# Report the worst path through each net
set worst {max Inf min Inf}
foreach name $names {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through [get_nets $name] -group_path_count 1]
    if {![llength $paths]} {
      set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        puts [format "eco_paths: %-4s %-40s constant, from [get_full_name $drivers]" [expr {$side eq "max" ? "setup" : "hold"}] $name]
        continue
      }
      error "eco_paths: no $side path through $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco_paths: %-4s %-40s %8.1f ps  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] $name $slack \
      [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    if {$slack < [dict get $worst $side]} { dict set worst $side $slack }
  }
}
puts [format "eco_paths: changed cone at %s: setup %.1f ps, hold %.1f ps" $corner [dict get $worst max] [dict get $worst min]]
report_checks -path_delay max -through $nets -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -through $nets -fields {slew cap input_pins} -digits 1

# Report the whole block's worst paths beside the cone's
puts [format "eco_paths: whole block at %s: setup %.1f ps, hold %.1f ps" $corner \
  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
