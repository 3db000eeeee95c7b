# Arnica-NFU sign-off configuration for the level nfu
include = "signoff/nfu.limits.toml"
design = "design.json"

[files]
synth = "build/nfu/synth.v"
def = "build/nfu/final.def"
gds = "build/nfu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfu_shift.sdc"]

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains by location"

# Constant AXI attributes and an unused AXI input
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte INCR beat, so length, size and burst type are fixed by the AXI4 usage in the interface specification"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so the last flag carries no information"
