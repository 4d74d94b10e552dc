# Pin escapes of the turned banks
#
# A turned bank's data pins are met4 stubs, 1.06 um long and 0.38 um tall, on
# an upright edge, so a wire leaves them against met4's direction. The
# detailed router ran its met4 wire upright along the macro's edge instead:
# centered on the edge it overlapped each pin by 0.15 um (non-sufficient
# metal), and inside it came too close to the macro's met4 obstruction. Those
# 180 faults stayed through 40 passes (runs/route_band.rst). Each such pin
# gets a met4 wire from its center to 0.5 um beyond the edge and a via down
# to met3 there, where the router takes the net on along a met3 track. The
# floorplan puts every data pin's center on a met3 track. Nets that already
# have wires keep them.

proc pin_escape_turned_banks {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set met4 [$tech findLayer met4]
  set via [$tech findVia M3M4_PR]
  set grid [$block findTrackGrid [$tech findLayer met3]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set made 0
  set skipped 0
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
        set out [expr {[$box xMax] + $reach}]
      } elseif {[$pin xMin] == [$box xMin]} {
        set out [expr {[$box xMin] - $reach}]
      } else {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        incr skipped
        continue
      }
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($y - $origin) % $pitch != 0} {
        utl::error FLW 970 "[$inst getName]/[[$iterm getMTerm] getName] is off the met3 tracks."
      }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath $met4 ROUTED
      $encoder addPoint [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
      $encoder addPoint $out $y
      $encoder addTechVia $via
      $encoder end
      incr made
    }
  }
  utl::info FLW 971 "Pin escapes: $made turned-bank pins, $skipped nets already wired."
}

pin_escape_turned_banks
