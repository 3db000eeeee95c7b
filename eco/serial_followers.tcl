# Serial misses without followers, on spare cells

# Find the registers and the gate of the ready term
set in_flight_0 [eco_pin_net [eco_register {u_ctrl.in_flight[0]}] QN]
set in_flight_1 [eco_pin_net [eco_register {u_ctrl.in_flight[1]}] QN]
set serial_miss_n [eco_pin_net [eco_register u_csr.u_core.cfg_serial_miss] QN]
set ready_term [eco_data_gate [eco_register u_ctrl.sched_ready] D]
set serial_gate [eco_gate_on $ready_term $serial_miss_n]
set other_terms [eco_pin_net $serial_gate C1]
note "eco: ready gate [$ready_term getName], serial term [$serial_gate getName] ([[$serial_gate getMaster] getName]), C1 on [$other_terms getName]"
if {![string match OA331* [[$serial_gate getMaster] getName]]} { error "eco: the serial term is not the OA331 of release 2.0" }

# Block while an accepted request is unsettled
# serial_miss & (in_flight != 0) comes from the registers' QN, and it clears the gate's C1 term, whose other
# inputs have the most slack of the terms of sched_ready that sched_valid does not reach.
eco_spare serial_taken aoi21 [list A1 $in_flight_0 A2 $in_flight_1 B $serial_miss_n] {}
eco_spare serial_other_n inv [list A $other_terms] {}
eco_spare serial_ready_term nor2 [list A serial_other_n B serial_taken] [list $serial_gate C1]
eco_bind_spares
