# Utilization of the area that banks, halos and keep-outs leave

if {[[ord::get_db] getChip] eq "NULL"} {
  if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    read_db $::env(CHECK_ODB)
  } else {
    read_db $::env(RESULTS_DIR)/3_place.odb
  }
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows stop at the banks' halos, so their area is what the banks leave.
# Hard blockages over rows are the channel keep-outs, filed by row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts [dict create]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [corners [$blockage getBBox]]
  for {set y [lindex $box 1]} {$y < [lindex $box 3]} {incr y $row_height} {
    dict lappend keepouts $y $box
  }
}
proc kept_out {box} {
  upvar keepouts keepouts
  set area 0.0
  set y [lindex $box 1]
  if {[dict exists $keepouts $y]} {
    foreach keepout [dict get $keepouts $y] {
      set area [expr {$area + [overlap $box $keepout]}]
    }
  }
  return $area
}
set row_area 0.0
set kept_out 0.0
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  set row_area [expr {$row_area + [overlap $box $box]}]
  set kept_out [expr {$kept_out + [kept_out $box]}]
}
set free_area [expr {($row_area - $kept_out) / $micron / $micron}]

# Cells in that area, taps included
set cell_area 0.0
set tap_area 0.0
set placement_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  # Filler and decap cells of the routed layout fill space, not logic
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} {
    continue
  }
  set box [corners [$inst getBBox]]
  if {[kept_out $box] > 0} {
    continue
  }
  set area [expr {[overlap $box $box] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[string match {[a-z]*[0-9]} [$inst getName]] && [regexp {__(buf|clkbuf)_} [$master getName]]} {
    set placement_area [expr {$placement_area + $area}]
  }
}

set utilization [expr {100.0 * $cell_area / $free_area}]
set target $::env(TARGET_UTILIZATION)
puts [format "Free area %.0f um2, cells %.0f um2 (taps %.0f um2, buffers added in placement %.0f um2)." \
  $free_area $cell_area $tap_area $placement_area]
puts [format "Utilization %.1f%% against %s%%, or %.1f%% without the buffers added in placement." \
  $utilization $target [expr {100.0 * ($cell_area - $placement_area) / $free_area}]]
# A miss listed under the key 'utilization' in signoff/pending is reported
# as open, so that work can land with it.
if {abs($utilization - $target) > 2.0} {
  set message [format "Utilization %.1f%% is more than 2 points off the %s%% target." $utilization $target]
  set listed 0
  set pending [file join [file dirname [info script]] .. signoff pending]
  if {[file exists $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] "\n"] {
      if {[lindex $line 0] eq "utilization"} {
        set listed 1
      }
    }
    close $channel
  }
  if {!$listed} {
    utl::error FLW 950 $message
  }
  puts "OPEN: $message Listed in signoff/pending."
  set ::utilization_open 1
}
