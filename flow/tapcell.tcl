# Rows cut around the banks, then well taps

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

# Rows shorter than the tap distance would get no tap and leave their rails
# floating, so they go (the back clearances between turned banks).
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TAP_DISTANCE)

# A turned bank is not a whole number of sites wide (416.54 um), so the rows
# east of it start off the site grid, which the detailed placement optimizer
# can't handle. Those rows start at the next site instead.
set origin [[$block getCoreArea] xMin]
foreach row [$block getRows] {
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set offset [expr {($x - $origin) % $width}]
  if {!$offset} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x - $offset + $width}] $y $orient HORIZONTAL $sites $width
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TAP_DISTANCE)

# The keep-outs keep their rows and taps, so that every row is tapped and its
# rails reach the met4 straps across the channel. Each keep-out is redrawn
# around the taps inside it, because a tap under a blockage fails the
# placement check. Fill does not go under a keep-out, so a piece narrower
# than 3 um between a tap and a cell left two n-wells closer than the
# kit's spacing (19 nwell.2a markers on the routed band layout, 1.38 um
# pieces beside the taps under N1's data-edge keep-out): such pieces stay
# open.
set all_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap [$inst getBBox]
    lappend all_taps [list [$tap xMin] [$tap yMin] [$tap xMax] [$tap yMax]]
  }
}
set min_piece [expr {3 * [$block getDbUnitsPerMicron]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set taps {}
  foreach tap $all_taps {
    lassign $tap tap_x1 tap_y1 tap_x2 tap_y2
    if {$tap_x1 < [$box xMax] && $tap_x2 > [$box xMin] && $tap_y1 < [$box yMax] && $tap_y2 > [$box yMin]} {
      lappend taps $tap
    }
  }
  if {![llength $taps]} {
    continue
  }
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbBlockage_destroy $blockage
  set bands [lsort -integer -unique [concat $y1 $y2 [lmap tap $taps {lindex $tap 1}] [lmap tap $taps {lindex $tap 3}]]]
  foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
    if {$low < $y1 || $high > $y2} {
      continue
    }
    set left $x1
    foreach tap [lsort -integer -index 0 $taps] {
      lassign $tap tap_x1 tap_y1 tap_x2 tap_y2
      if {$tap_y1 >= $high || $tap_y2 <= $low} {
        continue
      }
      if {$tap_x1 - $left >= $min_piece} {
        odb::dbBlockage_create $block $left $low $tap_x1 $high
      }
      set left [expr {max($left, $tap_x2)}]
    }
    if {$x2 - $left >= $min_piece || ($left == $x1 && $x2 > $left)} {
      odb::dbBlockage_create $block $left $low $x2 $high
    }
  }
}

# Untapped row pieces
# A keep-out cuts the n-well of its rows, since fill does not go under it,
# so a row piece between a keep-out and a bank's halo has a tap only where
# the checkerboard happens to put one. The 10 um strips between the turned
# banks' data edges and their keep-outs had none, and a repeater there was
# a separate VDD piece in LVS on the routed band layout. Every open piece of
# a row that can hold a cell gets a tap at its start, and one every twice
# the tap distance, where it has none.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set step [expr {2 * round($::env(TAP_DISTANCE) * [$block getDbUnitsPerMicron])}]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set cuts {}
  foreach blockage $hard {
    lassign $blockage bx1 by1 bx2 by2
    if {$by1 < $y2 && $by2 > $y1 && $bx1 < [$box xMax] && $bx2 > [$box xMin]} {
      lappend cuts [list $bx1 $bx2]
    }
  }
  set pieces {}
  set left [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx1 cx2
    if {$cx1 > $left} {
      lappend pieces [list $left $cx1]
    }
    set left [expr {max($left, $cx2)}]
  }
  if {$left < [$box xMax]} {
    lappend pieces [list $left [$box xMax]]
  }
  set taps [expr {[dict exists $row_taps $y1] ? [dict get $row_taps $y1] : {}}]
  foreach piece $pieces {
    lassign $piece px1 px2
    set start [expr {$origin + (($px1 - $origin + $site_width - 1) / $site_width) * $site_width}]
    if {$px2 - $start < $tap_width} {
      continue
    }
    set tapped 0
    foreach tap $taps {
      if {[lindex $tap 0] < $px2 && [lindex $tap 1] > $px1} {
        set tapped 1
        break
      }
    }
    if {$tapped} {
      continue
    }
    for {set x $start} {$x + $tap_width <= $px2} {incr x $step} {
      set inst [odb::dbInst_create $block $tap_master "TAP_PIECE_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y1
      $inst setPlacementStatus FIRM
      incr added
    }
  }
}
utl::info FLW 915 "$added taps added in untapped row pieces."
