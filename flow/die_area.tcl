# Die size and bank sites, from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]

# Cell area, before and after the scan swap
set logic_area 0.0
set scan_area 0.0
set flop_count 0
set west_flops 0
set east_flops 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set logic_area [expr {$logic_area + $area}]
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$twin eq "NULL" || ![regexp {__e?df} [$master getName]]} {
    continue
  }
  incr flop_count
  foreach {pattern counter} [list $::env(WEST_STRIP_CELLS) west_flops $::env(EAST_COLUMN_CELLS) east_flops] {
    foreach glob $pattern {
      if {[string match $glob [$inst getName]]} {
        incr $counter
        break
      }
    }
  }
  if {![string match *sync_stage1* [$inst getName]]} {
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($micron * $micron)}]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 901 "Expected 8 SRAM banks, found [llength $banks]."
}
# Placement adds port and repair buffers and upsizes cells. The allowance is
# the growth measured on a placed run, so that 46% holds after placement.
set placed_area [expr {($logic_area + $scan_area) * (1.0 + $::env(REPAIR_ALLOWANCE))}]

# Taps take a fixed share of every row
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap getWidth] / double($micron) / (2.0 * $::env(TAP_DISTANCE))}]
set free_area [expr {$placed_area / ($utilization - $tap_share)}]

# Grids
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($micron)}]
set site_width [expr {[$site getWidth] / double($micron)}]
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Fixed sizes
set master [[lindex $banks 0] getMaster]
set long [expr {[$master getWidth] / double($micron)}]
set short [expr {[$master getHeight] / double($micron)}]
set control $::env(CONTROL_CHANNEL)
set data $::env(DATA_CHANNEL)
set end_channel $::env(END_CHANNEL)
set strip $::env(DATA_STRIP)
set back $::env(BACK_CLEARANCE)
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set north_row [expr {3 * ($control + $long + $back)}]
set south_row [expr {$back + 5 * $short + 2 * $data + $end_channel + 2 * $back}]

# Area that banks, keep-outs and halos take
# Above each north bank and below each south bank lies its back clearance,
# and beside them the back clearances and the middle of each data channel.
proc taken_area {north_clearance south_clearance} {
  upvar long long short short back back data data end_channel end_channel strip strip halo halo
  set south_height [expr {$long + $south_clearance}]
  set banks [expr {8 * $long * $short}]
  set north [expr {3 * $long * $north_clearance + 3 * $back * ($short + $north_clearance)}]
  set south [expr {5 * ($short + $strip) * $south_clearance \
    + (3 * $back + 2 * ($data - 2 * $strip) + $end_channel - $strip) * $south_height}]
  set halos [expr {8 * ($long + $short) * $halo}]
  return [expr {$banks + $north + $south + $halos}]
}

# Vertical plan
# The router wants each bank's top edge about 0.8 um above a multiple of
# 6.9 um, so each bank row moves a little further from the core edge than
# its back clearance, to the nearest such place.
set core_left [snap_up $margin $site_width]
set core_bottom [snap_up $margin $row_height]
set south_top [expr {0.8 + 6.9 * ceil(($core_bottom + $back + $long - 0.8) / 6.9)}]
set south_y [expr {$south_top - $long}]

set aspect $::env(DIE_ASPECT)
set linear [expr {2 * $core_left * ($aspect - 1)}]
set wanted [expr {$free_area + [taken_area $back $back]}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $wanted)) / (2 * $aspect)}]
set core_top [snap_up [expr {$core_bottom + $core_height}] $row_height]
set core_height [expr {$core_top - $core_bottom}]
set north_top [expr {0.8 + 6.9 * floor(($core_top - $back - 0.8) / 6.9)}]
set north_y [expr {$north_top - $short}]
set spine [expr {$north_y - $south_top}]

# Outline
# The 2:1 outline fixes the core height up to the spine. The width then makes
# the free area hold the cells, their scan twins and the taps at
# TARGET_UTILIZATION, and what the south row leaves of it goes to the west
# strip, sized for the ingest, and to the east column.
set wanted [expr {$free_area + [taken_area [expr {$core_top - $north_top}] [expr {$south_y - $core_bottom}]]}]
set core_width [snap_up [expr {$wanted / $core_height}] $site_width]
set core_right [expr {$core_left + $core_width}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]

# West strip for the ingest, east column for the rest
set west_share [expr {$flop_count ? double($west_flops) / $flop_count : 0.0}]
set east_share [expr {$flop_count ? double($east_flops) / $flop_count : 0.0}]
set west_width [snap_up [expr {max($::env(MIN_WEST_STRIP), $west_share * $free_area / $core_height)}] $site_width]
set east_width [expr {$core_width - $west_width - $south_row}]
if {$spine < $::env(MIN_SPINE) || $east_width < $::env(MIN_WEST_STRIP)} {
  utl::error FLW 902 [format "Cell area %.0f um2 is too small for two bank rows at %s%%: spine %.1f um, east column %.1f um." \
    $placed_area $::env(TARGET_UTILIZATION) $spine $east_width]
}

utl::info FLW 901 [format "Cells %.0f um2, scan swap %.0f um2, taps %.1f%% of rows: %.0f um2 of free area wanted." \
  $logic_area $scan_area [expr {100 * $tap_share}] $free_area]
utl::info FLW 902 [format "Die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um." $die_width $die_height \
  [expr {$die_width / $die_height}] $core_width $core_height]
utl::info FLW 903 [format "West strip %.2f um, spine %.2f um, east column %.2f um." $west_width $spine $east_width]
set spine_area [expr {$spine * ($core_width - $west_width - $east_width) + ($south_row - $north_row) * ($core_top - $north_y)}]
utl::info FLW 904 [format "Expected utilization: west strip %.0f%%, spine %.0f%%, east column %.0f%%." \
  [expr {100 * ($west_share * $placed_area / ($west_width * $core_height) + $tap_share)}] \
  [expr {100 * ((1 - $west_share - $east_share) * $placed_area / $spine_area + $tap_share)}] \
  [expr {100 * ($east_share * $placed_area / ($east_width * $core_height) + $tap_share)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# Bank sites, west to east: banks 0 to 2 north, 3 to 7 south
set names [lsort -dictionary [lmap inst $banks {$inst getName}]]
set sites {}
set x [snap_up [expr {$core_left + $west_width + $control}] $site_width]
foreach name [lrange $names 0 2] {
  lappend sites [list $name $x $north_y west south]
  set x [snap_up [expr {$x + $long + $back + $control}] $site_width]
}
set x [snap_up [expr {$core_left + $west_width + $back}] $site_width]
foreach name [lrange $names 3 7] data_edge {east west east west east} {
  lappend sites [list $name $x $south_y north $data_edge]
  set gap [expr {$data_edge eq "east" ? $data : $back}]
  set x [snap_up [expr {$x + $short + $gap}] $site_width]
}
set ::bank_plan [dict create sites $sites west_width $west_width \
  south_top $south_top north_y $north_y]
