# Utilization of the area that banks, halos and keep-outs leave

# Database and its placed reference
# A database named by CHECK_ODB other than the placed one is a later stage
# of the same run. Its utilization is reported beside the placed figure and
# not held, and the cells added since placement are counted against the
# placed database (3_place.odb beside it, or PLACED_ODB).
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set checked_odb [file normalize $::env(CHECK_ODB)]
} else {
  set checked_odb [file normalize $::env(RESULTS_DIR)/3_place.odb]
}
if {[info exists ::env(PLACED_ODB)] && $::env(PLACED_ODB) ne ""} {
  set placed_odb [file normalize $::env(PLACED_ODB)]
} else {
  set placed_odb [file join [file dirname $checked_odb] 3_place.odb]
}
set after_placement [expr {$checked_odb ne $placed_odb}]
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $checked_odb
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
  upvar #0 keepouts keepouts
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

# Area of a cell in that area, or -1 for one left out. Filler and decap
# cells of the routed layout fill space, not logic.
proc counted_area {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    return -1
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} {
    return -1
  }
  set box [corners [$inst getBBox]]
  if {[kept_out $box] > 0} {
    return -1
  }
  return [expr {[overlap $box $box] / $::micron / $::micron}]
}

# Placed cells by name, with master and area
set placed_cells [dict create]
set placed_area 0.0
if {$after_placement} {
  if {![file exists $placed_odb]} {
    utl::error FLW 951 "No placed database $placed_odb to count the cells added after placement against."
  }
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $placed_odb
  foreach inst [[[$placed_db getChip] getBlock] getInsts] {
    set area [counted_area $inst]
    if {$area >= 0} {
      dict set placed_cells [$inst getName] [list [[$inst getMaster] getName] $area]
      set placed_area [expr {$placed_area + $area}]
    }
  }
  odb::dbDatabase_destroy $placed_db
}

# Cells in that area, taps included
set cell_area 0.0
set tap_area 0.0
set placement_area 0.0
set kinds {clock hold repair eco diode other}
set added [dict create]
foreach kind $kinds {
  dict set added $kind {0 0.0}
}
set resized {0 0.0}
foreach inst [$block getInsts] {
  set area [counted_area $inst]
  if {$area < 0} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  set placed [expr {!$after_placement || [dict exists $placed_cells $name]}]
  if {$placed && [string match {[a-z]*[0-9]} $name] && [regexp {__(buf|clkbuf)_} [$master getName]]} {
    set placement_area [expr {$placement_area + $area}]
  }
  if {!$after_placement} {
    continue
  }

  # Resized since placement
  if {$placed} {
    lassign [dict get $placed_cells $name] placed_master area_before
    dict unset placed_cells $name
    if {[$master getName] ne $placed_master} {
      lassign $resized count delta
      set resized [list [incr count] [expr {$delta + $area - $area_before}]]
    }
    continue
  }

  # Added since placement, by kind
  # The ECO's clock stages (clock_smp_split_*, clock_smp_skew_*) and gate
  # copies (*_copy_<n>_split_<n>) are named like the tree's, so they are
  # matched first.
  set plain [string map {\\ {}} $name]
  if {[regexp {^(slew|eco)|^clock_smp_(split|skew)_|_split_[0-9]+$} $plain]} {
    set kind eco
  } elseif {[regexp {^clock_(smp|port)_|^clkbuf_|^clkload|_copy_} $plain]} {
    set kind clock
  } elseif {[regexp {^hold[0-9]+$} $plain]} {
    set kind hold
  } elseif {[regexp {__diode_} [$master getName]]} {
    set kind diode
  } elseif {[regexp {^[a-z_]+[0-9]+$} $plain]} {
    set kind repair
  } else {
    set kind other
  }
  lassign [dict get $added $kind] count sum
  dict set added $kind [list [incr count] [expr {$sum + $area}]]
}

set utilization [expr {100.0 * $cell_area / $free_area}]
set target $::env(TARGET_UTILIZATION)
puts [format "Free area %.0f um2, cells %.0f um2 (taps %.0f um2, buffers added in placement %.0f um2)." \
  $free_area $cell_area $tap_area $placement_area]

# Final layout against placement
if {$after_placement} {
  set removed_area 0.0
  dict for {name entry} $placed_cells {
    set removed_area [expr {$removed_area + [lindex $entry 1]}]
  }
  puts [format "Placed %.0f um2, %.1f%% (%s)" $placed_area [expr {100.0 * $placed_area / $free_area}] $placed_odb]
  set sum $placed_area
  foreach kind $kinds {
    lassign [dict get $added $kind] count area
    puts [format "Added %s %d cells %.0f um2" $kind $count $area]
    set sum [expr {$sum + $area}]
  }
  puts [format "Resized %d cells %+.0f um2" {*}$resized]
  puts [format "Removed %d cells %.0f um2" [dict size $placed_cells] $removed_area]
  set sum [expr {$sum + [lindex $resized 1] - $removed_area}]
  if {abs($sum - $cell_area) > 1.0} {
    utl::error FLW 952 [format "Cells placed, added, resized and removed sum to %.0f um2, not %.0f um2." $sum $cell_area]
  }
  puts [format "Utilization %.1f%% on this layout, not held (%.1f%% without the buffers added in placement)." \
    $utilization [expr {100.0 * ($cell_area - $placement_area) / $free_area}]]
} else {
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
}
