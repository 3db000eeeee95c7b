# Clock gate cloning

# Split pins into a number of groups by location
# Each cut runs across the longer side of the group's box, and gives the two halves shares of the pins in
# proportion to the groups that they will hold.
proc split_by_location {iterms groups} {
  if {$groups <= 1} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set first [expr {$groups / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $groups))}]
  concat [split_by_location [lrange $sorted 0 $cut-1] $first] \
    [split_by_location [lrange $sorted $cut end] [expr {$groups - $first}]]
}

# Clone each clock gate over more than a set number of registers
# A gate over hundreds of flops sits above a deep branch, so the tree reaches it long before its flops and its
# enable loses that time. Each clone takes the flops of one area and is placed in their middle, so that its branch
# is short. The clones share the gate's clock, enable and test enable.
proc clone_clock_gates {limit} {
  set block [ord::get_db_block]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [string match $::spare_names [$inst getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set sinks [lmap iterm [$net getITerms] { if {$iterm eq $output} continue; set iterm }]
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    if {$groups < 2} continue
    incr gates
    set index 0
    foreach group [split_by_location $sinks $groups] {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master [$inst getName]_clone$index]
        set gate_net [odb::dbNet_create $block [$net getName]_clone$index]
        foreach term {CLK ENA SE} { [$gate findITerm $term] connect [[$inst findITerm $term] getNet] }
        [$gate findITerm GCLK] connect $gate_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $gate_net
        }
        $gate setDoNotTouch [$inst isDoNotTouch]
        incr clones
      }

      # Place the gate in the middle of its flops
      set xs {}
      set ys {}
      foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  note "clock_gates_cloned $gates clones $clones limit $limit"
}
