# Netlist change of CONFIG.SERIAL_MISS

# New register beside bit 6's, and a copy of bit 6's data gate in front of it
# Bit 7 of CONFIG follows bit 6 through the register, the crossing and the core's copy, so each of its gates is
# a copy of bit 6's gate with bit 6's registers exchanged for bit 7's.
proc eco_bit {name sibling registers map} {
  set flop [eco_flop $name $sibling]
  set gate [eco_clone [eco_data_gate $sibling D] eco_[regsub -all {\W+} [lindex [split $name \$] 0] _]_d \
    [dict merge $registers [list $sibling $flop]] $map]
  eco_connect $flop D [eco_output $gate]
  return $flop
}

# Write data bit 7 through a port buffer like bit 6's
set config6 [eco_register u_csr.u_regs.config_value\[6\]]
set wdata6 [eco_pin_net [eco_data_gate $config6 D] B]
set wdata7 [[[eco_block] findBTerm csr_wdata\[7\]] getNet]
lappend eco_rewired $wdata7
set port_buffer [eco_cell eco_port_buffer_csr_wdata_7 [[[[eco_driver $wdata6] getInst] getMaster] getName] \
  [list A $wdata7]]
set port_map [list [$wdata6 getName] [eco_output $port_buffer]]

# CONFIG bit 7 in the register domain, and the crossing register loaded from the port or from CONFIG
set config7 [eco_bit {u_csr.u_regs.config_value[7]$_SDFFE_PP0P_} $config6 {} $port_map]
set xfer6 [eco_register u_csr.u_regs.xfer_data\[6\]]
set xfer7 [eco_bit {u_csr.u_regs.xfer_data[7]$_DFFE_PP_} $xfer6 [list $config6 $config7] $port_map]

# Read back bit 7
# Bit 7 of every local read was 0, so the read of CONFIG is ORed into the register's next value. The select is
# the pair of terms that bit 6's gate ANDs with its CONFIG bit.
set config6_value [eco_output [lindex [eco_inverters [eco_pin_net $config6 QN]] 0]]
set rdata6_gate [eco_gate_on [eco_data_gate [eco_register u_csr.u_regs.csr_rdata\[6\]] D] $config6_value]
set select {}
foreach iterm [$rdata6_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] ne $config6_value} continue
  set group [string index [[$iterm getMTerm] getName] 0]
  foreach other [$rdata6_gate getITerms] {
    if {[$other isInputSignal] && [string index [[$other getMTerm] getName] 0] eq $group
        && [$other getNet] ne $config6_value} {
      lappend select [$other getNet]
    }
  }
}
if {[llength $select] != 2} { error "eco: the CONFIG read select of bit 6 has [llength $select] terms" }
eco_insert [eco_register u_csr.u_regs.csr_rdata\[7\]] D eco_csr_rdata_7_config AO31x2_ASAP7_75t_R \
  [list A1 [lindex $select 0] A2 [lindex $select 1] A3 [eco_true_net $config7]] B

# Command register of the crossing, and the core's copy
set command6 [eco_register u_csr.u_core.command_data\[6\]]
set command7 [eco_bit {u_csr.u_core.command_data[7]$_DFFE_PP_} $command6 [list $xfer6 $xfer7] {}]
set serial [eco_bit {u_csr.u_core.cfg_serial_miss$_DFFE_PP_} [eco_register u_csr.u_core.cfg_arprot\[2\]] \
  [list $command6 $command7] {}]

# Hold and block of the cache control
# With E = mshr_idle & park_empty and rest the other counts of drained (pipeline, requests in flight, drain
# count), serial_hold' = !rst & cfg_serial_miss & !(E & (!serial_hold | rest)) and the ready register's new
# term is !serial_hold & !(cfg_serial_miss & (!E | serial_lookup)). Every input is a register's QN or its value.
proc eco_qn {name} { eco_pin_net [eco_register $name] QN }

set sched_ready [eco_register u_ctrl.sched_ready]
set hold [eco_flop {u_ctrl.serial_hold$_SDFF_PP0_} $sched_ready]

set park_low [eco_cell eco_serial_park_low AND5x1_ASAP7_75t_R [list A [eco_qn u_park.free_words\[0\]] \
  B [eco_qn u_park.free_words\[1\]] C [eco_qn u_park.free_words\[2\]] D [eco_qn u_park.free_words\[3\]] \
  E [eco_qn u_park.free_words\[4\]]]]
set park_empty [eco_cell eco_serial_park_empty AND3x1_ASAP7_75t_R [list A [eco_output $park_low] \
  B [eco_qn u_park.free_words\[5\]] C [eco_true_net [eco_register u_park.free_words\[6\]]]]]
set used_low [eco_cell eco_serial_used AND4x1_ASAP7_75t_R [list A [eco_qn u_mshr.used\[0\]] \
  B [eco_qn u_mshr.used\[1\]] C [eco_qn u_mshr.used\[2\]] D [eco_qn u_mshr.used\[3\]]]]
set slots [eco_cell eco_serial_slots AND3x1_ASAP7_75t_R [list A [eco_qn u_mshr.used\[4\]] \
  B [eco_qn u_mshr.occupied\[0\]] C [eco_qn u_mshr.occupied\[1\]]]]

set pipe [eco_cell eco_serial_pipe AND4x1_ASAP7_75t_R [list A [eco_qn u_ctrl.s0_valid] B [eco_qn u_ctrl.s1_valid] \
  C [eco_qn u_ctrl.s2_read] D [eco_qn u_ctrl.s2_write]]]
set counts [eco_cell eco_serial_counts AND3x1_ASAP7_75t_R [list A [eco_qn u_ctrl.in_flight\[0\]] \
  B [eco_qn u_ctrl.in_flight\[1\]] C [eco_qn u_ctrl.drain\[0\]]]]
set drain_high [eco_cell eco_serial_drain AND3x1_ASAP7_75t_R [list A [eco_qn u_ctrl.drain\[1\]] \
  B [eco_qn u_ctrl.drain\[2\]] C [eco_qn u_ctrl.drain\[3\]]]]
set rest [eco_cell eco_serial_rest AND3x1_ASAP7_75t_R [list A [eco_output $pipe] B [eco_output $counts] \
  C [eco_output $drain_high]]]

set open [eco_cell eco_serial_open OR2x2_ASAP7_75t_R [list A [eco_pin_net $hold QN] B [eco_output $rest]]]
set keep [eco_cell eco_serial_keep NAND4xp25_ASAP7_75t_R [list A [eco_output $used_low] B [eco_output $slots] \
  C [eco_output $park_empty] D [eco_output $open]]]
lassign [$sched_ready getLocation] x y
set running [eco_nearest_polarity [eco_register u_reset_sync.u_sync.sync_stage2] 0 $x $y]
set next [eco_cell eco_serial_next AND3x1_ASAP7_75t_R [list A $running B [eco_true_net $serial] \
  C [eco_output $keep]]]
eco_connect $hold D [eco_output $next]

# Block new requests while the hold is set, and with the bit at 1 while a miss is served or a new request's first
# lookup decides
# The terms join the input of the ready register's last gate that sched_valid does not reach. The other input
# carries the accepted request into the next offer, with 15 ps left at SS in release 1.2.
set lookup [eco_cell eco_serial_lookup AND4x1_ASAP7_75t_R [list A [eco_true_net [eco_register u_ctrl.s1_valid]] \
  B [eco_qn u_ctrl.s1_fill] C [eco_qn u_ctrl.s1_replay] D [eco_qn u_ctrl.s1_half]]]
set busy [eco_cell eco_serial_busy NAND3xp33_ASAP7_75t_R [list A [eco_output $used_low] B [eco_output $slots] \
  C [eco_output $park_empty]]]
set wait [eco_cell eco_serial_wait OR2x2_ASAP7_75t_R [list A [eco_output $busy] B [eco_output $lookup]]]
set free [eco_cell eco_serial_free NAND2xp5_ASAP7_75t_R [list A [eco_true_net $serial] B [eco_output $wait]]]

set ready_gate [eco_data_gate $sched_ready D]
set free_inputs {}
foreach iterm [$ready_gate getITerms] {
  if {[$iterm isInputSignal] && ![eco_cone_reaches [$iterm getNet] sched_valid]} {
    lappend free_inputs [[$iterm getMTerm] getName]
  }
}
if {[llength $free_inputs] != 1} { error "eco: sched_ready's last gate has [llength $free_inputs] inputs free of sched_valid" }
eco_insert $ready_gate [lindex $free_inputs 0] eco_serial_ready AND3x1_ASAP7_75t_R \
  [list B [eco_pin_net $hold QN] C [eco_output $free]] A
