# Pin escapes of the turned banks
#
# A turned bank's data pins are met4 stubs, 1.06 um long and 0.38 um tall, on
# an upright edge, so a wire leaves them against met4's direction. The
# detailed router ran its met4 wire upright along the macro's edge instead:
# centered on the edge it overlapped each pin by 0.15 um (non-sufficient
# metal), and inside it came too close to the macro's met4 obstruction. Those
# 180 faults stayed through 40 passes (runs/route_band.rst).
#
# Each such pin gets an escape: a met4 wire from its center to 0.5 um beyond
# the edge, a via down to met3 there and 0.5 um of met3 on, on a met3 track
# (the floorplan puts every data pin's center on one). The router leaves
# alone any net that already has wires (laid first, the escapes' nets were
# left unrouted), so during every call of detailed_route each of these nets
# has its bank pin replaced by a block pin with the escape's shapes (met3 at
# and beyond the via, met4 from 0.3 um beyond the edge to the via), and the
# router routes the net to that pin. The escapes' wires join the nets only
# once the route is final, at the end of the timing ECO. Added after each
# call instead, they were read back by the next call (an antenna round),
# which found a net that it had changed broken where its own route met the
# escape and stopped (DRT-0206, run route_band, fourth pass).

namespace eval pin_escape {
  variable swapped {}
}

# Escapes of the turned banks' met4 data pins: net, bank pin, the pin's
# center x, the via's x, y and the edge's x
proc pin_escape::escapes {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set met4 [$tech findLayer met4]
  set grid [$block findTrackGrid [$tech findLayer met3]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set escapes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mpins [[$iterm getMTerm] getMPins]
      set geoms [[lindex $mpins 0] getGeometry]
      if {[llength $mpins] != 1 || [llength $geoms] != 1 || [[lindex $geoms 0] getTechLayer] ne $met4} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] == [$box xMax]} {
        set edge [$box xMax]
        set out [expr {$edge + $reach}]
      } elseif {[$pin xMin] == [$box xMin]} {
        set edge [$box xMin]
        set out [expr {$edge - $reach}]
      } else {
        continue
      }
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($y - $origin) % $pitch != 0} {
        utl::error FLW 970 "[$inst getName]/[[$iterm getMTerm] getName] is off the met3 tracks."
      }
      lappend escapes [list $net $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] $out $y $edge]
    }
  }
  return $escapes
}

# Bank pins become block pins at their escapes.
proc pin_escape::swap_in {} {
  variable swapped
  set block [ord::get_db_block]
  set tech [$block getTech]
  set met3 [$tech findLayer met3]
  set met4 [$tech findLayer met4]
  set swapped {}
  set index 0
  foreach escape [escapes] {
    lassign $escape net iterm x_in x_out y edge
    set bterm [odb::dbBTerm_create $net pin_escape_$index]
    $bterm setIoType [expr {[$iterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    # met3 pad of M3M4_PR, and the met3 wire of 0.5 um beyond it that gives
    # the pad its minimum area
    odb::dbBox_create $bpin $met3 [expr {$x_out - 190}] [expr {$y - 160}] [expr {$x_out + 190}] [expr {$y + 160}]
    set tail [expr {$x_out > $edge ? $x_out + 650 : $x_out - 650}]
    odb::dbBox_create $bpin $met3 [expr {min($x_out, $tail)}] [expr {$y - 150}] [expr {max($x_out, $tail)}] [expr {$y + 150}]
    # met4 from 0.3 um beyond the edge to the far side of the via
    set near [expr {$x_out > $edge ? $edge + 300 : $edge - 300}]
    set far [expr {$x_out > $edge ? $x_out + 165 : $x_out - 165}]
    odb::dbBox_create $bpin $met4 [expr {min($near, $far)}] [expr {$y - 150}] [expr {max($near, $far)}] [expr {$y + 150}]
    $bpin setPlacementStatus FIRM
    $iterm disconnect
    lappend swapped [list $bterm $net $iterm]
    incr index
  }
  if {[llength $swapped]} {
    utl::info FLW 971 "Pin escapes: [llength $swapped] turned-bank data pins routed to their escapes."
  }
}

# The bank pins come back.
proc pin_escape::swap_out {} {
  variable swapped
  foreach entry $swapped {
    lassign $entry bterm net iterm
    odb::dbBTerm_destroy $bterm
    $iterm connect $net
  }
  set swapped {}
}

# Every turned-bank data net gets its escape's wire, once routing is done.
proc pin_escape::add_wires {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set met4 [$tech findLayer met4]
  set via [$tech findVia M3M4_PR]
  set open 0
  set count 0
  foreach escape [escapes] {
    lassign $escape net iterm x_in x_out y edge
    set x_tail [expr {$x_out > $edge ? $x_out + 500 : $x_out - 500}]
    set wire [odb::dbWire_create $block]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $met4 ROUTED
    $encoder addPoint $x_in $y
    $encoder addPoint $x_out $y
    $encoder addTechVia $via
    $encoder addPoint $x_tail $y
    $encoder end
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} {
      incr open
      set net_wire [odb::dbWire_create $net]
    }
    $net_wire append $wire
    odb::dbWire_destroy $wire
    incr count
  }
  utl::info FLW 973 "Pin escapes: wires of $count escapes added."
  if {$open} {
    utl::warn FLW 972 "Pin escapes: $open nets had no route to their escape."
  }
}

if {[info commands flow_detailed_route] eq ""} {
  rename detailed_route flow_detailed_route
  proc detailed_route {args} {
    pin_escape::swap_in
    set status [catch {flow_detailed_route {*}$args} result options]
    pin_escape::swap_out
    return -options $options $result
  }
}
