# Netlist edits of a functional ECO

# New cells, nets and flops, and the nets whose pins changed
# New cells are named eco_*, and new flops take the register names of the changed RTL, as synthesis names them.
set eco_cells {}
set eco_nets {}
set eco_rewired {}
set eco_flops {}

proc eco_block {} { ord::get_db_block }

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# Instance of a register, by its RTL name
proc eco_register {name} {
  if {![info exists ::eco_register_names]} {
    foreach inst [[eco_block] getInsts] {
      dict lappend ::eco_register_names [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
  }
  if {![dict exists $::eco_register_names $name] || [llength [dict get $::eco_register_names $name]] != 1} {
    error "eco: register $name is not one instance"
  }
  return [lindex [dict get $::eco_register_names $name] 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [eco_block] $name]
  lappend ::eco_nets $net
  return $net
}

# Connect a pin, and note the existing net that it leaves and the one that it joins
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_rewired $old
  }
  $iterm connect $net
  lappend ::eco_rewired $net
}

# New cell with its pins on the given nets, and a new net on its output
proc eco_cell {name master pins} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create [eco_block] $lib_cell $name]
  dict for {pin net} $pins { eco_connect $inst $pin $net }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      set net [eco_new_net [regsub {^(eco_)?} [regsub -all {\W+} [string map {\\ {}} [lindex [split $name \$] 0]] _] eco_]_out]
      $iterm connect $net
    }
  }
  lappend ::eco_cells $inst
  return $inst
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "eco: [$inst getName] has no output"
}

# Gate that drives a data pin, past the hold and port buffers in front of it
proc eco_data_gate {inst pin} {
  set net [eco_pin_net $inst $pin]
  while 1 {
    set gate [[eco_driver $net] getInst]
    if {![regexp {^(HB\dxp67|BUFx)} [[$gate getMaster] getName]]} { return $gate }
    set net [eco_pin_net $gate A]
  }
}

# Gate in a cone, from its last gate back, with an input on a net
proc eco_gate_on {gate net} {
  set queue [list $gate]
  while {[llength $queue]} {
    set queue [lassign $queue gate]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq $net} { return $gate }
      set driver [eco_driver [$iterm getNet]]
      if {$driver ne "NULL" && ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        lappend queue [$driver getInst]
      }
    }
  }
  error "eco: no gate on [$net getName] in the cone"
}

# Whether a port lies in the fan-in of a net, up to registers and ports
proc eco_cone_reaches {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [string match SDF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  return 0
}

# Inverters on a net
proc eco_inverters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A" && [string match INV* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Copy of a gate for another bit
# Each input on an old register's QN, or on an inverter of it, goes to the new register's QN or to a new
# inverter of that; nets named in the map are replaced; every other input stays on its net.
proc eco_clone {template name registers map} {
  set pins {}
  foreach iterm [$template getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set target $net
    if {[dict exists $map [$net getName]]} {
      set target [dict get $map [$net getName]]
    }
    dict for {old new} $registers {
      set old_qn [eco_pin_net $old QN]
      if {$net eq $old_qn} { set target [eco_pin_net $new QN] }
      set driver [eco_driver $net]
      if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]
          && [eco_pin_net [$driver getInst] A] eq $old_qn} {
        set target [eco_true_net $new]
      }
    }
    dict set pins $pin $target
  }
  return [eco_cell $name [[$template getMaster] getName] $pins]
}

# Net with a new register's value, from an inverter on its QN
proc eco_true_net {register} {
  set name eco_[regsub -all {\W+} [string map {\\ {}} [lindex [split [$register getName] \$] 0]] _]_value
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [eco_cell $name INVx1_ASAP7_75t_R [list A [eco_pin_net $register QN]]]
  }
  return [eco_output $inst]
}

# New scan flop beside a sibling: its clock and scan enable, and a place in its chain just ahead of it
# The database keeps the brackets of a register's name escaped, as the start's flops have them.
proc eco_flop {name sibling} {
  set master [[$sibling getMaster] getName]
  set flop [eco_cell [string map {\[ \\[ \] \\]} $name] $master [list CLK [eco_pin_net $sibling CLK] SE [eco_pin_net $sibling SE] \
    SI [eco_pin_net $sibling SI]]]
  eco_connect $sibling SI [eco_pin_net $flop QN]
  lappend ::eco_flops [list $flop $sibling]
  return $flop
}

# Gate in front of a pin, which takes the pin's old net on its input named through
proc eco_insert {inst pin name master pins through} {
  set gate [eco_cell $name $master [dict merge $pins [list $through [eco_pin_net $inst $pin]]]]
  eco_connect $inst $pin [eco_output $gate]
  return $gate
}

# Net of a polarity in the buffer tree of a register's QN, nearest to a place
proc eco_nearest_polarity {register inverted x y} {
  set best ""
  set best_distance Inf
  set queue [list [list [eco_pin_net $register QN] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {$parity == $inverted} {
      set driver [[eco_driver $net] getInst]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} { lappend queue [list [eco_output $inst] $parity] }
      if {[string match INV* $master]} { lappend queue [list [eco_output $inst] [expr {!$parity}]] }
    }
  }
  if {$best eq ""} { error "eco: no net of that polarity behind [$register getName]" }
  return $best
}

# Gates of a metal-only change on the spare cells of the start
# A gate names its spare kind, its inputs (a pin to a net or to another gate's name) and the pins that it drives.
# eco_bind_spares then gives each gate the free spare of its kind nearest the mean of its pins, in a few passes
# so that gates on each other's nets follow one another, and makes the connections. The spare's unused inputs stay
# on its tie net.
set eco_spare_gates {}
set eco_spares {}

proc eco_spare {name kind inputs loads} {
  dict set ::eco_spare_gates $name [list $kind $inputs $loads]
}

proc eco_spare_list {} {
  if {[info exists ::eco_spare_places]} { return $::eco_spare_places }
  if {![info exists ::env(ECO_SPARES)] || ![file exists $::env(ECO_SPARES)]} { error "eco: no spare list (ECO_SPARES)" }
  set channel [open $::env(ECO_SPARES)]
  set ::eco_spare_places {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line] || [string match name,* $line]} continue
    lassign [split $line ,] name group kind master x y
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: spare $name is not a $master in the start" }
    dict set ::eco_spare_places $name [list $kind $group $inst]
  }
  close $channel
  return $::eco_spare_places
}

proc eco_pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc eco_spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

proc eco_bind_spares {} {
  set spares [eco_spare_list]
  set chosen {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set taken {}
    dict for {name gate} $::eco_spare_gates {
      lassign $gate kind inputs loads
      set places {}
      dict for {pin source} $inputs {
        if {[dict exists $::eco_spare_gates $source]} {
          if {[dict exists $chosen $source]} { lappend places [eco_pin_place [eco_spare_output [dict get $chosen $source]]] }
        } else {
          set driver [eco_driver $source]
          if {$driver eq "NULL"} { error "eco: net [$source getName] has no driver" }
          lappend places [eco_pin_place $driver]
        }
      }
      foreach {inst pin} $loads { lappend places [eco_pin_place [$inst findITerm $pin]] }
      dict for {other other_gate} $::eco_spare_gates {
        dict for {pin source} [lindex $other_gate 1] {
          if {$source eq $name && [dict exists $chosen $other]} {
            lappend places [eco_pin_place [[dict get $chosen $other] findITerm $pin]]
          }
        }
      }
      set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
      set best NULL
      set best_distance Inf
      dict for {spare entry} $spares {
        lassign $entry spare_kind group inst
        if {$spare_kind ne $kind || [dict exists $taken $spare]} continue
        lassign [eco_pin_place [eco_spare_output $inst]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} { error "eco: no free spare $kind for $name" }
      dict set taken [$best getName] 1
      dict set chosen $name $best
      dict set ::eco_spare_targets $name [list $x $y $best_distance]
    }
  }

  # Connect each gate's inputs and its output net
  dict for {name gate} $::eco_spare_gates {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    set net [eco_new_net eco_$name]
    set output [eco_spare_output $inst]
    $output connect $net
    dict set ::eco_spare_nets $name $net
    lappend ::eco_spares [list $inst $name]
  }
  dict for {name gate} $::eco_spare_gates {
    lassign $gate kind inputs loads
    set inst [dict get $chosen $name]
    dict for {pin source} $inputs {
      if {[dict exists $::eco_spare_gates $source]} { set source [dict get $::eco_spare_nets $source] }
      set tie [[$inst findITerm $pin] getNet]
      if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
      eco_connect $inst $pin $source
      if {$tie ne "NULL"} { $tie setDoNotTouch 1 }
    }
    foreach {load pin} $loads { eco_connect $load $pin [dict get $::eco_spare_nets $name] }
  }
  foreach pair $::eco_spares { [lindex $pair 0] setDoNotTouch 1 }
}
