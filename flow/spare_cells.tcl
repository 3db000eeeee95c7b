# Spare cells

# Cells of one group in the order that they are laid, with their names
proc spare_group_cells {group} {
  set cells {}
  set next {}
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $next $kind]} { dict set next $kind 0 }
      lappend cells [list spare_${group}_${kind}_[dict get $next $kind] $master]
      dict incr next $kind
    }
  }
  set pins 0
  foreach cell $cells { incr pins [llength [spare_input_pins [lindex $cell 1]]] }
  set ties [expr {int(ceil($pins / double($::spare_tie_fanout)))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list spare_${group}_tie_$index $::spare_tie_master]
  }
  return $cells
}

proc spare_input_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "spare cells: no master $master_name" }
  lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }
}

proc spare_group_area {} {
  set area 0.0
  foreach cell [spare_group_cells G] {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}


# Columns and rows of the grid over a core
# Each grid cell is at most a pitch square, so a group at its centre reaches every point of it within half its
# diagonal. The grid is laid for spare_grid_reach, below the spare_reach that every cell must meet, because macros
# and keep-outs push some groups off their cells' centres.
proc spare_grid {width height} {
  set pitch [expr {$::spare_grid_reach * sqrt(2.0)}]
  list [expr {int(ceil($width / $pitch))}] [expr {int(ceil($height / $pitch))}]
}

# Spare area of the plan for the cell and macro area, in um2
# The core is sized as the floorplan sizes it, once without the spares and once with them. The plan counts a
# group in every grid cell and spare_channel_groups in each data channel, so it is an upper bound on the groups
# that find room beside the macros.
proc spare_plan_area {cell_area macro_area} {
  set group_area [spare_group_area]
  set spare_area 0.0
  set channel_groups [expr {$::spare_channel_groups * 2}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $spare_area + $macro_area) / $::target_utilization}]
    set height [expr {sqrt($core_area * $::aspect_ratio)}]
    lassign [spare_grid [expr {$height / $::aspect_ratio}] $height] columns rows
    set spare_area [expr {($columns * $rows + $channel_groups) * $group_area}]
  }
  set groups [expr {$columns * $rows + $channel_groups}]
  set cells [expr {$groups * [llength [spare_group_cells G]]}]
  note [format "spare_plan groups %d (%d by %d and %d in the channels) cells %d area_um2 %.1f" $groups $columns \
    $rows $channel_groups $cells $spare_area]
  return $spare_area
}

# Blocked spans of each row height, from placed cells, macros with their halo, and blockages, each grown by a margin
# With blockages 0, the blockages are left out.
proc spare_blocked_spans {margin {blockages 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(($::macro_halo + $margin) * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  if {$blockages} {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {[dict exists $spans $y]} continue
    set top [[$row getBBox] yMax]
    set list {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $top && $y1 > $y} { lappend list [list $x0 $x1] }
    }
    dict set spans $y $list
  }
  return $spans
}

# Whether a span of a row is on one row segment and clear of every blocked span
proc spare_span_free {segments spans y x0 x1} {
  if {![dict exists $segments $y]} { return 0 }
  set inside 0
  foreach segment [dict get $segments $y] {
    lassign $segment from to
    if {$from <= $x0 && $to >= $x1} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  foreach span [dict get $spans $y] {
    lassign $span from to
    if {$from < $x1 && $to > $x0} { return 0 }
  }
  return 1
}

# Whether a group's rows from (x, y) are all free
proc spare_group_free {segments spans x y width row_height} {
  for {set line 0} {$line < $::spare_rows} {incr line} {
    if {![spare_span_free $segments $spans [expr {$y + $line * $row_height}] $x [expr {$x + $width}]]} { return 0 }
  }
  return 1
}

# Share a group's cells over its rows, widest first into the row with the least width
proc spare_rows_of {cells} {
  set widths {}
  foreach cell $cells {
    lappend widths [list [[[ord::get_db] findMaster [lindex $cell 1]] getWidth] $cell]
  }
  set rows [lrepeat $::spare_rows {}]
  set used [lrepeat $::spare_rows 0]
  foreach entry [lsort -integer -decreasing -index 0 $widths] {
    set least 0
    for {set row 1} {$row < $::spare_rows} {incr row} {
      if {[lindex $used $row] < [lindex $used $least]} { set least $row }
    }
    lset rows $least [concat [lindex $rows $least] [list [lindex $entry 1]]]
    lset used $least [expr {[lindex $used $least] + [lindex $entry 0]}]
  }
  list $rows [tcl::mathfunc::max {*}$used]
}

# Row-site places of a group whose middle lies in a window, nearest to (centre_x, centre_y) first
proc spare_candidates {segments site_width width height x_low x_high y_low y_high centre_x centre_y} {
  set candidates {}
  foreach y [dict keys $segments] {
    if {$y + $height / 2.0 < $y_low || $y + $height / 2.0 >= $y_high} continue
    set origin [lindex [dict get $segments $y] 0 2]
    set first [expr {$origin + (($x_low - $width / 2 - $origin) / $site_width) * $site_width}]
    for {set x $first} {$x + $width / 2.0 < $x_high} {incr x [expr {$::spare_search_sites * $site_width}]} {
      if {$x + $width / 2.0 < $x_low} continue
      lappend candidates [list [expr {hypot($x + $width / 2.0 - $centre_x, $y + $height / 2.0 - $centre_y)}] $x $y]
    }
  }
  lsort -real -index 0 $candidates
}

# Lay a group's cells from (x, y), tie their inputs, and keep the repairs off them; returns the cell count and area
proc spare_lay_group {group cells group_rows x y width orients spans_name} {
  upvar $spans_name spans
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set area 0.0
  set count 0

  # Lay the cells from the west end of each row, in the row's orientation
  for {set line 0} {$line < $::spare_rows} {incr line} {
    set row_y [expr {$y + $line * $row_height}]
    set at $x
    foreach cell [lindex $group_rows $line] {
      lassign $cell name master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $orients $row_y]
      $inst setLocation $at $row_y
      $inst setPlacementStatus FIRM
      incr at [$master getWidth]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      incr count
    }
    dict set spans $row_y [concat [dict get $spans $row_y] [list [list $x [expr {$x + $width}]]]]
  }

  # Tie every input low, a tie cell to at most spare_tie_fanout pins
  set ties [lmap cell $cells { if {[lindex $cell 1] ne $::spare_tie_master} continue; lindex $cell 0 }]
  set tie_index 0
  set load 0
  foreach cell $cells {
    lassign $cell name master_name
    if {$master_name eq $::spare_tie_master} continue
    set inst [$block findInst $name]
    foreach pin [spare_input_pins $master_name] {
      if {$load == 0} {
        set tie [$block findInst [lindex $ties $tie_index]]
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm $::spare_tie_pin] connect $net
      }
      [$inst findITerm $pin] connect $net
      if {[incr load] == $::spare_tie_fanout} {
        set load 0
        incr tie_index
      }
    }
  }

  # Keep the repairs off the cells and their tie nets
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
  list $count $area
}

# Insert the groups, one near each grid cell that has room for it, and spare_channel_groups in each data channel
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Find the row segments, with their orientation, and what blocks them
  set segments {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set spans [spare_blocked_spans $::spare_keepout]

  lassign [spare_grid [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] columns rows
  set pitch [expr {$::spare_grid_reach * sqrt(2.0)}]
  set cell_width [expr {[$core dx] / double($columns)}]
  set cell_height [expr {[$core dy] / double($rows)}]
  note [format "spare_grid %d by %d cell_um %.2f %.2f reach_um %.2f" $columns $rows [expr {$cell_width / $dbu}] \
    [expr {$cell_height / $dbu}] [expr {hypot($cell_width, $cell_height) / 2 / $dbu}]]

  set placed {}
  set skipped {}
  set spare_area 0.0
  set spare_count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set group G${row}_$column
      set cells [spare_group_cells $group]
      lassign [spare_rows_of $cells] group_rows width
      set height [expr {$::spare_rows * $row_height}]
      set centre_x [expr {[$core xMin] + ($column + 0.5) * $cell_width}]
      set centre_y [expr {[$core yMin] + ($row + 0.5) * $cell_height}]

      # Try the places nearest the grid cell's centre first
      # Where macros fill the cell, the group may stand up to spare_search_beyond of a cell outside it. A place
      # within half a pitch of another group adds little reach, so it is passed over.
      set found {}
      foreach candidate [spare_candidates $segments $site_width $width $height \
          [expr {round($centre_x - (0.5 + $::spare_search_beyond) * $cell_width)}] \
          [expr {round($centre_x + (0.5 + $::spare_search_beyond) * $cell_width)}] \
          [expr {round($centre_y - (0.5 + $::spare_search_beyond) * $cell_height)}] \
          [expr {round($centre_y + (0.5 + $::spare_search_beyond) * $cell_height)}] $centre_x $centre_y] {
        lassign $candidate distance x y
        set middle_x [expr {($x + $width / 2.0) / $dbu}]
        set middle_y [expr {($y + $height / 2.0) / $dbu}]
        set free 1
        foreach other $placed {
          if {hypot([lindex $other 1] - $middle_x, [lindex $other 2] - $middle_y) < $pitch / 2} { set free 0; break }
        }
        if {$free && [spare_group_free $segments $spans $x $y $width $row_height]} { set found [list $x $y]; break }
      }
      if {![llength $found]} {
        lappend skipped $group
        continue
      }
      lassign $found x y
      lassign [spare_lay_group $group $cells $group_rows $x $y $width $orients spans] count area
      incr spare_count $count
      set spare_area [expr {$spare_area + $area}]
      lappend placed [list $group [expr {($x + $width / 2.0) / $dbu}] [expr {($y + $height / 2.0) / $dbu}]]
    }
  }

  # The data channels are blocked to the placer, but repair and hold buffers at the memory pins stand in them.
  # Groups at equal steps up each channel's middle reach them; they keep spare_keepout clear of the macro halos
  # and take no routing but their tie nets.
  set channel_spans [spare_blocked_spans $::spare_keepout 0]
  set index 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set step 0} {$step < $::spare_channel_groups} {incr step} {
      set group C${index}_$step
      set cells [spare_group_cells $group]
      lassign [spare_rows_of $cells] group_rows width
      set height [expr {$::spare_rows * $row_height}]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set centre_y [expr {[$box yMin] + ($step + 0.5) * [$box dy] / double($::spare_channel_groups)}]
      set found {}
      foreach candidate [spare_candidates $segments $site_width $width $height [$box xMin] [$box xMax] \
          [$box yMin] [$box yMax] $centre_x $centre_y] {
        lassign $candidate distance x y
        if {[spare_group_free $segments $channel_spans $x $y $width $row_height]} { set found [list $x $y]; break }
      }
      if {![llength $found]} {
        lappend skipped $group
        continue
      }
      lassign $found x y
      lassign [spare_lay_group $group $cells $group_rows $x $y $width $orients channel_spans] count area
      # The grid's spans must see the channel group too
      for {set line 0} {$line < $::spare_rows} {incr line} {
        set row_y [expr {$y + $line * $row_height}]
        dict set spans $row_y [concat [dict get $spans $row_y] [list [list $x [expr {$x + $width}]]]]
      }
      incr spare_count $count
      set spare_area [expr {$spare_area + $area}]
      lappend placed [list $group [expr {($x + $width / 2.0) / $dbu}] [expr {($y + $height / 2.0) / $dbu}]]
    }
    incr index
  }

  note [format "spare_groups %d of %d skipped %s" [llength $placed] \
    [expr {$columns * $rows + $::spare_channel_groups * [llength [$block getBlockages]]}] \
    [expr {[llength $skipped] ? [join $skipped ,] : "none"}]]
  note [format "spare_cells %d" $spare_count]
  note [format "spare_area_um2 %.1f" $spare_area]
  note_spare_reach $placed $segments [spare_blocked_spans 0 0]
  write_spare_list [file join $::build_dir 1_floorplan.spares.csv]
}

# Note the farthest free row site from its nearest group, outside the blockages and inside them
# Sites are sampled every spare_sample um on every row, outside macros and halos, so standard cells placed later
# lie no farther from a group than this.
proc note_spare_reach {groups segments spans} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set step [expr {round($::spare_sample * $dbu)}]
  set worst {outside 0.0 inside 0.0}
  set worst_at {outside {} inside {}}
  dict for {y list} $segments {
    foreach segment $list {
      lassign $segment from to
      for {set x $from} {$x < $to} {incr x $step} {
        set blocked 0
        foreach span [dict get $spans $y] {
          if {[lindex $span 0] <= $x && [lindex $span 1] > $x} { set blocked 1; break }
        }
        if {$blocked} continue
        set where outside
        foreach box $boxes {
          if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} { set where inside; break }
        }
        set px [expr {double($x) / $dbu}]
        set py [expr {double($y) / $dbu}]
        set nearest Inf
        foreach group $groups {
          set distance [expr {hypot([lindex $group 1] - $px, [lindex $group 2] - $py)}]
          if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [dict get $worst $where]} {
          dict set worst $where $nearest
          dict set worst_at $where [list $px $py]
        }
      }
    }
  }
  foreach where {outside inside} {
    note [format "spare_reach_um %s %.2f at %.2f %.2f" $where [dict get $worst $where] {*}[dict get $worst_at $where]]
  }
}

# Write each spare cell with its group, kind, master and place
proc write_spare_list {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file w]
  puts $channel "# Generated by flow/spare_cells.tcl in the floorplan stage"
  puts $channel "name,group,kind,master,x_um,y_um,orient"
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([GC][0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} continue
    lassign [$inst getLocation] x y
    lappend lines [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name $group $kind [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  puts $channel [join [lsort -dictionary $lines] \n]
  close $channel
}
