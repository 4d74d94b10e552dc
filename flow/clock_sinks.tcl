# Far sinks of the clk_smp tap leaves, moved to the nearest tap leaf
#
# The tree stage splits a tap's registers into leaves by count, and a leaf
# can keep one register far from the others: on the seventh pass's routed
# database clock_smp_tap_1_3_0_3 drove bank2.data[30] 702 um from its
# buffer, 640 um from its five other registers, with 2.5 mm of wire, and
# that clock pin's edge was 0.95 ns at tt against the sign-off's 150 ps
# (run route_band, seventh pass). The tap leaves are all ungated clk_smp, so
# a register moves from one to another without a change of function. A
# register farther than a distance from its leaf buffer goes to the nearest
# other tap leaf buffer, where that is at most half as far. A first ECO with
# this step alone left the leaf's 13 diodes where that register had been,
# and its five other clock pins still had 0.315 ns edges at tt.
namespace eval clock_sinks {
  proc run {distance} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set leaves {}
    foreach inst [$block getInsts] {
      if {[regexp {^clock_smp_tap_\d+_\d+_\d+_\d+_buffer$} [$inst getName]]} {
        lappend leaves [list $inst {*}[$inst getLocation]]
      }
    }
    set moved 0
    set left {}
    foreach leaf $leaves {
      lassign $leaf buffer bx by
      set net [[$buffer findITerm X] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} { continue }
        lassign [$inst getLocation] x y
        set far [expr {abs($x - $bx) + abs($y - $by)}]
        if {$far <= $distance * $micron} { continue }
        set best ""
        foreach other $leaves {
          lassign $other candidate cx cy
          if {$candidate eq $buffer} { continue }
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best eq "" || $d < $best} {
            set best $d
            set target $candidate
          }
        }
        if {$best ne "" && $best <= $far / 2} {
          set new_net [[$target findITerm X] getNet]
          $iterm disconnect
          $iterm connect $new_net
          incr moved
          lappend left $net
          utl::info FLW 979 "Clock sink [$inst getName]: [format %.0f [expr {$far / double($micron)}]] um from [$buffer getName], moved to [$target getName] at [format %.0f [expr {$best / double($micron)}]] um."
        }
      }
    }
    # The antenna diodes of a leaf that lost a far register lie along its
    # old route and would hold the reroute there, so they move to the leaf
    # buffer and are legalized beside it; the antenna rounds after the
    # reroute put in what the new route needs. (Destroyed instead, they
    # stopped the ECO's antenna repair with a segmentation fault in
    # dbInst::getBBox.)
    set diodes 0
    foreach net [lsort -unique $left] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$driver ne "" && [string match *diode* [[$inst getMaster] getName]]} {
          $inst setLocation {*}[$driver getLocation]
          $inst setPlacementStatus PLACED
          incr diodes
        }
      }
    }
    utl::info FLW 980 "Clock sinks: $moved registers moved to a nearer tap leaf, $diodes diodes moved to the leaf buffers of the leaves they left."
  }
}
