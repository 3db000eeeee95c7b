# Arnica-NFU sign-off configuration for the level nfu_dense, release 2.1
# Release 2.1 is a fix in metal alone on the routed layout of release 2.0, which make rebuilds in build/nfu_dense
# from the unchanged RTL and flow. The changed RTL and testbench are patched copies in build/eco, which
# eco/design.json names.
include = "signoff/nfu_dense.limits.toml"
design = "eco/design.json"

# Build folder; an experiment's own is given by -D build=build/NAME
[vars]
build = "build/nfu_dense_eco"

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
  ["M9", 23.880, 2.995], ["M9", 23.880, 6.995], ["M9", 23.880, 10.995], ["M9", 23.880, 14.995], ["M9", 23.880, 18.995],
  ["M9", 18.480, 2.995], ["M9", 18.480, 6.995], ["M9", 18.480, 10.995], ["M9", 18.480, 14.995], ["M9", 18.480, 18.995],
  ["M9", 13.080, 2.995], ["M9", 13.080, 6.995], ["M9", 13.080, 10.995], ["M9", 13.080, 14.995], ["M9", 13.080, 18.995],
  ["M9", 23.880, 52.995], ["M9", 23.880, 56.995], ["M9", 23.880, 60.995], ["M9", 23.880, 64.995], ["M9", 23.880, 68.995],
  ["M9", 18.480, 52.995], ["M9", 18.480, 56.995], ["M9", 18.480, 60.995], ["M9", 18.480, 64.995], ["M9", 18.480, 68.995],
  ["M9", 13.080, 52.995], ["M9", 13.080, 56.995], ["M9", 13.080, 60.995], ["M9", 13.080, 64.995], ["M9", 13.080, 68.995],
  ["M9", 23.880, 102.995], ["M9", 23.880, 106.995], ["M9", 23.880, 110.995], ["M9", 23.880, 114.995], ["M9", 23.880, 118.995],
  ["M9", 18.480, 102.995], ["M9", 18.480, 106.995], ["M9", 18.480, 110.995], ["M9", 18.480, 114.995], ["M9", 18.480, 118.995],
  ["M9", 13.080, 102.995], ["M9", 13.080, 106.995], ["M9", 13.080, 110.995], ["M9", 13.080, 114.995], ["M9", 13.080, 118.995],
  ["M9", 23.880, 152.995], ["M9", 23.880, 156.995], ["M9", 23.880, 160.995], ["M9", 23.880, 164.995], ["M9", 23.880, 168.995],
  ["M9", 18.480, 152.995], ["M9", 18.480, 156.995], ["M9", 18.480, 160.995], ["M9", 18.480, 164.995], ["M9", 18.480, 168.995],
  ["M9", 13.080, 152.995], ["M9", 13.080, 156.995], ["M9", 13.080, 160.995], ["M9", 13.080, 164.995], ["M9", 13.080, 168.995],
  ["M9", 72.480, 2.995], ["M9", 72.480, 6.995], ["M9", 72.480, 10.995], ["M9", 72.480, 14.995], ["M9", 72.480, 18.995],
  ["M9", 67.080, 2.995], ["M9", 67.080, 6.995], ["M9", 67.080, 10.995], ["M9", 67.080, 14.995], ["M9", 67.080, 18.995],
  ["M9", 61.680, 2.995], ["M9", 61.680, 6.995], ["M9", 61.680, 10.995], ["M9", 61.680, 14.995], ["M9", 61.680, 18.995],
  ["M9", 72.480, 52.995], ["M9", 72.480, 56.995], ["M9", 72.480, 60.995], ["M9", 72.480, 64.995], ["M9", 72.480, 68.995],
  ["M9", 67.080, 52.995], ["M9", 67.080, 56.995], ["M9", 67.080, 60.995], ["M9", 67.080, 64.995], ["M9", 67.080, 68.995],
  ["M9", 61.680, 52.995], ["M9", 61.680, 56.995], ["M9", 61.680, 60.995], ["M9", 61.680, 64.995], ["M9", 61.680, 68.995],
  ["M9", 72.480, 102.995], ["M9", 72.480, 106.995], ["M9", 72.480, 110.995], ["M9", 72.480, 114.995], ["M9", 72.480, 118.995],
  ["M9", 67.080, 102.995], ["M9", 67.080, 106.995], ["M9", 67.080, 110.995], ["M9", 67.080, 114.995], ["M9", 67.080, 118.995],
  ["M9", 61.680, 102.995], ["M9", 61.680, 106.995], ["M9", 61.680, 110.995], ["M9", 61.680, 114.995], ["M9", 61.680, 118.995],
  ["M9", 72.480, 152.995], ["M9", 72.480, 156.995], ["M9", 72.480, 160.995], ["M9", 72.480, 164.995], ["M9", 72.480, 168.995],
  ["M9", 67.080, 152.995], ["M9", 67.080, 156.995], ["M9", 67.080, 160.995], ["M9", 67.080, 164.995], ["M9", 67.080, 168.995],
  ["M9", 61.680, 152.995], ["M9", 61.680, 156.995], ["M9", 61.680, 160.995], ["M9", 61.680, 164.995], ["M9", 61.680, 168.995],
  ["M9", 121.080, 2.995], ["M9", 121.080, 6.995], ["M9", 121.080, 10.995], ["M9", 121.080, 14.995], ["M9", 121.080, 18.995],
  ["M9", 115.680, 2.995], ["M9", 115.680, 6.995], ["M9", 115.680, 10.995], ["M9", 115.680, 14.995], ["M9", 115.680, 18.995],
  ["M9", 110.280, 2.995], ["M9", 110.280, 6.995], ["M9", 110.280, 10.995], ["M9", 110.280, 14.995], ["M9", 110.280, 18.995],
  ["M9", 121.080, 52.995], ["M9", 121.080, 56.995], ["M9", 121.080, 60.995], ["M9", 121.080, 64.995], ["M9", 121.080, 68.995],
  ["M9", 115.680, 52.995], ["M9", 115.680, 56.995], ["M9", 115.680, 60.995], ["M9", 115.680, 64.995], ["M9", 115.680, 68.995],
  ["M9", 110.280, 52.995], ["M9", 110.280, 56.995], ["M9", 110.280, 60.995], ["M9", 110.280, 64.995], ["M9", 110.280, 68.995],
  ["M9", 121.080, 102.995], ["M9", 121.080, 106.995], ["M9", 121.080, 110.995], ["M9", 121.080, 114.995], ["M9", 121.080, 118.995],
  ["M9", 115.680, 102.995], ["M9", 115.680, 106.995], ["M9", 115.680, 110.995], ["M9", 115.680, 114.995], ["M9", 115.680, 118.995],
  ["M9", 110.280, 102.995], ["M9", 110.280, 106.995], ["M9", 110.280, 110.995], ["M9", 110.280, 114.995], ["M9", 110.280, 118.995],
  ["M9", 121.080, 152.995], ["M9", 121.080, 156.995], ["M9", 121.080, 160.995], ["M9", 121.080, 164.995], ["M9", 121.080, 168.995],
  ["M9", 115.680, 152.995], ["M9", 115.680, 156.995], ["M9", 115.680, 160.995], ["M9", 115.680, 164.995], ["M9", 115.680, 168.995],
  ["M9", 110.280, 152.995], ["M9", 110.280, 156.995], ["M9", 110.280, 160.995], ["M9", 110.280, 164.995], ["M9", 110.280, 168.995],
]
sources.VSS = [
  ["M9", 48.280, 27.995], ["M9", 48.280, 31.995], ["M9", 48.280, 35.995], ["M9", 48.280, 39.995], ["M9", 48.280, 43.995],
  ["M9", 42.880, 27.995], ["M9", 42.880, 31.995], ["M9", 42.880, 35.995], ["M9", 42.880, 39.995], ["M9", 42.880, 43.995],
  ["M9", 37.480, 27.995], ["M9", 37.480, 31.995], ["M9", 37.480, 35.995], ["M9", 37.480, 39.995], ["M9", 37.480, 43.995],
  ["M9", 48.280, 77.995], ["M9", 48.280, 81.995], ["M9", 48.280, 85.995], ["M9", 48.280, 89.995], ["M9", 48.280, 93.995],
  ["M9", 42.880, 77.995], ["M9", 42.880, 81.995], ["M9", 42.880, 85.995], ["M9", 42.880, 89.995], ["M9", 42.880, 93.995],
  ["M9", 37.480, 77.995], ["M9", 37.480, 81.995], ["M9", 37.480, 85.995], ["M9", 37.480, 89.995], ["M9", 37.480, 93.995],
  ["M9", 48.280, 127.995], ["M9", 48.280, 131.995], ["M9", 48.280, 135.995], ["M9", 48.280, 139.995], ["M9", 48.280, 143.995],
  ["M9", 42.880, 127.995], ["M9", 42.880, 131.995], ["M9", 42.880, 135.995], ["M9", 42.880, 139.995], ["M9", 42.880, 143.995],
  ["M9", 37.480, 127.995], ["M9", 37.480, 131.995], ["M9", 37.480, 135.995], ["M9", 37.480, 139.995], ["M9", 37.480, 143.995],
  ["M9", 96.880, 27.995], ["M9", 96.880, 31.995], ["M9", 96.880, 35.995], ["M9", 96.880, 39.995], ["M9", 96.880, 43.995],
  ["M9", 91.480, 27.995], ["M9", 91.480, 31.995], ["M9", 91.480, 35.995], ["M9", 91.480, 39.995], ["M9", 91.480, 43.995],
  ["M9", 86.080, 27.995], ["M9", 86.080, 31.995], ["M9", 86.080, 35.995], ["M9", 86.080, 39.995], ["M9", 86.080, 43.995],
  ["M9", 96.880, 77.995], ["M9", 96.880, 81.995], ["M9", 96.880, 85.995], ["M9", 96.880, 89.995], ["M9", 96.880, 93.995],
  ["M9", 91.480, 77.995], ["M9", 91.480, 81.995], ["M9", 91.480, 85.995], ["M9", 91.480, 89.995], ["M9", 91.480, 93.995],
  ["M9", 86.080, 77.995], ["M9", 86.080, 81.995], ["M9", 86.080, 85.995], ["M9", 86.080, 89.995], ["M9", 86.080, 93.995],
  ["M9", 96.880, 127.995], ["M9", 96.880, 131.995], ["M9", 96.880, 135.995], ["M9", 96.880, 139.995], ["M9", 96.880, 143.995],
  ["M9", 91.480, 127.995], ["M9", 91.480, 131.995], ["M9", 91.480, 135.995], ["M9", 91.480, 139.995], ["M9", 91.480, 143.995],
  ["M9", 86.080, 127.995], ["M9", 86.080, 131.995], ["M9", 86.080, 135.995], ["M9", 86.080, 139.995], ["M9", 86.080, 143.995],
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

# Goals of the derivative
# The outline is fixed at 62% starting utilization, 1.3 times as tall as wide (specification, section "Derivative
# in a denser outline"): die 132.408 x 171.990 um = 22,772.9 um2, and one row (0.27 um of the die's width,
# 35.7 um2) either way.
[[goal]]
figure = "die_area_um2"
min = 22737
max = 22809

# The fix in metal alone
# Release 2.1 connects three spare cells of release 2.0 and routes only the nets whose pins change, which changes
# the masks of M2 to M5 and V1 to V4 (specification, section "Metal-only fix of release 2.1"). V0 and the layers
# from V5 up are held here. M1 keeps its shapes in the GDS (make eco-diff), but this check counts the new V1 vias
# on the spares' pins as changes of M1, so it is left out.
[frozen]
start = "build/nfu_dense/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a fix in metal alone on the routed layout of release 2.0: every cell, its place and the fill stay, and only wires, vias and the connections of three spare cells change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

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
build = "python3 tests/faults/break_scan_link.py build/nfu_dense_eco/final.v build/nfu_dense_eco/5_cts.chains"
command = "make scan-sim BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "first difference at stage"
needs = ["build/nfu_dense_eco/final.v", "build/nfu_dense_eco/5_cts.chains"]

# A design flop that drops off its chain and out of the chain list, which only the spare flops may be
[[fault]]
name = "unchained_scan_flop"
build = "python3 tests/faults/break_scan_link.py build/nfu_dense_eco/final.v build/nfu_dense_eco/5_cts.chains --unlisted"
command = "make scan-sim BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "scan flops are on no chain and not listed off it"
needs = ["build/nfu_dense_eco/final.v", "build/nfu_dense_eco/5_cts.chains"]

# A clock gate whose test enable is tied low would stop its flops in shift, and equivalence holds scan_en at 0
[[fault]]
name = "clock_gate_test_enable"
build = "python3 tests/faults/tie_gate_test_enable.py build/nfu_dense_eco/final.v"
command = "make scan-sim BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "clock gates have a test enable that is not scan_en"
needs = ["build/nfu_dense_eco/final.v", "build/nfu_dense_eco/5_cts.chains"]

[[fault]]
name = "invalidate_without_reset"
patch = "tests/faults/invalidate_without_reset.patch"
build = "make eco-sources"
command = "make xprop-sim BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco XPROP_DESIGN=eco/design.json"
says = "sched_ready is unknown"
needs = ["build/nfu_dense_eco/synth.v"]

# The parasitics are extracted before they are damaged, so the clock report does not extract them again.
[[fault]]
name = "slow_clock_net"
build = "make build/checks/clock/nfu.spef BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco && python3 tests/faults/slow_clock_net.py build/checks/clock/nfu.spef"
command = "make clock-report BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "clock report SS: FAIL"
needs = ["build/nfu_dense_eco/final.def"]

[[fault]]
name = "slvt_netlist"
build = "python3 tests/faults/swap_to_slvt.py build/nfu_dense_eco/final.v"
command = "make vt-mix BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "FAIL: SLVT"
needs = ["build/nfu_dense_eco/final.v", "build/nfu_dense_eco/final.def"]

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
build = "make build/nfu_dense_eco/handoff/nfu.lef BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco && python3 tests/faults/drop_abstract_pin.py build/nfu_dense_eco/handoff/nfu.lef"
command = "make handoff BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "FAIL: the abstract has the netlist's"
needs = ["build/nfu_dense_eco/9_finish.odb", "build/nfu_dense_eco/final.def", "build/nfu_dense_eco/final.v", "build/nfu_dense_eco/final.gds"]

# Held line (R11, R13) and waiting list (R3) of the design review
[[fault]]
patch = "tests/faults/held_line_never_held.patch"
build = "make eco-sources"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/held_line_fills_let_in.patch"
build = "make eco-sources"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/waiting_list_never_replayed.patch"
build = "make eco-sources"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/waiting_list_head_passed.patch"
build = "make eco-sources"
fails = "bench:run/test=review"

# The views are built before the sign-off command runs, so these two faults damage them in place.
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_abstract_pin.py build/nfu_dense_eco/handoff/nfu.lef"
command = "make check-abstract BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "FAIL: each signal pin has the DEF pin's layer"
needs = ["build/nfu_dense_eco/final.def", "build/nfu_dense_eco/handoff/nfu.lef", "build/nfu_dense_eco/handoff/nfu.gds"]

# A model whose arcs at one output are 10% too fast, against the flat netlist
[[fault]]
name = "model_arc_too_fast"
build = "python3 tests/faults/speed_up_model_pin.py build/nfu_dense_eco/handoff/nfu_ss.lib box_valid"
command = "make check-models MODEL_CORNERS=ss BUILD=build/nfu_dense_eco SYN_DIR=build/nfu_dense_eco"
says = "FAIL: ss box_out late differs"
needs = [
  "build/nfu_dense_eco/handoff/nfu.v", "build/nfu_dense_eco/handoff/nfu.spef", "build/nfu_dense_eco/handoff/nfu.lef", "build/nfu_dense_eco/handoff/nfu_ss.lib",
  "build/nfu_dense_eco/handoff/timing/nfu_model.sdc",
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

# The list of spare cells with their places and the nets that the used ones drive, for a later fix in metal alone
[[rebuilt]]
committed = "views/nfu_spare_cells.csv"
built = "$build/spare_cells.csv"
