# Power grid: met1 rails, met4 straps over the logic, met5 straps across the die

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Ring straps of the turned banks
# A turned bank's met4 ring sides run east-west like the met5 straps, so no
# regular strap is sure to land on them. We lay one strap over the ground
# side at the south end of every turned bank and one over the power side at
# the north end, across the south row, and cut the regular straps that would
# come too close. The met4 straps in the channels tie them to the grid. A
# power strap beside a ground strap on the same end, 1.8 um away, is dropped
# by pdngen, so each end gets one net.
proc ring_side {inst pin pick} {
  set centers {}
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
      lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [tcl::mathfunc::$pick {*}$centers]
}

set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned $inst
  }
}
set ground_side [ring_side [lindex $turned 0] vssd1 min]
set power_side [ring_side [lindex $turned 0] vccd1 max]
set row_left [expr {[tcl::mathfunc::min {*}[lmap inst $turned {[$inst getBBox] xMin}]] - $::env(BACK_CLEARANCE) * $micron}]
set row_right [expr {[tcl::mathfunc::max {*}[lmap inst $turned {[$inst getBBox] xMax}]] + $::env(END_CHANNEL) * $micron}]
set reach [expr {round(2.4 * $micron)}]

proc met5_bands {x1 x2 centers reach} {
  set met5 [[[ord::get_db] getTech] findLayer met5]
  set obstructions {}
  foreach center $centers {
    lappend obstructions [odb::dbObstruction_create [ord::get_db_block] $met5 \
      $x1 [expr {$center - $reach}] $x2 [expr {$center + $reach}]]
  }
  return $obstructions
}

# Regular grid, cut over the south row where the ring straps go
set cuts [met5_bands $row_left $row_right [list $ground_side $power_side] $reach]

# The strip between an upright bank and the core edge behind it is a
# keep-out 10 to 17 um tall, less than the met5 pitch, so a met4 strap piece
# there may find no met5 strap of its net. The strip gets no met4 straps, and
# its rails are fed from the channels beside it.
set met4 [[[ord::get_db] getTech] findLayer met4]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R0 R180 MX MY}} {
    set box [$inst getBBox]
    if {[$box yMin] > $core_middle} {
      set low [$box yMax]
      set high [$core yMax]
    } else {
      set low [$core yMin]
      set high [$box yMin]
    }
    lappend cuts [odb::dbObstruction_create $block $met4 [expr {[$box xMin] - $halo}] $low \
      [expr {[$box xMax] + $halo}] $high]
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name upright_banks -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -default -grid_over_boundary
add_pdn_connect -grid upright_banks -layers {met4 met5}
pdngen
foreach obstruction $cuts {
  odb::dbObstruction_destroy $obstruction
}

# Ring straps, kept to the south row
set cuts [concat \
  [met5_bands [$core xMin] $row_left [list $ground_side $power_side] $reach] \
  [met5_bands $row_right [$core xMax] [list $ground_side $power_side] $reach]]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set height [expr {([$core yMax] - [$core yMin]) / double($micron)}]
foreach {grid net side} [list ground_ring VSS $ground_side power_ring VDD $power_side] {
  define_pdn_grid -name $grid -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer met5 -width 1.6 -nets $net -number_of_straps 1 -pitch $height \
    -offset [expr {($side - [$core yMin]) / double($micron)}]
  add_pdn_connect -grid $grid -layers {met4 met5}
}
define_pdn_grid -name turned_banks -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -default -grid_over_boundary
add_pdn_connect -grid turned_banks -layers {met4 met5}
pdngen
foreach obstruction $cuts {
  odb::dbObstruction_destroy $obstruction
}

# The flow calls pdngen once more after this script. With the definitions
# cleared it adds nothing.
pdngen -reset
