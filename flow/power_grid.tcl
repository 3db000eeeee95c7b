# Power grid

source [file join [file dirname [info script]] load.tcl]

open_stage [file join $build_dir 2_scan.odb]
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules of the PDK, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grids
# Every macro has its supply on M4. The core M5 straps run on over the macros, and these grids drop the vias onto the macro pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Give the top straps a resistance
# The platform leaves M8 and M9 without one, which stops the grid analysis.
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }

foreach net {VDD VSS} {
  set errors [file join $build_dir 3_grid.$net.errors]
  file delete $errors
  if {[catch {check_power_grid -net $net -error_file $errors} message]} {
    error "power grid $net: $message"
  }
  note "grid_check $net clean"
}

# Count the macro supply pins that reach the grid
set unconnected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected]} { error "macro supply pins on no net: $unconnected" }

finish_stage 3_grid {odb def}
