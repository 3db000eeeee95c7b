# Clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

open_stage [file join $build_dir 4_place.odb]
read_constraints

# Clone the wide clock gates by their flops
clone_clock_gates $clock_gate_sinks
detailed_placement

# Take the memory clock pins off the clock nets
# Before the tree, each clock port's net reaches its clock pins directly.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach term [$net getBTerms] {
      if {[$term getName] in $clock_pins} { dict lappend macro_pins [$term getName] $iterm }
    }
  }
}
dict for {clock iterms} $macro_pins {
  foreach iterm $iterms { $iterm disconnect }
  note "macro_clock_pins $clock [llength $iterms]"
}

# Build one balanced tree for each clock
# The skew bound holds the whole tree, so that the port registers stay near the mean arrival.
run_hook cts_setup
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Give the memories a branch of their own, tapped at the clock port ahead of the root buffer
# The memories need 50 ps of hold at every corner, more than a flop that launches into them gives, so they are
# clocked ahead of the mean flop arrival. Tapped behind the root buffer, the branch reached them 16.6 ps after the
# mean in the denser outline, whose flop tree is shorter. The pads below take back a lead over the skew budget.
set macro_nets {}
dict for {clock iterms} $macro_pins {
  set port_net [[$block findBTerm $clock] getNet]
  set root [[lindex [$port_net getITerms] 0] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_macro_$clock]
  set net [odb::dbNet_create $block clknet_macro_$clock]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$root getBBox] xMin] [[$root getBBox] yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms { $iterm connect $net }
  lappend macro_nets [$net getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -clk_nets $macro_nets
estimate_parasitics -placement

# Pad the memory branch to its planned lead
# The flop tree's depth follows the placement and the clock gates, while the memory branch is short. A buffer at
# the branch's root is added at a time until the memories lead the mean flop arrival at SS by no more than
# macro_clock_lead, which keeps the skew over flops and memories within its budget.
foreach clock [dict keys $macro_pins] {
  for {set pads 0} {1} {incr pads} {
    set flop_times {}
    set macro_times {}
    dict for {pin time} [dict get [clock_arrivals [get_clocks $clock]] slow] {
      if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
        lappend macro_times $time
      } else {
        lappend flop_times $time
      }
    }
    set lead [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]
      - [tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
    note [format "macro_clock_lead %s pads %d lead %.1f" $clock $pads $lead]
    if {$lead <= $macro_clock_lead || $pads >= $macro_clock_pads} break
    insert_buffer -buffer_cell $macro_pad_buffer -net [get_nets clknet_macro_$clock] -buffer_name clkbuf_macro_pad \
      -net_name clknet_macro_$clock
    estimate_parasitics -placement
  }
}
note_clock_tree

# Order the chains by clock branch
# Neighbours on one branch need no hold buffer on their link, so each chain takes the flops of a branch in a row.
order_chains [file join $build_dir 5_cts.chains]

# Time behind the tree, with port budgets at the mean arrival
read_constraints 1
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
run_hook cts_repair
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin {*}$hold_options
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
note_timing 5_cts
note_clock_tree
report_clock_skew -digits 1 > [file join $build_dir 5_cts.skew.rpt]
report_clock_latency -digits 1 > [file join $build_dir 5_cts.latency.rpt]

finish_stage 5_cts {odb def}
