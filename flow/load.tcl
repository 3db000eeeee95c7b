# Shared stage steps

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set stage_start [clock milliseconds]
set stage_notes {}
set_thread_count $::env(NUM_THREADS)
suppress_message PPL 70

proc read_libraries {} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

proc open_stage {database} {
  read_libraries
  read_db $database
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} { return }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

proc note {text} {
  puts $text
  lappend ::stage_notes $text
}

proc finish_stage {name {formats {odb}}} {
  set base [file join $::build_dir $name]
  foreach format $formats {
    switch $format {
      odb { write_db $base.odb }
      def { write_def $base.def }
      v   { write_verilog $base.v }
    }
  }
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  note [format "runtime_s %.1f" $seconds]
  set report [open $base.rpt w]
  puts $report "stage $name"
  foreach line $::stage_notes { puts $report $line }
  close $report
}
