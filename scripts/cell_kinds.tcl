# Placed cells by kind

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} { read_lef $lef }
}
foreach name {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} { read_lef $platform_dir/lef/$name.lef }
read_def $::env(CELL_DEF)

# Kinds by instance name and master, first match wins
# Synthesis names its cells _<n>_ or by their hierarchy (u_unit...), and every layout step names what it adds. The
# functional ECO names its cells eco_..., and its flops take register names. Tie cells are matched by master,
# since design repair copies them under the name of the pin that they drive. Repair may buffer with the kit's
# delay cells (HB) as well as with buffers. The spare cells of the floorplan, their tie cells among them, are a
# kind of their own.
set rules {
  {taps and end caps}                 {^(TAP|PHY_EDGE)_}                               {^TAPCELL_}
  {spare cells}                       {^spare_}                                        {}
  fillers                             {^FILLER_}                                       {^FILLER}
  decaps                              {^FILLER_}                                       {^DECAP}
  {clock tree}                        {^clkbuf_}                                       {^(BUF|INV|CKINV)}
  {hold buffers}                      {^hold[0-9]+$}                                   {^(BUF|HB)}
  {port buffers}                      {^(port_buffer[0-9]*|scan_out_buffer_[0-9]+)$}  {^BUF}
  {timing and design repair buffers}  {^(rebuffer|load_slew|wire)[0-9]+$}              {^(BUF|INV|CKINV|HB)}
  {logic rebuilt by timing repair}    {^remap[0-9]+$}                                  {}
  {tie cells}                         {}                                               {^TIE(HI|LO)}
  {clock gates}                       {}                                               {^ICG}
  {cells of the functional ECO}       {^eco_}                                          {}
  logic                               {^(_[0-9]+_|u_[a-z_]+\..+)$}                     {}
}
set kinds {macros}
foreach {kind name_pattern master_pattern} $rules {
  if {$kind ni $kinds} { lappend kinds $kind }
}
lappend kinds other

# Count the cells
foreach kind $kinds { dict set count $kind 0 }
set scan_flops 0
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind other
  if {[[$inst getMaster] isBlock]} {
    set kind macros
  } else {
    foreach {rule name_pattern master_pattern} $rules {
      if {[regexp $name_pattern $name] && [regexp $master_pattern $master]} { set kind $rule; break }
    }
  }
  dict incr count $kind
  if {$kind eq "logic" && [string match SDFH* $master]} { incr scan_flops }
  if {$kind eq "other"} { lappend others "$name $master" }
}

# Print the table
set total [tcl::mathop::+ {*}[dict values $count]]
set physical [expr {[dict get $count macros] + [dict get $count {taps and end caps}] + [dict get $count fillers] \
  + [dict get $count decaps]}]
puts "cell kinds in $::env(CELL_DEF)"
foreach kind $kinds {
  puts [format "  %-36s %8d" $kind [dict get $count $kind]]
  if {$kind eq "logic"} { puts [format "  %-36s %8d" "  of them scan flops" $scan_flops] }
}
puts [format "  %-36s %8d" total $total]
puts [format "  %-36s %8d" "without macros, taps, fill and decaps" [expr {$total - $physical}]]
foreach line $others { puts "  other: $line" }

# Sort the hold buffers by the pins that their chains end on
# A buffer whose chain ends on pins of several kinds is counted under each.
proc hold_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      lappend sinks {*}[hold_sinks $load]
    } elseif {[[$load getMaster] isBlock]} {
      lappend sinks {memory pins}
    } elseif {$pin eq "SI"} {
      lappend sinks {scan inputs}
    } elseif {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
      lappend sinks {flop data inputs}
    } else {
      lappend sinks {other pins}
    }
  }
  if {[llength [$net getBTerms]]} { lappend sinks {other pins} }
  return $sinks
}

set sink_count {}
foreach kind {{scan inputs} {flop data inputs} {memory pins} {other pins}} { dict set sink_count $kind 0 }
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  foreach kind [lsort -unique [hold_sinks $inst]] { dict incr sink_count $kind }
}
puts "hold buffers by the pins that their chains end on"
dict for {kind number} $sink_count { puts [format "  %-36s %8d" $kind $number] }
