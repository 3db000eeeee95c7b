# Parasitics of the hand-off

source [file join [file dirname [info script]] settings.tcl]

set layout $::env(LAYOUT_DEF)
set spef $::env(LAYOUT_SPEF)
foreach path [list $layout $platform_dir/rcx_patterns.rules $platform_dir/setRC.tcl] {
  if {![file exists $path]} { error "parasitics: no $path" }
}

# Read the routed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
puts "parasitics: reading $layout"
read_def $layout

# Give the cuts the platform's resistance
# The technology LEF leaves every cut at 0 ohm. The platform's RC file gives them in kilohms.
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts [format "parasitics: %s %.1f ohm a cut" $cut [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $channel
if {!$cuts} { error "parasitics: no cut resistance in $platform_dir/setRC.tcl" }

# Extract with the kit's rules
# The rules hold one model, so the same file serves the slow and the fast corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef]
file delete -force $spef
write_spef $spef.tmp
if {![file exists $spef.tmp]} { error "parasitics: nothing written to $spef" }

# Fix the write time
# The writer stamps the date line with the time of the run. It is replaced by a fixed date, so that a rebuild of
# the same layout gives the same file and checksum.
set in [open $spef.tmp]
set out [open $spef w]
set dated 0
while {[gets $in line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    puts $out "*DATE \"$write_date\""
    set dated 1
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $spef.tmp
if {!$dated} { error "parasitics: no date line in the written SPEF" }
puts "parasitics: wrote $spef"
