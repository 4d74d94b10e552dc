# Buffers added after synthesis that stand far outside the pins they join
# Usage: DETOUR_ODB=database openroad -exit -no_init scripts/repeater_detours.tcl

read_db $::env(DETOUR_ODB)
set block [ord::get_db_block]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(wire|place|rebuffer|split|hold|input|output|clone)} $name]
      || ![regexp {buf|dlygate|clkdly} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    continue
  }

  # Distance outside the box of the other pins, in um
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
  set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
  lappend rows [list [expr {($dx + $dy) / 1000.0}] $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set rows [lsort -real -decreasing -index 0 $rows]
set over_100 0
set over_300 0
foreach row $rows {
  if {[lindex $row 0] > 100} {
    incr over_100
  }
  if {[lindex $row 0] > 300} {
    incr over_300
  }
}
puts "Repeaters: [llength $rows], over 100 um outside their pins' box: $over_100, over 300 um: $over_300"
foreach row [lrange $rows 0 19] {
  puts [format "%8.2f um  %-14s %-28s at %.2f, %.2f" {*}$row]
}
