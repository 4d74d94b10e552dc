# Band floorplan: bank sites, keep-outs and pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
dict with ::bank_plan {}
set back $::env(BACK_CLEARANCE)
set strip $::env(DATA_STRIP)
set control $::env(CONTROL_CHANNEL)
set halo $::env(MACRO_HALO)

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The edge of the instance that a pin sits on
proc pin_edge {inst pin} {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gaps [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# A keep-out covers whole sites and rows, so that no legal cell overlaps it.
# Its area, clipped to the core, is returned.
proc keepout {x1 y1 x2 y2 {soft 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x1 [expr {max($x1, [$core xMin] / double([$block getDbUnitsPerMicron]))}]
  set x2 [expr {min($x2, [$core xMax] / double([$block getDbUnitsPerMicron]))}]
  set y1 [expr {max($y1, [$core yMin] / double([$block getDbUnitsPerMicron]))}]
  set y2 [expr {min($y2, [$core yMax] / double([$block getDbUnitsPerMicron]))}]
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} {
    return 0.0
  }
  set site [[lindex [$block getRows] 0] getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  set x1 [expr {[$core xMin] + ([dbu $x1] - [$core xMin]) / $width * $width}]
  set y1 [expr {[$core yMin] + ([dbu $y1] - [$core yMin]) / $height * $height}]
  set x2 [expr {[$core xMin] + ([dbu $x2] - [$core xMin] + $width - 1) / $width * $width}]
  set y2 [expr {[$core yMin] + ([dbu $y2] - [$core yMin] + $height - 1) / $height * $height}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} {
    $blockage setSoft
    return 0.0
  }
  set micron [$block getDbUnitsPerMicron]
  return [expr {double($x2 - $x1) * ($y2 - $y1) / $micron / $micron}]
}

proc extent {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Banks
# Each orientation is tried against the pins until the control and data
# edges face where the site wants them.
set banks {}
foreach site $sites {
  lassign $site name x y control_edge data_edge
  set inst [$block findInst $name]
  set placed 0
  foreach orient {R0 MX MY R180 R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    if {[pin_edge $inst clk0] eq $control_edge && [pin_edge $inst dout0\[0\]] eq $data_edge} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::error FLW 910 "No orientation of $name puts its control pins $control_edge and its data pins $data_edge."
  }
  # A turned bank's data pins are met4 stubs 0.38 um tall on an upright
  # edge, on the 0.68 um pitch of met3's tracks. The bank moves down by less
  # than a pitch to put every data pin's center on a met3 track, where the
  # pin escapes of the route stage (flow/pin_escape.tcl) step down to met3.
  if {$data_edge eq "east" || $data_edge eq "west"} {
    set grid [$block findTrackGrid [[$block getTech] findLayer met3]]
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set pin_box [[$inst findITerm dout0\[0\]] getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set off [expr {($center - $origin) % $pitch}]
    if {$off != 0} {
      $inst setLocation [dbu $x] [expr {[dbu $y] - $off}]
      utl::info FLW 912 [format "%s moved down %.3f um to put its data pins on met3 tracks." $name [expr {$off / double($micron)}]]
    }
  }
  $inst setPlacementStatus FIRM
  lappend banks $inst
}
lassign $banks north_west north_1 north_2 north_3 south_1 south_2 south_3 south_east

# Clearances
# The middle of each shared channel is kept out for the wires. The back
# clearances behind and beside the banks are open rows under soft
# blockages, so that global placement leaves them empty while the tie cells
# of the unused SRAM port and antenna diodes can sit by the pins that face
# them. As hard keep-outs they put those cells up to 700 um from their pins,
# and antenna repair after global routing could not legalize 15 diodes.
set kept 0.0
lassign [extent $north_west] left bottom right top
keepout $left $top $right $core_top 1
keepout $core_left $bottom $left $core_top 1
set north_y [lindex [extent $north_1] 1]
set kept [expr {$kept + [keepout [expr {$right + $strip}] $north_y [expr {[lindex [extent $north_1] 0] - $control}] $core_top]}]
foreach inst [list $north_1 $north_2 $north_3] {
  lassign [extent $inst] left bottom right top
  keepout $left $top $right $core_top 1
  keepout $right $bottom [expr {$right + $back}] $core_top 1
}
set south_top [lindex [extent $south_1] 3]
foreach inst [list $south_1 $south_2 $south_3] {
  lassign [extent $inst] left bottom right top
  keepout $left $core_bottom $right $bottom 1
  keepout [expr {$left - $back}] $core_bottom $left $top 1
}
lassign [extent $south_east] left bottom right top
keepout $left $core_bottom $right $bottom 1
keepout $right $core_bottom $core_right $top 1
set kept [expr {$kept + [keepout [expr {[lindex [extent $south_3] 2] + $control}] $core_bottom [expr {$left - $strip}] $south_top]}]

# Channels above and below the band
# Global placement keeps logic in the band, so that the channels hold only
# the pin buffers and their mouths stay open for the wires.
foreach {first second} [list $north_west $north_1 $north_1 $north_2 $north_2 $north_3] {
  keepout [lindex [extent $first] 2] $north_y [lindex [extent $second] 0] $core_top 1
}
foreach {first second} [list $south_1 $south_2 $south_2 $south_3 $south_3 $south_east] {
  keepout [lindex [extent $first] 2] $core_bottom [lindex [extent $second] 0] $south_top 1
}

# Data edge keep-outs
# What the rows leave beyond the free area wanted is kept out along the
# band's data edges, behind a strip of buffer rows. The wires that leave the
# pins cross it.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set bank_area 0.0
foreach inst $banks {
  lassign [extent $inst] left bottom right top
  set bank_area [expr {$bank_area + ($right - $left + 2 * $halo) * ($top - $bottom + 2 * $halo)}]
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $bank_area - $kept}]
set upright [list $north_1 $north_2 $north_3 $south_1 $south_2 $south_3]
set depth 0.0
foreach inst $upright {
  lassign [extent $inst] left bottom right top
  set depth [expr {$depth + $right - $left}]
}
set depth [expr {max(0.0, ($free_area - $free_wanted) / $depth)}]
set depth [expr {floor($depth / $row_height) * $row_height}]
foreach inst $upright {
  lassign [extent $inst] left bottom right top
  if {$depth < $row_height} {
    break
  }
  if {$bottom > ($core_bottom + $core_top) / 2} {
    keepout $left [expr {$bottom - $halo - $strip - $depth}] $right [expr {$bottom - $halo - $strip}]
  } else {
    keepout $left [expr {$top + $halo + $strip}] $right [expr {$top + $halo + $strip + $depth}]
  }
}
utl::info FLW 911 [format "Free area %.0f um2 before the data edge keep-outs, %.0f um2 wanted: keep-outs %.2f um deep." \
  $free_area $free_wanted $depth]

# Pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc pin_region {edge names low high} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $low $high]
}

# The input stream enters the band's west end under NW, the output stream
# leaves its east end above SE. With 133 input pins in about 179 um, pins
# take adjacent met3 tracks.
set west_low $south_top
set west_high [lindex [extent $north_west] 1]
set east_low [lindex [extent $south_east] 3]
set east_high $north_y
pin_region left [port_names {s_axis_*}] [expr {$west_low + 2}] [expr {$west_high - 2}]
pin_region right [port_names {m_axis_* clk_lnk rst_lnk_n}] [expr {$east_low + 2}] [expr {$east_high - 24}]
pin_region right [port_names {rst_smp_n test_mode scan_en}] [expr {$east_high - 22}] [expr {$east_high - 2}]

# The clock generator's wire arrives at the northeast corner. The clocks run
# from there down N3's back clearance to their root cells at the band.
pin_region right [port_names {clk_smp scan_clk}] [expr {$core_top - 12}] [expr {$core_top - 2}]

# Scan ports
# They start at the north openings nearest eight equal slices of the die.
# Scan stitching moves each pair next to its chain once the flops are placed.
set openings [list $core_left]
foreach inst [list $north_west $north_1 $north_2 $north_3] {
  lassign [extent $inst] left bottom right top
  lappend openings [expr {$left - $halo}] [expr {$right + $halo}]
}
lappend openings $core_right
set openings [lrange $openings 2 end]
set chains $::env(SCAN_CHAINS)
set slice [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set center [expr {$core_left + ($chain + 0.5) * $slice}]
  set best ""
  foreach {low high} $openings {
    set near [expr {min(max($center, $low + 4), $high - 4)}]
    if {$best eq "" || abs($near - $center) < abs([lindex $best 0] - $center)} {
      set best [list $near $low $high]
    }
  }
  lassign $best near low high
  pin_region top [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {max($low + 2, $near - 10)}] [expr {min($high - 2, $near + 10)}]
}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks

# The place stage runs the pin placer again. With the pins fixed and no
# constraints left it moves none of them.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
clear_io_pin_constraints
