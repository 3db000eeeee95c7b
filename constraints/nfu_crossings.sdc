# Arnica-NFU resets and clock crossings

# Reset inputs
# Both resets are asynchronous and reach only the port-hold flops, which they clear at once. Bound the wire to the
# clears to one core period, and drop the hold and removal checks. The fall of a handshake output through a clear
# is asynchronous by design and is not timed.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# Paths between the clocks
# The clocks are asynchronous. Every path between them ends at a synchronizer or at data held by the
# handshake, so it is bounded to one core period in place of a setup check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks csr_clk] -to [get_clocks clk]

# Synchronizer inputs
# A first stage samples the other clock's signal at any phase, so no hold relation exists. The reset
# synchronizers sample their own clock's port hold, so their hold checks stay.
set_false_path -hold -from [get_clocks csr_clk] -to [get_pins u_csr.u_core.*sync_stage1*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_csr.u_regs.*sync_stage1*/D]

# Held data of the handshake
# The command stays still from before the request rises until the acknowledge is seen, and the answer
# from before the acknowledge rises until it is taken.
set_false_path -hold -from [get_clocks csr_clk] -to [get_pins u_csr.u_core.command_*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_csr.u_regs.csr_rdata*/D]
