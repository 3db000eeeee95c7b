# Arnica-NFU sign-off configuration for the level nfu_dense
include = "signoff/nfu_dense.limits.toml"

# Build folder; an experiment's own is given by -D build=build/NAME
[vars]
build = "build/nfu_dense"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfu_shift.sdc"]

# Power
# The feed points are written by scripts/power_bumps.tcl (make bumps) from the grid: bumps of 16 um, 50 um apart
# on each rail, the two rails interleaved. Run it again when the outline or the M9 straps change.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.480, 3.455], ["M9", 18.480, 7.455], ["M9", 18.480, 11.455], ["M9", 18.480, 15.455], ["M9", 18.480, 19.455],
  ["M9", 13.080, 3.455], ["M9", 13.080, 7.455], ["M9", 13.080, 11.455], ["M9", 13.080, 15.455], ["M9", 13.080, 19.455],
  ["M9", 7.680, 3.455], ["M9", 7.680, 7.455], ["M9", 7.680, 11.455], ["M9", 7.680, 15.455], ["M9", 7.680, 19.455],
  ["M9", 18.480, 53.455], ["M9", 18.480, 57.455], ["M9", 18.480, 61.455], ["M9", 18.480, 65.455], ["M9", 18.480, 69.455],
  ["M9", 13.080, 53.455], ["M9", 13.080, 57.455], ["M9", 13.080, 61.455], ["M9", 13.080, 65.455], ["M9", 13.080, 69.455],
  ["M9", 7.680, 53.455], ["M9", 7.680, 57.455], ["M9", 7.680, 61.455], ["M9", 7.680, 65.455], ["M9", 7.680, 69.455],
  ["M9", 18.480, 103.455], ["M9", 18.480, 107.455], ["M9", 18.480, 111.455], ["M9", 18.480, 115.455], ["M9", 18.480, 119.455],
  ["M9", 13.080, 103.455], ["M9", 13.080, 107.455], ["M9", 13.080, 111.455], ["M9", 13.080, 115.455], ["M9", 13.080, 119.455],
  ["M9", 7.680, 103.455], ["M9", 7.680, 107.455], ["M9", 7.680, 111.455], ["M9", 7.680, 115.455], ["M9", 7.680, 119.455],
  ["M9", 18.480, 153.455], ["M9", 18.480, 157.455], ["M9", 18.480, 161.455], ["M9", 18.480, 165.455], ["M9", 18.480, 169.455],
  ["M9", 13.080, 153.455], ["M9", 13.080, 157.455], ["M9", 13.080, 161.455], ["M9", 13.080, 165.455], ["M9", 13.080, 169.455],
  ["M9", 7.680, 153.455], ["M9", 7.680, 157.455], ["M9", 7.680, 161.455], ["M9", 7.680, 165.455], ["M9", 7.680, 169.455],
  ["M9", 67.080, 3.455], ["M9", 67.080, 7.455], ["M9", 67.080, 11.455], ["M9", 67.080, 15.455], ["M9", 67.080, 19.455],
  ["M9", 61.680, 3.455], ["M9", 61.680, 7.455], ["M9", 61.680, 11.455], ["M9", 61.680, 15.455], ["M9", 61.680, 19.455],
  ["M9", 56.280, 3.455], ["M9", 56.280, 7.455], ["M9", 56.280, 11.455], ["M9", 56.280, 15.455], ["M9", 56.280, 19.455],
  ["M9", 67.080, 53.455], ["M9", 67.080, 57.455], ["M9", 67.080, 61.455], ["M9", 67.080, 65.455], ["M9", 67.080, 69.455],
  ["M9", 61.680, 53.455], ["M9", 61.680, 57.455], ["M9", 61.680, 61.455], ["M9", 61.680, 65.455], ["M9", 61.680, 69.455],
  ["M9", 56.280, 53.455], ["M9", 56.280, 57.455], ["M9", 56.280, 61.455], ["M9", 56.280, 65.455], ["M9", 56.280, 69.455],
  ["M9", 67.080, 103.455], ["M9", 67.080, 107.455], ["M9", 67.080, 111.455], ["M9", 67.080, 115.455], ["M9", 67.080, 119.455],
  ["M9", 61.680, 103.455], ["M9", 61.680, 107.455], ["M9", 61.680, 111.455], ["M9", 61.680, 115.455], ["M9", 61.680, 119.455],
  ["M9", 56.280, 103.455], ["M9", 56.280, 107.455], ["M9", 56.280, 111.455], ["M9", 56.280, 115.455], ["M9", 56.280, 119.455],
  ["M9", 67.080, 153.455], ["M9", 67.080, 157.455], ["M9", 67.080, 161.455], ["M9", 67.080, 165.455], ["M9", 67.080, 169.455],
  ["M9", 61.680, 153.455], ["M9", 61.680, 157.455], ["M9", 61.680, 161.455], ["M9", 61.680, 165.455], ["M9", 61.680, 169.455],
  ["M9", 56.280, 153.455], ["M9", 56.280, 157.455], ["M9", 56.280, 161.455], ["M9", 56.280, 165.455], ["M9", 56.280, 169.455],
  ["M9", 121.080, 3.455], ["M9", 121.080, 7.455], ["M9", 121.080, 11.455], ["M9", 121.080, 15.455], ["M9", 121.080, 19.455],
  ["M9", 115.680, 3.455], ["M9", 115.680, 7.455], ["M9", 115.680, 11.455], ["M9", 115.680, 15.455], ["M9", 115.680, 19.455],
  ["M9", 110.280, 3.455], ["M9", 110.280, 7.455], ["M9", 110.280, 11.455], ["M9", 110.280, 15.455], ["M9", 110.280, 19.455],
  ["M9", 121.080, 53.455], ["M9", 121.080, 57.455], ["M9", 121.080, 61.455], ["M9", 121.080, 65.455], ["M9", 121.080, 69.455],
  ["M9", 115.680, 53.455], ["M9", 115.680, 57.455], ["M9", 115.680, 61.455], ["M9", 115.680, 65.455], ["M9", 115.680, 69.455],
  ["M9", 110.280, 53.455], ["M9", 110.280, 57.455], ["M9", 110.280, 61.455], ["M9", 110.280, 65.455], ["M9", 110.280, 69.455],
  ["M9", 121.080, 103.455], ["M9", 121.080, 107.455], ["M9", 121.080, 111.455], ["M9", 121.080, 115.455], ["M9", 121.080, 119.455],
  ["M9", 115.680, 103.455], ["M9", 115.680, 107.455], ["M9", 115.680, 111.455], ["M9", 115.680, 115.455], ["M9", 115.680, 119.455],
  ["M9", 110.280, 103.455], ["M9", 110.280, 107.455], ["M9", 110.280, 111.455], ["M9", 110.280, 115.455], ["M9", 110.280, 119.455],
  ["M9", 121.080, 153.455], ["M9", 121.080, 157.455], ["M9", 121.080, 161.455], ["M9", 121.080, 165.455], ["M9", 121.080, 169.455],
  ["M9", 115.680, 153.455], ["M9", 115.680, 157.455], ["M9", 115.680, 161.455], ["M9", 115.680, 165.455], ["M9", 115.680, 169.455],
  ["M9", 110.280, 153.455], ["M9", 110.280, 157.455], ["M9", 110.280, 161.455], ["M9", 110.280, 165.455], ["M9", 110.280, 169.455],
]
sources.VSS = [
  ["M9", 42.880, 28.455], ["M9", 42.880, 32.455], ["M9", 42.880, 36.455], ["M9", 42.880, 40.455], ["M9", 42.880, 44.455],
  ["M9", 37.480, 28.455], ["M9", 37.480, 32.455], ["M9", 37.480, 36.455], ["M9", 37.480, 40.455], ["M9", 37.480, 44.455],
  ["M9", 32.080, 28.455], ["M9", 32.080, 32.455], ["M9", 32.080, 36.455], ["M9", 32.080, 40.455], ["M9", 32.080, 44.455],
  ["M9", 42.880, 78.455], ["M9", 42.880, 82.455], ["M9", 42.880, 86.455], ["M9", 42.880, 90.455], ["M9", 42.880, 94.455],
  ["M9", 37.480, 78.455], ["M9", 37.480, 82.455], ["M9", 37.480, 86.455], ["M9", 37.480, 90.455], ["M9", 37.480, 94.455],
  ["M9", 32.080, 78.455], ["M9", 32.080, 82.455], ["M9", 32.080, 86.455], ["M9", 32.080, 90.455], ["M9", 32.080, 94.455],
  ["M9", 42.880, 128.455], ["M9", 42.880, 132.455], ["M9", 42.880, 136.455], ["M9", 42.880, 140.455], ["M9", 42.880, 144.455],
  ["M9", 37.480, 128.455], ["M9", 37.480, 132.455], ["M9", 37.480, 136.455], ["M9", 37.480, 140.455], ["M9", 37.480, 144.455],
  ["M9", 32.080, 128.455], ["M9", 32.080, 132.455], ["M9", 32.080, 136.455], ["M9", 32.080, 140.455], ["M9", 32.080, 144.455],
  ["M9", 42.880, 178.455], ["M9", 42.880, 182.455], ["M9", 42.880, 186.455], ["M9", 42.880, 190.455], ["M9", 42.880, 194.455],
  ["M9", 37.480, 178.455], ["M9", 37.480, 182.455], ["M9", 37.480, 186.455], ["M9", 37.480, 190.455], ["M9", 37.480, 194.455],
  ["M9", 32.080, 178.455], ["M9", 32.080, 182.455], ["M9", 32.080, 186.455], ["M9", 32.080, 190.455], ["M9", 32.080, 194.455],
  ["M9", 91.480, 28.455], ["M9", 91.480, 32.455], ["M9", 91.480, 36.455], ["M9", 91.480, 40.455], ["M9", 91.480, 44.455],
  ["M9", 86.080, 28.455], ["M9", 86.080, 32.455], ["M9", 86.080, 36.455], ["M9", 86.080, 40.455], ["M9", 86.080, 44.455],
  ["M9", 80.680, 28.455], ["M9", 80.680, 32.455], ["M9", 80.680, 36.455], ["M9", 80.680, 40.455], ["M9", 80.680, 44.455],
  ["M9", 91.480, 78.455], ["M9", 91.480, 82.455], ["M9", 91.480, 86.455], ["M9", 91.480, 90.455], ["M9", 91.480, 94.455],
  ["M9", 86.080, 78.455], ["M9", 86.080, 82.455], ["M9", 86.080, 86.455], ["M9", 86.080, 90.455], ["M9", 86.080, 94.455],
  ["M9", 80.680, 78.455], ["M9", 80.680, 82.455], ["M9", 80.680, 86.455], ["M9", 80.680, 90.455], ["M9", 80.680, 94.455],
  ["M9", 91.480, 128.455], ["M9", 91.480, 132.455], ["M9", 91.480, 136.455], ["M9", 91.480, 140.455], ["M9", 91.480, 144.455],
  ["M9", 86.080, 128.455], ["M9", 86.080, 132.455], ["M9", 86.080, 136.455], ["M9", 86.080, 140.455], ["M9", 86.080, 144.455],
  ["M9", 80.680, 128.455], ["M9", 80.680, 132.455], ["M9", 80.680, 136.455], ["M9", 80.680, 140.455], ["M9", 80.680, 144.455],
  ["M9", 91.480, 178.455], ["M9", 91.480, 182.455], ["M9", 91.480, 186.455], ["M9", 91.480, 190.455], ["M9", 91.480, 194.455],
  ["M9", 86.080, 178.455], ["M9", 86.080, 182.455], ["M9", 86.080, 186.455], ["M9", 86.080, 190.455], ["M9", 86.080, 194.455],
  ["M9", 80.680, 178.455], ["M9", 80.680, 182.455], ["M9", 80.680, 186.455], ["M9", 80.680, 190.455], ["M9", 80.680, 194.455],
  ["M9", 145.480, 28.455], ["M9", 145.480, 32.455], ["M9", 145.480, 36.455], ["M9", 145.480, 40.455], ["M9", 145.480, 44.455],
  ["M9", 140.080, 28.455], ["M9", 140.080, 32.455], ["M9", 140.080, 36.455], ["M9", 140.080, 40.455], ["M9", 140.080, 44.455],
  ["M9", 134.680, 28.455], ["M9", 134.680, 32.455], ["M9", 134.680, 36.455], ["M9", 134.680, 40.455], ["M9", 134.680, 44.455],
  ["M9", 145.480, 78.455], ["M9", 145.480, 82.455], ["M9", 145.480, 86.455], ["M9", 145.480, 90.455], ["M9", 145.480, 94.455],
  ["M9", 140.080, 78.455], ["M9", 140.080, 82.455], ["M9", 140.080, 86.455], ["M9", 140.080, 90.455], ["M9", 140.080, 94.455],
  ["M9", 134.680, 78.455], ["M9", 134.680, 82.455], ["M9", 134.680, 86.455], ["M9", 134.680, 90.455], ["M9", 134.680, 94.455],
  ["M9", 145.480, 128.455], ["M9", 145.480, 132.455], ["M9", 145.480, 136.455], ["M9", 145.480, 140.455], ["M9", 145.480, 144.455],
  ["M9", 140.080, 128.455], ["M9", 140.080, 132.455], ["M9", 140.080, 136.455], ["M9", 140.080, 140.455], ["M9", 140.080, 144.455],
  ["M9", 134.680, 128.455], ["M9", 134.680, 132.455], ["M9", 134.680, 136.455], ["M9", 134.680, 140.455], ["M9", 134.680, 144.455],
  ["M9", 145.480, 178.455], ["M9", 145.480, 182.455], ["M9", 145.480, 186.455], ["M9", 145.480, 190.455], ["M9", 145.480, 194.455],
  ["M9", 140.080, 178.455], ["M9", 140.080, 182.455], ["M9", 140.080, 186.455], ["M9", 140.080, 190.455], ["M9", 140.080, 194.455],
  ["M9", 134.680, 178.455], ["M9", 134.680, 182.455], ["M9", 134.680, 186.455], ["M9", 134.680, 190.455], ["M9", 134.680, 194.455],
]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The 1.2 GHz speed grade
# The memory models draw the same power in every layout, and sign-off adds the memories' stated power on top, so
# the standard cells' own share is power_mw less macro_power_mw. The placed cells exclude macros, taps, fill and
# decaps. The hold buffer goal (at most 4,700 at the end) has no sign-off figure, so make cell-kinds counts it.
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.5

[[goal]]
figure = "placed_cells"
max = 57500

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop, stitches the chains by location after placement and orders them again by clock branch after the clock tree"

# Clock-domain crossings
# The reset entries cover both modes. The shift mode leaves scan_en free so that it is timed, and the crossings
# check then searches it too, where the resets reach the same port-hold flops and synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.hold_stage1", "u_reset_sync.hold_stage2"]
modes = ["func", "shift"]
reason = "the core reset may change at any time and reaches only the asynchronous clears of the two port-hold flops, which release through both; the second feeds the AND gates of the handshake outputs and the two-flop synchronizer whose output is the core's synchronous reset"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr.u_csr_reset_sync.hold_stage1", "u_csr.u_csr_reset_sync.hold_stage2"]
modes = ["func", "shift"]
reason = "the register-port reset may change at any time and reaches only the asynchronous clears of the two port-hold flops in the csr_clk domain, which release through both; the second feeds the AND gate of csr_ack and the two-flop synchronizer whose output is the register domain's synchronous reset"

[[crossing]]
scheme = "reset"
from = ["u_csr.u_csr_reset_sync.u_sync.sync_stage2"]
to = ["u_csr.u_core.u_csr_rst_sync.sync_stage1"]
modes = ["func", "shift"]
reason = "the synchronized register-port reset is synchronized again into the core clock, so that the core sees when the register port was reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_regs.xfer_req", "u_csr.u_core.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake, each a level that stays until the other side answers, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.reset_count"]
reason = "two-bit Gray count of core resets, in which one bit changes at a step, so the synchronized count is always the old or the new one"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_regs.xfer_write", "u_csr.u_regs.xfer_word", "u_csr.u_regs.xfer_data"]
to = ["u_csr.u_core.command_write", "u_csr.u_core.command_word", "u_csr.u_core.command_data"]
reason = "the command is held from before the request rises until the acknowledge is seen, and the core loads it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.xfer_rdata"]
to = ["u_csr.u_regs.csr_rdata"]
reason = "the answer is written in the same cycle as the acknowledge and stays until the next request, and the register port loads it when the synchronized acknowledge rises"

# Constant AXI attributes and an unused AXI input
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte INCR beat, so length, size and burst type are fixed by the AXI4 usage in the interface specification"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so the last flag carries no information"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["sched_addr[0]", "sched_addr[1]", "sched_addr[2]", "sched_addr[3]", "sched_addr[4]", "sched_addr[5]"]
reason = "a node is a whole 64-byte line and a triangle block two, so the interface specification ignores address bits 5 to 0"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "bit 1 of the response tells SLVERR and DECERR from OKAY and EXOKAY, and the unit treats the two of each pair alike"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the registers are 32-bit words, so the interface specification ignores byte address bits 1 and 0"

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]",
  "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
  "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "the writable registers hold bits 7 to 0 at most (CONFIG's ARCACHE, ARPROT and SERIAL_MISS, CONTROL's INVALIDATE), so higher write data bits are ignored"

# Coverage
[[coverage.exclude]]
module = "nfu_csr_regs"
text = ["default: begin"]
reason = "port_state holds one of its five named states from reset on, so no input reaches the three unused codes of its encoding"

# Faults of the project's checks
[[fault]]
name = "scan_chain_link"
build = "python3 tests/faults/break_scan_link.py build/nfu_dense/final.v build/nfu_dense/5_cts.chains"
command = "make scan-sim"
says = "first difference at stage"
needs = ["build/nfu_dense/final.v", "build/nfu_dense/5_cts.chains"]

# A design flop that drops off its chain and out of the chain list, which only the spare flops may be
[[fault]]
name = "unchained_scan_flop"
build = "python3 tests/faults/break_scan_link.py build/nfu_dense/final.v build/nfu_dense/5_cts.chains --unlisted"
command = "make scan-sim"
says = "scan flops are on no chain and not listed off it"
needs = ["build/nfu_dense/final.v", "build/nfu_dense/5_cts.chains"]

# A clock gate whose test enable is tied low would stop its flops in shift, and equivalence holds scan_en at 0
[[fault]]
name = "clock_gate_test_enable"
build = "python3 tests/faults/tie_gate_test_enable.py build/nfu_dense/final.v"
command = "make scan-sim"
says = "clock gates have a test enable that is not scan_en"
needs = ["build/nfu_dense/final.v", "build/nfu_dense/5_cts.chains"]

[[fault]]
name = "invalidate_without_reset"
patch = "tests/faults/invalidate_without_reset.patch"
command = "make xprop-sim"
says = "sched_ready is unknown"
needs = ["build/nfu_dense/synth.v"]

# The parasitics are extracted before they are damaged, so the clock report does not extract them again.
[[fault]]
name = "slow_clock_net"
build = "make build/checks/clock/nfu.spef && python3 tests/faults/slow_clock_net.py build/checks/clock/nfu.spef"
command = "make clock-report"
says = "clock report SS: FAIL"
needs = ["build/nfu_dense/final.def"]

[[fault]]
name = "slvt_netlist"
build = "python3 tests/faults/swap_to_slvt.py build/nfu_dense/final.v"
command = "make vt-mix"
says = "FAIL: SLVT"
needs = ["build/nfu_dense/final.v", "build/nfu_dense/final.def"]

# With -o, make takes the placed views as they are and runs no layout stage, whatever the file times in the copy.
[[fault]]
name = "turned_data_macro"
build = "python3 tests/faults/turn_macro.py build/nfu_dense/4_place.def"
command = "make check-floorplan -o build/nfu_dense/3_grid.def -o build/nfu_dense/4_place.def"
says = "FAIL: data macros from west to east face as"
needs = ["build/nfu_dense/3_grid.def", "build/nfu_dense/4_place.def"]

# The abstract is written and cut first, and make handoff then builds the other views and reads them all back.
[[fault]]
name = "abstract_pin_missing"
build = "make build/nfu_dense/handoff/nfu.lef && python3 tests/faults/drop_abstract_pin.py build/nfu_dense/handoff/nfu.lef"
command = "make handoff"
says = "FAIL: the abstract has the netlist's"
needs = ["build/nfu_dense/9_finish.odb", "build/nfu_dense/final.def", "build/nfu_dense/final.v", "build/nfu_dense/final.gds"]

# Held line (R11, R13) and waiting list (R3) of the design review
[[fault]]
patch = "tests/faults/held_line_never_held.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/held_line_fills_let_in.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/waiting_list_never_replayed.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/waiting_list_head_passed.patch"
fails = "bench:run/test=review"

# The views are built before the sign-off command runs, so these two faults damage them in place.
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_abstract_pin.py build/nfu_dense/handoff/nfu.lef"
command = "make check-abstract"
says = "FAIL: each signal pin has the DEF pin's layer"
needs = ["build/nfu_dense/final.def", "build/nfu_dense/handoff/nfu.lef", "build/nfu_dense/handoff/nfu.gds"]

# A model whose arcs at one output are 10% too fast, against the flat netlist
[[fault]]
name = "model_arc_too_fast"
build = "python3 tests/faults/speed_up_model_pin.py build/nfu_dense/handoff/nfu_ss.lib box_valid"
command = "make check-models MODEL_CORNERS=ss"
says = "FAIL: ss box_out late differs"
needs = [
  "build/nfu_dense/handoff/nfu.v", "build/nfu_dense/handoff/nfu.spef", "build/nfu_dense/handoff/nfu.lef", "build/nfu_dense/handoff/nfu_ss.lib",
  "build/nfu_dense/handoff/timing/nfu_model.sdc",
]

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/nfu.lef"
built = "$build/handoff/nfu.lef"

[[rebuilt]]
committed = "views/nfu_ss.lib"
built = "$build/handoff/nfu_ss.lib"

[[rebuilt]]
committed = "views/nfu_ff.lib"
built = "$build/handoff/nfu_ff.lib"

[[rebuilt]]
committed = "views/nfu.sdc"
built = "$build/handoff/nfu.sdc"

[[rebuilt]]
committed = "views/nfu_clock_latency.csv"
built = "$build/handoff/nfu_clock_latency.csv"

# The list of spare cells with their places, for a later fix in metal alone
[[rebuilt]]
committed = "views/nfu_spare_cells.csv"
built = "$build/spare_cells.csv"
