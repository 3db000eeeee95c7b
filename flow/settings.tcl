# Layout settings

# Platform and libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]

# Setup is closed at SS and hold at SS and FF, so each corner reads its own views. LVT is the base flavour
# and SLVT serves late paths. Flops and clock gates stay LVT, so the SLVT sequential views are left out.
# The memories have one view, which both corners read.
set corner_names {slow fast}
set corner_tags {slow SS fast FF}
foreach {corner tag} $corner_tags {
  set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
  foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach name $macro_masters { lappend libs $lib_dir/$name.lib }
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]

set site asap7sc7p5t
set top_module nfu

# Cells kept out of the layout steps, in every flavour
# The xp sizes of logic and the x1p5 gates are also barred in synthesis, so repair keeps to the cells that the
# netlist was mapped to. The xp cells drive under x1, and the kit's flow bars them against crowded pins.
set dont_use_cells {}
foreach name {
  A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5 AOI311xp33
  AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 INVxp33
  INVxp67 MAJIxp5 NAND2x1p5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2x1p5
  NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5
  OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33
  OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
} { lappend dont_use_cells ${name}_ASAP7_75t_* }

# Flops and clock gates come from synthesis and the scan swap alone. DFFHQx4 has no scan twin.
foreach name {
  SDFHx1 SDFHx2 SDFHx3 SDFHx4 SDFLx1 SDFLx2 SDFLx3 SDFLx4 DFFHQx4
  ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC
} { lappend dont_use_cells ${name}_ASAP7_75t_* }

# Hold repair pads with the LVT delay cells HB1xp67 to HB4xp67. The SLVT ones delay 13% less at FF and leak
# 12 times as much, so they are kept out.
foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { lappend dont_use_cells ${name}_ASAP7_75t_SL }

# Floorplan
# The outline is fixed at RTL freeze: 723 rows of 2,781 sites, a core of 150.174 by 195.210 um, 46% starting
# utilization and 1.3 times as tall as wide. The utilization and aspect below derived it, and the placed-design
# check holds the layout to them.
set frozen_core {723 2781}
set target_utilization 0.46
set aspect_ratio 1.3
set core_margin_x 1.08
set core_margin_y 1.35
# Macro pins sit on M4, so a macro's origin must fall on the M4 track grid to line them up with tracks.
set macro_grid_y 0.048
set macro_halo 2.0
# The data group stands in the middle of the core, with a strip of 21.5 um on each side. The AXI controls come
# down the west strip to the miss entries, and the output pins take the east one. Each channel is blocked below
# its top 40 um, where the fill buffer sits.
set data_channel 20.0
set data_west_offset 21.539
set fill_buffer_depth 40.0
# Macro obstructions closer than the M4 spacing rule break it, so abutting macros keep a small gap.
set data_back_gap 0.216
set tag_gap 1.2
set tag_offset_west 25.0
set tag_below_data 16.0
set park_origin {20.0 20.0}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins, by edge, with the share of the edge that each group spreads over, or the channel that it stands over and
# how far it reaches past the channel's sides. The AXI controls stand over the west strip at the north-west
# corner. The read data of the two macros beside a channel comes in over
# that channel, where the fill buffer sits, and the triangle outputs take the south part of the east edge, next
# to the gather.
set channel_data {{} {}}
for {set bit 0} {$bit < 512} {incr bit} { lset channel_data [expr {$bit / 256}] end+1 "axi_rdata\\\[$bit\\\]" }
set pin_groups [list \
  west  {sched_*}                       {M4 M6} {0.30 0.70} \
  east  {tri_*}                        {M4 M6} {0.01 0.45} \
  east  {box_*}                        {M4 M6} {0.45 0.77} \
  north {axi_ar* axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast} {M5 M7} {0.01 0.13} \
  north [lindex $channel_data 0]        {M5 M7} {channel 0 9.0} \
  north [lindex $channel_data 1]        {M5 M7} {channel 1 9.0} \
  south {csr_req csr_ack csr_write csr_addr* csr_wdata* csr_rdata* csr_rst_n} {M5} {0.04 0.46} \
  south {rst_n scan_en scan_in* scan_out*} {M5} {0.54 0.96} \
]
set clock_pins {clk csr_clk}
set clock_pin_layer M5
set clock_pin_spacing 2.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$}
set scan_flop_master {SDFHx%s_ASAP7_75t_L}
set scan_enable_port scan_en
set scan_chains {
  clk     {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  csr_clk {16}
}
set scan_chain_limit 600
set synchronizer_pattern {*sync_stage*}
# The port holds of the reset synchronizers clear asynchronously, and the kit has no scan flop that does. Beside
# the spare flops, they are the only flops left off the chains, and they hold 1 in shift while rst_n and csr_rst_n
# are held high.
set off_chain_flops {u_reset_sync.hold_stage1* u_reset_sync.hold_stage2* u_csr.u_csr_reset_sync.hold_stage1*
  u_csr.u_csr_reset_sync.hold_stage2*}
proc off_chain_expected {names} {
  if {[llength $names] != [llength $::off_chain_flops]} { return 0 }
  foreach pattern $::off_chain_flops {
    if {[llength [lsearch -all $names $pattern]] != 1} { return 0 }
  }
  return 1
}
# The spare flops stay off the chains too. Their clock and data are tied, and they have no function until a fix
# uses them.
set spare_off_chain_flops {spare_*_flop_*}

# Spare cells
# Groups stand on a square grid over the standard-cell area. A grid of pitch p reaches p/sqrt(2) at its worst
# point. Every placed cell must have a group within spare_reach; the grid is laid for spare_grid_reach, a pitch
# of 25.5 um, because groups that macros and keep-outs push off their cells' centres reach further. A group takes
# spare_rows rows.
set spare_names spare_*
set spare_reach 20.0
set spare_grid_reach 18.0
set spare_rows 3
# Groups keep clear of the macros' pins and the mouths of the data channels, whose wires pass there.
set spare_keepout 3.0
set spare_search_sites 2
set spare_search_beyond 0.5
set spare_sample 1.0
# Each data channel is 44 um deep below its open top, so two groups at a quarter and three quarters of that depth
# reach its buffers within about 13 um.
set spare_channel_groups 2

# One group, by kind, master and count, from the logic that synthesis maps the design to, one cell of each kind
# and a second small inverter. The kit has no MUX2, and synthesis builds its muxes from AO cells, so AO22x1
# stands in for one. Together the groups come to about 1% of the placed cells.
set spare_mix {
  inv   INVx1_ASAP7_75t_L    2
  inv   INVx4_ASAP7_75t_L    1
  buf   BUFx2_ASAP7_75t_L    1
  nand2 NAND2x1_ASAP7_75t_L  1
  nor2  NOR2x1_ASAP7_75t_L   1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L   1
  mux2  AO22x1_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L   1
  gate  ICGx1_ASAP7_75t_L    1
}

# Every input, clocks included, is tied low. Neither Liberty nor the specification limits a tie cell's fanout, and
# 14 pins keep each tie net inside its group: the 27 inputs of a group take two tie cells.
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_tie_fanout 14

# Power grid
set rail_width 0.018
# The sign-off drop analysis feeds each macro at its middle, so the straps over the 1 mW tag macros, which
# stand in one column, set the drop. M8 and M9 carry no signals and are as dense as their pitch rule allows.
set m5_strap {0.12 0.072 1.08 0.3}
set m6_strap {0.288 0.096 2.16 0.513}
set m7_strap {0.544 0.256 5.4 2.0}
set m8_strap {1.6 1.0 5.4 4.0}
set m9_strap {1.6 1.0 5.4 4.0}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
# The platform's technology setup gives M8 and M9 no resistance, which stops the drop analysis. These are the
# per-micron resistances of the extraction rules that the platform ships for the router's extractor, whose
# Metal 8 and Metal 9 tables give 0.00844656 and 0.00889465 at the 0.04 um minimum width.
set m8_m9_rc {M8 8.4e-3 M9 8.9e-3}
set bump_pitch 50.0

# Placement
# A port that meets anything but these cells gets a buffer of its own. An input's buffer is SLVT, because timing
# repair may not touch a port buffer and the AXI inputs have the least time left. The leakage recovery moves the
# ones with slack to a slower flavour.
set port_cell_pattern {^(BUF|INV|TIE)}
set port_buffer BUFx4_ASAP7_75t_L
set input_port_buffer BUFx4_ASAP7_75t_SL
set place_density 0.62
set clock_wire_layer M5
set route_adjustment 0.25

# Clock tree
# The skew bound covers the whole tree, repair included, and leaves room for routing within the 80 ps budget.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 50

# A clock gate over more flops is cloned, each clone over the flops of one area. The tree then needs at most one
# level of buffers below a gate, so it reaches the gate about as late as the flops' own leaf buffers.
set clock_gate_sinks 32

# The memories need 50 ps of hold, so their branch leads the mean flop arrival at SS by up to this much
set macro_clock_lead 32
set macro_clock_pads 6
set macro_pad_buffer BUFx12_ASAP7_75t_L

# Repair
# The setup and hold margins and the setup slack that hold repair leaves on a path are derived in "Arnica-NFU
# specification", sections "Setup repair" and "Hold repair". The layout tool's hook may add options that hold
# repair needs to keep to its margin.
set cts_setup_margin 10
set setup_margin 13
set cts_hold_margin 0
set hold_margin 7
set hold_setup_margin 80
set hold_options {}

# Delay cells pad hold alone. Design and setup repair, the ECO's included, may not use them, since a delay cell
# put in as a buffer slows the path that it drives.
set delay_cells [lmap name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { string cat ${name}_ASAP7_75t_L }]

# Route
# Each flavour has its own implant, and a gap is filled with the flavour of the cell beside it, so the fill list
# holds all three.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# ECO
# A round runs when the extracted slack falls under a target, and repairs with its margin on top.
set eco_rounds 2
set eco_setup_target 5
set eco_hold_target 7
set eco_setup_margin 8
set eco_hold_margin 7

# A routed net can come out longer than its estimate, so slew and capacitance are repaired on the extracted wires too
set eco_slew_margin 10
set eco_cap_margin 10

# Leakage recovery
# After the ECO, cells with setup slack at SS move one flavour down (SLVT to LVT, LVT to RVT), which leaks about
# a seventh as much. The margins cover the most that the flow's extraction read above sign-off's on the 1.0
# layout: 8.2 ps of setup at SS and 7.1 ps of hold at FF.
set recover_flavours {SL L R}
set recover_setup_margin 10
set recover_hold_margin 8
set recover_slew_margin $eco_slew_margin
# A round swaps every cell with this much slack above the margin, and takes back swaps on paths that then miss
set recover_steps {240 160 110 80 60 45 35 25 18 12 7 3 0}

# No end may fall more than this under the margin, or under its own slack where the ECO left it under the margin.
# A swapped flop loads its clock net differently, which moves paths far from the swap by a few tenths of a ps.
set recover_tolerance 0.5

# Clock gates and the clock tree stay LVT. Their RVT twins are about a quarter slower at SS, which would take the
# tree's insertion delay of up to 308 ps close to its 350 ps limit. The four port-hold flops of the resets, whose
# release is timed by a maximum delay, keep theirs too, and so do the buffers from the reset ports to them. The
# spare cells keep the masters of the floorplan.
set recover_fixed_masters {^(DFFASRHQN|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)}
set recover_fixed_names {^(clkbuf_|spare_)}

# RVT timing views
# Only the recovery and the readers of the final layout load them (layout_libs), so no earlier step can pick
# RVT. Loaded from the floorplan on, they changed the placement even with every RVT cell barred.
set recover_libs {}
foreach {corner tag} $corner_tags {
  set libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${family}_RVT_${tag}_nldm_${date}.lib.gz
  }
  dict set recover_libs $corner $libs
  dict set layout_libs $corner [concat [dict get $corner_libs $corner] $libs]
}
set layout_slow_libs [dict get $layout_libs slow]

# Hand-off
# The extracted SPEF carries this date in place of the time of the run, and the GDS is written without time stamps.
set write_date "00:00:00 Thursday January 1, 1970"
