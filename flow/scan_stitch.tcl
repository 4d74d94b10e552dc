# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set die [$block getDieArea]

# The functional clock port behind a clock pin, through buffers, gates and muxes
proc clock_root {iterm} {
  set start [$iterm getNet]
  if {[info exists ::clock_roots($start)]} {
    return $::clock_roots($start)
  }
  set pending [list $start]
  set roots {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      lappend roots [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[[$input getMTerm] getName] in {A A0 A1 CLK}} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set roots [lsearch -all -inline -not $roots scan_clk]
  if {[llength $roots] != 1} {
    utl::error FLW 930 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches {$roots}, not one functional clock port."
  }
  set ::clock_roots($start) [lindex $roots 0]
  return [lindex $roots 0]
}

# Scan flops by tree, with their centres
set smp_flops {}
set lnk_flops {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[clock_root [$inst findITerm CLK]] eq "clk_lnk"} {
    lappend lnk_flops $flop
  } else {
    lappend smp_flops $flop
  }
}

# A serpentine of vertical bands that starts and ends at one edge. Bands are
# about as wide as the average distance between flops, in an even number.
proc serpentine {flops edge} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set spacing [expr {sqrt(double($width) * $height / [llength $flops])}]
  set bands [expr {max(2, 2 * round($width / $spacing / 2.0))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {min($bands - 1, int(($x - $left) * $bands / ($width + 1)))}]
    set outward [expr {($band % 2 == 0) == ($edge eq "north") ? -$y : $y}]
    lappend keyed [list $band $outward $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Slices and chains
# Each slice of clk_smp flops, west to east, is one chain, with its ports on
# the die edge nearest its flops.
set smp_flops [lsort -integer -index 1 $smp_flops]
set total [llength $smp_flops]
set count $::env(SCAN_CHAINS)
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set chains {}
for {set slice 0} {$slice < $count} {incr slice} {
  set members [lrange $smp_flops [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
  set height [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set edge [expr {$height > $middle ? "north" : "south"}]
  lappend chains [list $edge [serpentine $members $edge]]
}

# clk_lnk flops on the chain whose slice is nearest their centre, so that
# only that chain crosses between the trees. They go inside the chain, ahead
# of its clk_smp flop nearest their centre, and not at its end: a chain
# that ended on a clk_lnk flop (the second stage of the clk_lnk reset
# synchronizer) drove its scan output, timed against clk_smp in functional
# mode, from clk_lnk, which sign-off read as an unlisted crossing.
if {[llength $lnk_flops]} {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $lnk_flops {lindex $flop 1}]] / [llength $lnk_flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $lnk_flops {lindex $flop 2}]] / [llength $lnk_flops]}]
  set best 0
  set best_distance ""
  foreach chain $chains index [lsearch -all $chains *] {
    set xs [lmap member [lindex $chain 1] {lindex $member 1}]
    set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $chains $best] edge members
  set split 1
  set split_distance ""
  for {set position 1} {$position < [llength $members]} {incr position} {
    lassign [lindex $members $position] inst member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$split_distance eq "" || $distance < $split_distance} {
      set split $position
      set split_distance $distance
    }
  }
  lset chains $best [list $edge [concat [lrange $members 0 $split-1] [serpentine $lnk_flops $edge] \
    [lrange $members $split end]]]
}

# Port places
# Ports may sit only where no bank blocks met1 to met4 below the edge. Each
# goes to the nearest free met2 track, two tracks from any other pin.
set openings [dict create north {} south {}]
foreach edge {north south} {
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set reach [expr {30 * $micron}]
    if {[[$inst getMaster] isBlock] && (($edge eq "north" && [$box yMax] > [$core yMax] - $reach)
        || ($edge eq "south" && [$box yMin] < [$core yMin] + $reach))} {
      lappend taken [list [expr {[$box xMin] - 2 * $micron}] [expr {[$box xMax] + 2 * $micron}]]
    }
  }
  set from [expr {[[$block getCoreArea] xMin]}]
  foreach span [lsort -integer -index 0 $taken] {
    dict lappend openings $edge [list $from [lindex $span 0]]
    set from [lindex $span 1]
  }
  dict lappend openings $edge [list $from [[$block getCoreArea] xMax]]
}

proc edge_pins {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set found {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $found
}

proc move_port {name edge x openings} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  $bpin setPlacementStatus PLACED
  set box [$bpin getBBox]
  set pitch [expr {round(0.46 * $micron)}]
  set offset [expr {round(0.23 * $micron)}]
  set others [lsearch -all -inline -not [edge_pins $edge] [expr {([$box xMin] + [$box xMax]) / 2}]]
  set best ""
  foreach opening $openings {
    lassign $opening low high
    for {set track [expr {($low + $pitch) / $pitch}]} {$track * $pitch + $offset < $high - $pitch} {incr track} {
      set candidate [expr {$track * $pitch + $offset}]
      if {$best ne "" && abs($candidate - $x) >= abs($best - $x)} {
        continue
      }
      set clear 1
      foreach other $others {
        if {abs($other - $candidate) < 2 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best $candidate
      }
    }
  }
  set die [$block getDieArea]
  set y [expr {($edge eq "north" ? [$die yMax] - [$box dy] / 2.0 : [$die yMin] + [$box dy] / 2.0) / $micron}]
  place_pin -pin_name $name -layer met2 -location [list [expr {$best / double($micron)}] $y] \
    -pin_size [list [expr {[$box dx] / double($micron)}] [expr {[$box dy] / double($micron)}]] -force_to_die_boundary
  $bpin setPlacementStatus FIRM
}

# Names of the cells and nets added for a port
# A bracket in a name that is not a bus bit is escaped differently by the
# netlist and the SPEF writers, and sign-off then found no parasitics on
# those nets, so the bit index becomes part of the name.
proc port_stem {port} {
  return [string map {[ _ ] {}} $port]
}

# A port buffer goes inside the core next to its pin
proc port_buffer {port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "[port_stem $port]_buffer"]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The scan input's port buffer, added here since the port had no load to buffer
proc scan_source {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  set buffer [port_buffer $port]
  set output [odb::dbNet_create $block "[port_stem $port]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

# A tie cell that drives nothing else goes once the chain takes over its load
proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match *conb* [[$inst getMaster] getName]] || [llength [$net getITerms]] > 1} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
        return
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return
  }
}

# The RTL ties each scan output low. The chain's last flop takes over the
# port's buffer, or gets one where there is none.
proc scan_sink {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match *buf* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_tie $tie_net
      return
    }
    $iterm disconnect
    set tie_net [odb::dbNet_create $block "[port_stem $port]_tie"]
    $iterm connect $tie_net
    remove_tie $tie_net
    set buffer [port_buffer $port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    return
  }
}

# Stitch
# A negative-level lockup latch on the launching clock goes wherever a chain
# passes between the clk_smp and clk_lnk trees. It holds the bit for half a
# period, so shift hold does not depend on the skew between the trees.
set latches 0
foreach chain $chains index [lsearch -all $chains *] {
  lassign $chain edge members
  move_port "scan_in\[$index\]" $edge [lindex $members 0 1] [dict get $openings $edge]
  move_port "scan_out\[$index\]" $edge [lindex $members end 1] [dict get $openings $edge]

  set net [scan_source "scan_in\[$index\]"]
  set previous_tree ""
  set previous ""
  foreach member $members {
    set inst [lindex $member 0]
    set tree [clock_root [$inst findITerm CLK]]
    if {$previous ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${latches}_q"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $net
    }
    set previous $inst
    set previous_tree $tree
  }
  scan_sink "scan_out\[$index\]" $net
  utl::info FLW 931 "Chain $index: [llength $members] flops, ports on the $edge edge."
}

global_connect
utl::info FLW 932 "Stitched [expr {$total + [llength $lnk_flops]}] scan flops into [llength $chains] chains with $latches lockup latches."
