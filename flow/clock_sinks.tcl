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
# other tap leaf buffer, where that is at most half as far.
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
          utl::info FLW 979 "Clock sink [$inst getName]: [format %.0f [expr {$far / double($micron)}]] um from [$buffer getName], moved to [$target getName] at [format %.0f [expr {$best / double($micron)}]] um."
        }
      }
    }
    utl::info FLW 980 "Clock sinks: $moved registers moved to a nearer tap leaf."
  }
}
