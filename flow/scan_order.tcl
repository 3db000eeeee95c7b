# Scan chain order by clock branch

source [file join [file dirname [info script]] scan_stitch.tcl]

# The leaf buffer or clock gate that drives a flop's clock pin
proc clock_branch {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} { error "[$inst getName] has no clock driver" }
  [$driver getInst] getName
}

# Take the chain links out, with the repair and hold buffers that served only them
proc remove_scan_links {block} {
  set old {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} continue
    lappend old [$iterm getNet]
    $iterm disconnect
  }
  foreach {clock ports} $::scan_chains {
    foreach port $ports {
      set buffer [$block findInst "scan_out_buffer_$port"]
      $buffer setDoNotTouch 0
      set iterm [$buffer findITerm A]
      lappend old [$iterm getNet]
      $iterm disconnect
    }
  }
  set removed 0
  foreach net [lsort -unique $old] { incr removed [remove_dangling $net] }
  return $removed
}

# Remove a net that nothing reads, with the buffers and inverters behind it, but never a flop
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  set inputs [signal_inputs $inst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [llength $inputs] != 1} { return 0 }
  set input [[lindex $inputs 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  expr {1 + [remove_dangling $input]}
}

proc flop_location {flop} {
  set box [$flop getBBox]
  list [$box xCenter] [$box yCenter]
}

# Units of each clock: a flop, or a synchronizer from its first stage on, with its branch and location
proc branch_units {block} {
  set units {}
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {[string match $::synchronizer_pattern [$inst getName]]} {
      dict lappend synchronizers $clock $inst
    } else {
      dict lappend units $clock [list [list $inst] [clock_branch $inst] {*}[flop_location $inst]]
    }
  }
  dict for {clock flops} $synchronizers {
    foreach line [synchronizer_lines $flops] {
      dict lappend units $clock [list $line [clock_branch [lindex $line 0]] {*}[unit_location $line]]
    }
  }
  return $units
}

# Centre of each branch's units
proc branch_centres {units} {
  set sums {}
  foreach unit $units {
    lassign $unit flops branch x y
    set count [llength $flops]
    if {[dict exists $sums $branch]} {
      lassign [dict get $sums $branch] sx sy n
      dict set sums $branch [list [expr {$sx + $x * $count}] [expr {$sy + $y * $count}] [expr {$n + $count}]]
    } else {
      dict set sums $branch [list [expr {$x * $count}] [expr {$y * $count}] $count]
    }
  }
  set centres {}
  dict for {branch sum} $sums {
    lassign $sum sx sy n
    dict set centres $branch [list [expr {$sx / $n}] [expr {$sy / $n}] $n]
  }
  return $centres
}

# Run up the west half of a chain's branches and back down the east half, so that both ends of the chain stay
# near the south edge. Within a branch the chain steps to the nearest unit not yet taken.
proc order_branches {units x y} {
  set centres [branch_centres $units]
  set by_x [lsort -real -index 1 [lmap {branch centre} $centres { list $branch {*}$centre }]]
  set total [tcl::mathop::+ {*}[lmap entry $by_x { lindex $entry 3 }]]
  set west {}
  set east {}
  set taken 0
  foreach entry $by_x {
    if {$taken < $total / 2.0} { lappend west $entry } else { lappend east $entry }
    incr taken [lindex $entry 3]
  }
  set members {}
  foreach unit $units { dict lappend members [lindex $unit 1] $unit }
  set ordered {}
  foreach entry [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    set left [dict get $members [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach unit $left {
        set distance [expr {abs([lindex $unit 2] - $x) + abs([lindex $unit 3] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $unit
      lassign [flop_location [lindex $unit 0 end]] x y
    }
  }
  return $ordered
}

proc chain_wire {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [flop_location $from] x0 y0
    lassign [flop_location $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc order_chains {chains_file} {
  set block [ord::get_db_block]
  set units [branch_units $block]
  note "scan_link_cells_removed [remove_scan_links $block]"

  set report [open $chains_file w]
  set wire 0
  dict for {clock ports} $::scan_chains {
    if {![dict exists $units $clock]} { error "no scan flops on clock $clock" }
    set members [dict get $units $clock]
    set centres [branch_centres $members]
    set total 0
    foreach unit $members { incr total [llength [lindex $unit 0]] }
    set chain_count [llength $ports]

    # Cut the clock's branches, ordered by their centres from west to east, into columns of equal count
    set keyed [lmap unit $members {
      list [lindex [dict get $centres [lindex $unit 1]] 0] [lindex $unit 1] [lindex $unit 2] $unit
    }]
    set columns [lrepeat $chain_count {}]
    set taken 0
    set column 0
    foreach entry [lsort -real -index 0 [lsort -index 1 [lsort -real -index 2 $keyed]]] {
      if {$taken >= ($column + 1) * $total / double($chain_count) && $column < $chain_count - 1} { incr column }
      lset columns $column [concat [lindex $columns $column] [list [lindex $entry 3]]]
      incr taken [llength [lindex $entry 3 0]]
    }

    foreach port $ports unit_list $columns {
      set start [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]
      set flops {}
      foreach unit [order_branches $unit_list [$start xCenter] [$start yCenter]] { lappend flops {*}[lindex $unit 0] }
      if {[llength $flops] > $::scan_chain_limit} {
        error "chain $port on $clock holds [llength $flops] flops, over $::scan_chain_limit"
      }

      # Wire scan_in through each flop to the scan output buffer
      set net [port_net $block "scan_in\[$port\]"]
      foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $net
        }
      }
      set buffer [$block findInst "scan_out_buffer_$port"]
      [$buffer findITerm A] connect $net
      $buffer setDoNotTouch 1

      set branches [llength [lsort -unique [lmap flop $flops { clock_branch $flop }]]]
      set length [chain_wire $flops]
      incr wire $length
      note [format "chain %d %s %d branches %d wire_um %.0f" $port $clock [llength $flops] $branches \
        [expr {$length / double([$block getDbUnitsPerMicron])}]]
      puts $report "chain $port $clock [llength $flops] [lmap flop $flops { $flop getName }]"
    }
  }
  close $report
  note [format "scan_wire_um %.0f" [expr {$wire / double([$block getDbUnitsPerMicron])}]]

  set open_inputs [lmap inst [$block getInsts] {
    if {![is_scan_flop $inst] || [[$inst findITerm SI] getNet] ne "NULL"} continue
    $inst getName
  }]
  if {[llength $open_inputs]} { error "scan flops on no chain: [lrange $open_inputs 0 9]" }
}
