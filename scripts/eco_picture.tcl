# Picture of the ECO's cells

# Quit on any error, since the GUI would otherwise wait for input
if {[catch {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    if {![string match *SRAM* $lef]} { read_lef $lef }
  }
  foreach name {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} { read_lef $platform_dir/lef/$name.lef }
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Mark the new cells, and find the area around them
  set channel [open $::env(ECO_CELLS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the layout" }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  puts "picture: [llength $names] cells marked"

  # Mark the other spare cells, and the nets of a change with the cells on them
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $names} {
      gui::highlight_inst [$inst getName] 3
      incr spares
    }
  }
  puts "picture: $spares other spare cells marked"
  if {[info exists ::env(ECO_NETS)] && [file exists $::env(ECO_NETS)]} {
    set channel [open $::env(ECO_NETS)]
    set nets [split [string trim [read $channel]] \n]
    close $channel
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "no net $name in the layout" }
      if {[string match spare_* $name]} continue
      gui::highlight_net $name 1
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    puts "picture: [llength $nets] nets of the change marked"
  }

  # Show cells and macro outlines without wires and fill
  foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset "Nets/Tie off" Nets/Scan Nets/Analog
      Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/Placement
      "Instances/Physical/Fill cell" Layers/M4 Layers/M5 Layers/M6 Layers/M7} {
    gui::set_display_controls $control visible false
  }

  # Save the whole die and the area of the new cells with a margin of 5 um
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
  save_image -area $area -resolution 0.2 $::env(ECO_PICTURE)
  set margin [expr {5 * $dbu}]
  set near [list [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$die xMin]) / double($dbu)}] \
    [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$die yMin]) / double($dbu)}] \
    [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$die xMax]) / double($dbu)}] \
    [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$die yMax]) / double($dbu)}]]
  save_image -area $near -resolution 0.05 $::env(ECO_PICTURE_NEAR)
  puts "picture: $::env(ECO_PICTURE) and $::env(ECO_PICTURE_NEAR)"
} message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
