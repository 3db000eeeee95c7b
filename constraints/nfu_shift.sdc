# Arnica-NFU scan shift mode

# Clocks
# The crossing and reset bounds keep the functional core period in shift too.
set core_period 833
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk csr_clk}]

# Derates, drivers, loads and exceptions
source [file join [file dirname [info script]] nfu_boundary.sdc]
source [file join [file dirname [info script]] nfu_crossings.sdc]

# Port budgets against the mean clock arrival
# Read this file again after the clock tree is built, with clock_tree_built set to 1. Only then do the delays
# take the register nearest the mean arrival as their reference, and before it they count from the clock port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# Core ports and chains 0 to 15
set core_in [get_ports {sched_* axi_*} -filter "direction == input"]
set core_out [get_ports {sched_* box_* tri_* axi_*} -filter "direction == output"]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Register port and chain 16
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata* scan_in[16]}]
set register_out [get_ports {csr_ack csr_rdata* scan_out[16]}]
set_input_delay {*}$register_port -max 3000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 3000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

# Scan enable
# Time the scan enable here instead of holding it high, so that its tree to every scan flop and clock gate is
# checked. The functional paths and the gates' own enables are then timed at the shift period too. The tester
# at 100 MHz changes it between a shift clock edge and 3 ns after it.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan enable to the register port
# The tester drives both clocks from one edge, so the scan enable is timed against the core clock alone. To the
# csr_clk flops it is bounded to one shift period in place of the crossing's bound, and keeps its hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks csr_clk]
