# Arnica-NFU functional mode

# Core clock
# The 1.2 GHz speed grade. The crossing and reset bounds in nfu_crossings.sdc are one period of this clock.
set core_period 833
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name csr_clk -period 4000 [get_ports csr_clk]
set_clock_uncertainty -setup 27 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# Scan enable
# Shift is timed in a mode of its own, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Derates, drivers, loads and exceptions
source [file join [file dirname [info script]] nfu_boundary.sdc]
source [file join [file dirname [info script]] nfu_crossings.sdc]

# Port budgets against the mean clock arrival
# Read this file again after the clock tree is built, with clock_tree_built set to 1. Only then do the delays
# take the register nearest the mean arrival as their reference, and before it they count from the clock port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# Scheduler, west edge
set scheduler_in [get_ports sched_* -filter "direction == input"]
set_input_delay {*}$core -max 400 $scheduler_in
set_input_delay {*}$core -min 0 $scheduler_in
set_output_delay {*}$core -max 400 [get_ports sched_ready]
set_output_delay {*}$core -min 0 [get_ports sched_ready]

# Box tester, east edge
set_output_delay {*}$core -max 320 [get_ports box_*]
set_output_delay {*}$core -min 0 [get_ports box_*]

# Triangle tester, east edge
set_output_delay {*}$core -max 355 [get_ports tri_*]
set_output_delay {*}$core -min 0 [get_ports tri_*]

# AXI4 read master, north edge
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 480 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 480 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Register port, south edge
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_out [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$register_port -max 2000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 2000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

# Scan chains, south edge
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 400 [get_ports {scan_in[16]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_port -max 400 [get_ports {scan_out[16]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[16]}]
