# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 1_floorplan.odb]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Swap each plain flop for the scan flop of its drive
# The scan flop has only QN, like the plain one, so D, CLK and QN keep their nets. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$old_master getName] -> drive]} continue
  set new_master [[ord::get_db] findMaster [format $scan_flop_master $drive]]
  if {$new_master eq "NULL"} { error "no scan flop for [$old_master getName]" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  $scan_flop setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
note "scan_flops_swapped $swapped"

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it adds low, so their flops would shift only while the
# functional enable is high. Each gate's SE moves to the scan enable, and a tie cell left with no load goes. The
# spare gates keep their tied inputs.
set gates 0
set moved 0
set emptied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match $spare_names [$inst getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} continue
  if {$old_net ne "NULL"} {
    $test_enable disconnect
    dict set emptied [$old_net getName] $old_net
  }
  $test_enable connect $scan_enable
  incr moved
}
set ties_removed 0
dict for {name net} $emptied {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} { error "clock gate test enable $name was driven by [$driver getName]" }
    odb::dbInst_destroy $driver
    incr ties_removed
  }
  odb::dbNet_destroy $net
}
note "clock_gate_test_enables_moved $moved ties_removed $ties_removed"

# Fail on a clock gate that shift does not open
set closed [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match $spare_names [$inst getName]]
    || [[$inst findITerm SE] getNet] eq $scan_enable} continue
  $inst getName
}]
if {[llength $closed]} { error "clock gates without the scan enable: [lrange $closed 0 9]" }
note "clock_gates_on_scan_enable $gates"

# Fail on a flop left without scan
set left [lmap inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $left]} { error "flops without scan: [lrange $left 0 9]" }

# Fail on any other flop off the chains
set off_chain [lmap inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {![off_chain_expected $off_chain]} { error "flops off the chains: $off_chain, expected $off_chain_flops" }
note "flops_off_chains [llength $off_chain]"

finish_stage 2_scan
