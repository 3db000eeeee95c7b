# Layout picture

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

  # Units by instance name prefix, each with its highlight group, label and label colour
  set units {
    u_dequant.    0 dequant      black
    u_tri_gather. 1 {tri gather} black
    u_ctrl.       2 ctrl         white
    u_data.       3 data         white
    u_mshr.       4 MSHR         white
    u_park.       5 park         white
    u_csr.        6 csr          white
    u_tag.        7 tag          white
  }
  set inserted {clkbuf_* hold* port_buffer* scan_out_buffer_* TAP_* PHY_EDGE_* FILLER_*}

  # Seed the units with the cells that synthesis named
  # Only registers, clock gates, memories and ties keep the hierarchical name, so the rest of the logic is given
  # the unit of the nearest named cell below.
  set unit_of {}
  set open_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind ""
    foreach pattern $inserted {
      if {[string match $pattern $name]} { set kind inserted; break }
    }
    if {$kind ne ""} continue
    foreach {prefix group label colour} $units {
      if {[string first $prefix $name] == 0} { dict set unit_of $name $group; break }
    }
    if {![dict exists $unit_of $name]} { dict set open_cells $name 1 }
  }
  puts "picture: [dict size $unit_of] named cells, [dict size $open_cells] to attribute"

  # Walk back from each named cell's data inputs
  # A cell takes the unit of the nearest register or memory that it feeds. The clock and scan pins are not
  # followed, since they would hand the whole clock and scan network to one unit.
  proc data_inputs {inst} {
    lmap iterm [$inst getITerms] {
      set pin [string tolower [[$iterm getMTerm] getName]]
      if {![$iterm isInputSignal] || [string match *clk $pin] || $pin in {se si}} continue
      set iterm
    }
  }

  proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
  }

  set frontier [lmap name [dict keys $unit_of] { $block findInst $name }]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set group [dict get $unit_of [$inst getName]]
      foreach iterm [data_inputs $inst] {
        set source [driver_of [$iterm getNet]]
        if {$source eq "NULL"} continue
        set name [$source getName]
        if {![dict exists $open_cells $name]} continue
        dict unset open_cells $name
        dict set unit_of $name $group
        lappend next $source
      }
    }
    set frontier $next
  }

  # Walk forward into the logic that feeds only ports
  set frontier [lmap name [dict keys $unit_of] { $block findInst $name }]
  while {[llength $frontier] && [dict size $open_cells]} {
    set next {}
    foreach inst $frontier {
      set group [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set name [[$load getInst] getName]
          if {![dict exists $open_cells $name]} continue
          dict unset open_cells $name
          dict set unit_of $name $group
          lappend next [$load getInst]
        }
      }
    }
    set frontier $next
  }
  puts "picture: [dict size $open_cells] cells left grey besides the inserted ones"

  # Colour the cells by unit and label each unit at its median cell
  dict for {name group} $unit_of {
    gui::highlight_inst $name $group
    set box [[$block findInst $name] getBBox]
    dict lappend unit_x $group [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend unit_y $group [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set resolution 0.25
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set label_size [expr {round(7 / $resolution)}]
  set label_height [expr {1.2 * $label_size * $resolution * $dbu}]
  set placed_labels {}
  foreach {prefix group label colour} $units {
    set xs [lsort -integer [dict get $unit_x $group]]
    set ys [lsort -integer [dict get $unit_y $group]]
    puts "picture: $label [llength $xs] cells"
    set middle [expr {[llength $xs] / 2}]
    set half_width [expr {0.4 * [string length $label] * $label_size * $resolution * $dbu}]
    set x [expr {min(max([lindex $xs $middle], [$die xMin] + $half_width), [$die xMax] - $half_width)}]
    set y [lindex $ys $middle]

    # Move a label down until it clears the labels already placed
    set clear 0
    while {!$clear} {
      set clear 1
      foreach other $placed_labels {
        lassign $other other_x other_y other_half
        if {abs($x - $other_x) < $half_width + $other_half && abs($y - $other_y) < $label_height} {
          set y [expr {$other_y - $label_height}]
          set clear 0
        }
      }
    }
    lappend placed_labels [list $x $y $half_width]
    add_label -position [list [expr {$x / $dbu}] [expr {$y / double($dbu)}]] -anchor center \
      -color $colour -size $label_size $label
  }

  # Colour each pin by the unit behind it
  # The search passes through the port, hold and clock buffers, which belong to no unit, and the pin takes the unit
  # that most of the first named or attributed cells belong to.
  proc pin_unit {net} {
    set count {}
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets] && ![dict size $count]} {
      set next {}
      foreach near $nets {
        foreach iterm [$near getITerms] {
          set inst [$iterm getInst]
          if {[dict exists $::unit_of [$inst getName]]} {
            dict incr count [dict get $::unit_of [$inst getName]]
            continue
          }
          foreach other [$inst getITerms] {
            set far [$other getNet]
            if {$far eq "NULL" || [$far getSigType] ne "SIGNAL" || [dict exists $seen [$far getName]]} continue
            dict set seen [$far getName] 1
            lappend next $far
          }
        }
      }
      set nets $next
    }
    if {![dict size $count]} { return "" }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0
  }

  # Draw each pin as a mark 3 um deep and at least 0.6 um wide
  # The pins are 84 nm long and would not show at the scale of the picture. The shapes are added in this session only.
  # Pins without a unit, the clocks among them, stay hidden with their layers.
  set depth [expr {3 * $dbu}]
  set width [expr {round(0.6 * $dbu)}]
  set shown 0
  set hidden {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set group ""
    if {[$term getName] ni {clk csr_clk}} { set group [pin_unit $net] }
    if {$group eq ""} {
      lappend hidden [$term getName]
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
          set inward [expr {[$box xMin] <= [$die xMin] ? [$die xMin] + $depth : [$die xMax] - $depth}]
          set mark [list [expr {min($x, $inward)}] [expr {$y - $width / 2}] [expr {max($x, $inward)}] [expr {$y + $width / 2}]]
        } else {
          set inward [expr {[$box yMin] <= [$die yMin] ? [$die yMin] + $depth : [$die yMax] - $depth}]
          set mark [list [expr {$x - $width / 2}] [expr {min($y, $inward)}] [expr {$x + $width / 2}] [expr {max($y, $inward)}]]
        }
        odb::dbBox_create $pin [$box getTechLayer] {*}$mark
      }
    }
    # The selection takes a pattern, in which a bracket would start a set
    set pattern [string map {[ ? ] ?} [$term getName]]
    if {[select -type BTerm -name $pattern -highlight $group] != 1} { error "pattern $pattern picks other pins too" }
    incr shown
  }
  puts "picture: $shown pins shown, [llength $hidden] without a unit hidden: $hidden"

  # Show cells, macro outlines and pins without wires
  foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Nets/Reset "Nets/Tie off" Nets/Scan Nets/Analog
      Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/Placement
      "Instances/Physical/Fill cell" Layers/M4 Layers/M5 Layers/M6 Layers/M7} {
    gui::set_display_controls $control visible false
  }

  puts "picture: $::env(LAYOUT_PICTURE)"
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
  save_image -area $area -resolution $resolution $::env(LAYOUT_PICTURE)
} message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
