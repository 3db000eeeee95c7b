# Scan chain stitching by location

# Spare flops are left off the chains
proc is_scan_flop {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} { return 0 }
  foreach pattern $::spare_off_chain_flops {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  return 1
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a clock pin back through clock gates and buffers to its port
# Clock nets fan out to thousands of pins, so each net's port is looked up once.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[[$iterm getInst] getName] has no clock" }
  set key [$net getName]
  if {![dict exists $::clock_of_net $key]} { dict set ::clock_of_net $key [trace_clock $net] }
  dict get $::clock_of_net $key
}
set clock_of_net {}

proc trace_clock {net} {
  set start [$net getName]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind net $start"
}

# Follow a D pin back through buffers and inverters to the flop that feeds it
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set source [$driver getInst]
    if {[is_scan_flop $source]} { return $source }
    set inputs [signal_inputs $source]
    if {[llength $inputs] != 1} { return NULL }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Link each synchronizer stage to the stage before it, and list every synchronizer from its first stage on
proc synchronizer_lines {flops} {
  set previous {}
  set later {}
  foreach flop $flops {
    set source [data_source $flop]
    if {$source ne "NULL" && $source in $flops} {
      if {[dict exists $later [$source getName]]} {
        error "synchronizer stage [$source getName] feeds two stages"
      }
      dict set later [$source getName] $flop
      dict set previous [$flop getName] $source
    }
  }
  set lines {}
  foreach flop $flops {
    if {[dict exists $previous [$flop getName]]} continue
    set line [list $flop]
    while {[dict exists $later [[lindex $line end] getName]]} {
      lappend line [dict get $later [[lindex $line end] getName]]
    }
    if {[llength $line] < 2} { error "synchronizer stage [$flop getName] has no second stage" }
    lappend lines $line
  }
  return $lines
}

proc unit_location {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Run up the west half of a chain's area and back down the east half, so that both ends stay near the south edge
proc order_chain {units} {
  set by_x [lsort -real -index {1 0} $units]
  set half [expr {[llength $by_x] / 2}]
  concat [lsort -real -index {1 1} [lrange $by_x 0 $half-1]] \
         [lsort -real -decreasing -index {1 1} [lrange $by_x $half end]]
}

proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [lmap iterm [signal_inputs $inst] { $iterm getNet }]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { remove_unloaded $input }
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc stitch_chains {chains_file} {
  set block [ord::get_db_block]

  # Group the flops by clock and keep synchronizer stages together
  set units {}
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {[string match $::synchronizer_pattern [$inst getName]]} {
      dict lappend synchronizers $clock $inst
    } else {
      dict lappend units $clock [list [list $inst] [unit_location [list $inst]]]
    }
  }
  set count 0
  dict for {clock flops} $synchronizers {
    foreach line [synchronizer_lines $flops] {
      dict lappend units $clock [list $line [unit_location $line]]
      incr count
    }
  }
  note "synchronizers $count"

  set report [open $chains_file w]
  dict for {clock ports} $::scan_chains {
    if {![dict exists $units $clock]} { error "no scan flops on clock $clock" }
    set members [dict get $units $clock]
    set total 0
    foreach unit $members { incr total [llength [lindex $unit 0]] }
    set chain_count [llength $ports]

    # Cut the clock's flops into columns of equal count
    set columns [lrepeat $chain_count {}]
    set taken 0
    set column 0
    foreach unit [lsort -real -index {1 0} $members] {
      if {$taken >= ($column + 1) * $total / double($chain_count) && $column < $chain_count - 1} { incr column }
      lset columns $column [concat [lindex $columns $column] [list $unit]]
      incr taken [llength [lindex $unit 0]]
    }

    foreach port $ports unit_list $columns {
      set flops {}
      foreach unit [order_chain $unit_list] { lappend flops {*}[lindex $unit 0] }
      if {[llength $flops] > $::scan_chain_limit} {
        error "chain $port on $clock holds [llength $flops] flops, over $::scan_chain_limit"
      }

      # Wire scan_in through each flop to scan_out
      set net [port_net $block "scan_in\[$port\]"]
      foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $net
        }
      }
      # Drive the scan output through a buffer of its own, placed at the port
      set out [$block findBTerm "scan_out\[$port\]"]
      set old [$out getNet]
      $out disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_out_buffer_$port"]
      set out_net [odb::dbNet_create $block "scan_out_net_$port"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      $out connect $out_net
      set pin [lindex [$out getBPins] 0]
      $buffer setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
      $buffer setPlacementStatus PLACED
      remove_unloaded $old

      note [format "chain %d %s %d" $port $clock [llength $flops]]
      puts $report "chain $port $clock [llength $flops] [lmap flop $flops { $flop getName }]"
    }
  }
  close $report

  set open_inputs [lmap inst [$block getInsts] {
    if {![is_scan_flop $inst] || [[$inst findITerm SI] getNet] ne "NULL"} continue
    $inst getName
  }]
  if {[llength $open_inputs]} { error "scan flops on no chain: [lrange $open_inputs 0 9]" }
}
