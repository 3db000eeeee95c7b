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
