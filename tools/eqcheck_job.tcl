# Equivalence job for a netlist against the RTL

array set option {
  -top nfu
  -netlist {}
  -reference {}
  -hints {}
  -dir {}
  -libs {}
  -clocks {clk csr_clk}
  -hold {scan_en 0}
  -remove {scan_out}
  -wall 3600
  -threads 4
}
foreach {name value} $argv {
  if {![info exists option($name)]} { error "eqcheck_job.tcl: unknown option $name" }
  set option($name) $value
}
foreach name {-netlist -reference -dir} {
  if {$option($name) eq ""} { error "eqcheck_job.tcl: $name is required" }
}

# Resolve the working folder
# The checker refuses paths through a link and inputs in its own folder, so everything goes below the real folder.
file mkdir $option(-dir)
set dir [file dirname [file normalize $option(-dir)/job.yaml]]
file delete -force $dir/in $dir/job.yaml $dir/report.json $dir/eqcheck.log
file mkdir $dir/in
puts "eqcheck job: $option(-netlist) against $option(-reference) in $dir"

# Copy the reference and its boxes
file copy $option(-reference) $dir/in/reference.v
file copy $option(-reference).boxes $dir/in/reference.v.boxes

# Copy the netlist without the removed outputs
# Scan outputs are stitched in layout and tied low in the RTL, so they are compared on neither side.
set in [open $option(-netlist)]
set text [read $in]
close $in
set header [format {module\s+\\?%s\s*\(([^;]*)\);} $option(-top)]
if {![regexp -indices $header $text whole ports]} {
  error "eqcheck_job.tcl: no module $option(-top) in $option(-netlist)"
}
foreach port $option(-remove) {
  set kept {}
  foreach word [split [string range $text {*}$ports] ,] {
    if {[string trim $word] ne $port} { lappend kept $word }
  }
  set text [string replace $text {*}$ports [join $kept ,]]
  regexp -indices $header $text whole ports
  if {[regexp [format {\n\s*wire\s+(\[[^]]*\]\s*)?%s\s*;} $port] $text]} {
    set removed [regsub [format {\n\s*output\s+(\[[^]]*\]\s*)?%s\s*;} $port] $text "" text]
  } else {
    set removed [regsub [format {\n(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)} $port] $text "\n\\1wire\\2" text]
  }
  if {!$removed} { error "eqcheck_job.tcl: the netlist has no output $port" }
  puts "eqcheck job: took the output $port off the netlist"
}
set out [open $dir/in/netlist.v w]
puts -nonewline $out $text
close $out

# Copy the hints of synthesis
set hints {}
if {$option(-hints) ne ""} {
  file copy $option(-hints) $dir/in/hints
  set hints "\nhints: \['in/hints'\]"
}

# Let an x of the RTL match either value where the reference holds one
set golden_x free
set findings $option(-reference).findings
if {[file exists $findings]} {
  set in [open $findings]
  foreach line [split [read $in] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} { set golden_x dont_care }
  }
  close $in
}

# Write the job
set quoted [lmap name $option(-libs) { format '%s' $name }]
set constants [join [lmap {name value} $option(-hold) { format "%s: %s" $name $value }] ", "]
set job [open $dir/job.yaml w]
puts $job "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: '$option(-top)'
verilog_design2_top: '$option(-top)'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \[[join $option(-clocks) {, }]\]
control_rule: off
constants: {$constants}$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $option(-wall)
threads: $option(-threads)"
close $job
puts "eqcheck job: wrote $dir/job.yaml (golden_x $golden_x)"
