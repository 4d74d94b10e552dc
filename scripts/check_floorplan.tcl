# Placed design against the floorplan, scan and routing-layer plan

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Utilization
if {[catch {source [file join [file dirname [info script]] utilization.tcl]} message]} {
  fail $message
}
if {[[ord::get_db] getChip] eq "NULL"} {
  utl::error FLW 961 "No placed database to check."
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(DIE_ASPECT)) > 0.04} {
  fail [format "Die is %.1f x %.1f um, aspect %.3f against %s:1 east-west." [um [$die dx]] [um [$die dy]] $aspect $::env(DIE_ASPECT)]
}

# Banks
proc pin_edge {inst pin} {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gaps [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# A bank belongs to the row whose core edge it stands at: its back
# clearance, plus up to 6.9 um to bring its top edge onto the router's grid.
set north {}
set south {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set back [expr {$::env(BACK_CLEARANCE) * $micron}]
set reach [expr {$back + 6.9 * $micron}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set above [expr {[$core yMax] - [$box yMax]}]
  set below [expr {[$box yMin] - [$core yMin]}]
  if {$above >= $back && $above <= $reach} {
    lappend north [list [$box xMin] $inst]
  } elseif {$below >= $back && $below <= $reach} {
    lappend south [list [$box xMin] $inst]
  } else {
    fail [format "Bank %s lies %.2f um below the core's top and %.2f um above its bottom, at neither edge's back clearance of %s um (up to 6.9 um more)." \
      $name [um $above] [um $below] $::env(BACK_CLEARANCE)]
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "Bank $name is off the manufacturing grid."
  }
  set residue [expr {fmod([um [$box yMax]], 6.9)}]
  if {abs($residue - 0.8) > 0.3} {
    fail [format "Bank %s has its top edge %.2f um above a multiple of 6.9 um, not about 0.8." $name $residue]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fail "Bank $name lies outside the core."
  }
}
set north [lmap pair [lsort -integer -index 0 $north] {lindex $pair 1}]
set south [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
if {[llength $north] != 4 || [llength $south] != 4} {
  utl::error FLW 962 "Expected 4 banks in each row, found [llength $north] north and [llength $south] south."
}

# Each row: a turned bank and three upright banks, with the pins of every
# bank facing the band or a channel
foreach inst [concat $north $south] control {south west west west east east east north} data {east south south south north north north west} {
  if {[pin_edge $inst clk0] ne $control || [pin_edge $inst dout0\[0\]] ne $data} {
    fail "Bank [$inst getName] ([$inst getOrient]) has control pins [pin_edge $inst clk0] and data pins [pin_edge $inst dout0\[0\]], not $control and $data."
  }
}
lassign $north north_west north_1 north_2 north_3
lassign $south south_1 south_2 south_3 south_east
set banks [concat $north $south]
foreach first $banks {
  foreach second $banks {
    if {$first ne $second && [overlap [corners [$first getBBox]] [corners [$second getBBox]]] > 0} {
      fail "Banks [$first getName] and [$second getName] overlap."
    }
  }
}
set north_y [[$north_1 getBBox] yMin]
set south_top [[$south_1 getBBox] yMax]
set band [um [expr {$north_y - $south_top}]]
set band_west [um [expr {[[$north_west getBBox] yMin] - $south_top}]]
set band_east [um [expr {$north_y - [[$south_east getBBox] yMax]}]]
puts [format "Band %.2f um tall, %.2f um at the west end and %.2f um at the east end." $band $band_west $band_east]
if {$band_west < 150 || $band_east < 150} {
  fail "The band's ends are under 150 um tall."
}

# Keep-outs
# The middle of each shared channel is covered by a hard blockage, and the
# back clearances by soft ones. No cell but a tap sits in a hard keep-out.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [corners [$blockage getBBox]]
  } else {
    lappend hard [corners [$blockage getBBox]]
  }
}
# Keep-outs are drawn around the taps inside them, which count as covered.
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend tap_boxes [corners [$inst getBBox]]
  }
}
proc open_area {box covers} {
  set covered 0.0
  foreach keepout $covers {
    set covered [expr {$covered + [overlap $box $keepout]}]
  }
  return [expr {([overlap $box $box] - $covered) / $::micron / $::micron}]
}
proc check_gap {label box {kind hard}} {
  lassign $box x1 y1 x2 y2
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set covers [expr {$kind eq "hard" ? [concat $::hard $::tap_boxes] : $::soft}]
  set open [open_area $box $covers]
  if {$open > 1.0} {
    fail [format "%s leaves %.0f um2 without a %s blockage." $label $open $kind]
  }
}
set box [$north_west getBBox]
check_gap "Clearance above [$north_west getName]" [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]] soft
check_gap "Clearance west of [$north_west getName]" [list [$core xMin] [$box yMin] [$box xMin] [$core yMax]] soft
set strip [expr {round($::env(DATA_STRIP) * $micron)}]
set control [expr {round($::env(CONTROL_CHANNEL) * $micron)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
check_gap "Middle of the channel east of [$north_west getName]" \
  [list [expr {[$box xMax] + $strip + $site}] $north_y [expr {[[$north_1 getBBox] xMin] - $control - $site}] [$core yMax]]
foreach inst [list $north_1 $north_2 $north_3] {
  set box [$inst getBBox]
  check_gap "Clearance above [$inst getName]" [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]] soft
  check_gap "Back clearance east of [$inst getName]" [list [$box xMax] [$box yMin] [expr {[$box xMax] + $back}] [$core yMax]] soft
}
foreach inst [list $south_1 $south_2 $south_3] {
  set box [$inst getBBox]
  check_gap "Clearance below [$inst getName]" [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] soft
  check_gap "Back clearance west of [$inst getName]" [list [expr {max([$core xMin], [$box xMin] - $back)}] [$core yMin] [$box xMin] [$box yMax]] soft
}
set box [$south_east getBBox]
check_gap "Clearance below [$south_east getName]" [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] soft
check_gap "Clearance east of [$south_east getName]" [list [$box xMax] [$core yMin] [$core xMax] [$box yMax]] soft
check_gap "Middle of the channel west of [$south_east getName]" \
  [list [expr {[[$south_3 getBBox] xMax] + $control + $site}] [$core yMin] [expr {[$box xMin] - $strip - $site}] $south_top]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[kept_out [corners [$inst getBBox]]] > 0} {
    incr intruders
  }
}
if {$intruders} {
  fail "$intruders cells sit in keep-outs."
}

# Pin sides
# The input stream enters the band's west end and the output stream leaves
# its east end. The clocks enter the east edge above the band, at the
# northeast corner.
proc die_side {box} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
set west_span [list $south_top [[$north_west getBBox] yMin]]
set east_span [list [[$south_east getBBox] yMax] $north_y]
set above_band [list $north_y [$die yMax]]
set sides [list \
  s_axis_* west $west_span m_axis_* east $east_span clk_lnk east $east_span rst_lnk_n east $east_span \
  rst_smp_n east $east_span test_mode east $east_span scan_en east $east_span \
  clk_smp east $above_band scan_clk east $above_band]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [die_side $box]
  foreach {pattern edge span} $sides {
    if {![string match $pattern $name]} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$side ne $edge || $y < [lindex $span 0] || $y > [lindex $span 1]} {
      fail [format "Port %s is on the %s edge at %.2f um, not on the %s edge between %.2f and %.2f um." \
        $name $side [um $y] $edge [um [lindex $span 0]] [um [lindex $span 1]]]
    }
    break
  }
  if {[string match scan_* $name] && ![string match scan_en $name] && ![string match scan_clk $name]} {
    if {$side ni {north south}} {
      fail "Port $name is on the $side edge, not north or south."
    } else {
      foreach inst [expr {$side eq "north" ? $north : $south}] {
        if {[$box xMax] > [[$inst getBBox] xMin] && [$box xMin] < [[$inst getBBox] xMax]} {
          fail "Port $name sits over bank [$inst getName]."
        }
      }
    }
  }
}

# Scan chains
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
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[[$input getMTerm] getName] in {A A0 A1 CLK}} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  set ::clock_roots($start) [lsort [lsearch -all -inline -not $roots scan_clk]]
  return $::clock_roots($start)
}

# Scan pins and the scan output reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
        lappend found [list inst $inst]
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  }
  if {[string match *sync_stage1* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    fail "Synchronizer first stage [$inst getName] is a scan flop."
  }
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$bterm getNet]]
  set height_sum 0.0
  set tree ""
  set latch ""
  set length 0
  while 1 {
    if {[llength $loads] != 1} {
      set names [lmap load $loads {lassign $load kind item; expr {$kind eq "inst" ? [$item getName] : $item}}]
      fail "Chain $chain forks or stops after $length flops (next: {$names})."
      break
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        fail "Chain $chain ends at $next."
      }
      break
    }
    if {[string match *dlxtn* [[$next getMaster] getName]]} {
      if {$latch ne ""} {
        fail "Chain $chain has two lockup latches in a row at [$next getName]."
      }
      set latch $next
      set latch_tree [clock_root [$next findITerm GATE_N]]
      set loads [scan_loads [[$next findITerm Q] getNet]]
      continue
    }
    if {[dict get $scan_flops $next]} {
      fail "Flop [$next getName] sits in two chains or twice in one."
      break
    }
    dict set scan_flops $next 1
    set height_sum [expr {$height_sum + [[$next getBBox] yMin]}]
    set next_tree [clock_root [$next findITerm CLK]]
    if {[llength $next_tree] != 1} {
      fail "Flop [$next getName] is clocked from {$next_tree}, not one functional clock."
    }
    if {$tree ne "" && $next_tree ne $tree && $latch eq ""} {
      fail "Chain $chain passes from $tree to $next_tree at [$next getName] without a lockup latch."
    }
    if {$latch ne "" && ($next_tree eq $tree || $latch_tree ne $tree)} {
      fail "Lockup latch [$latch getName] in chain $chain is not between two trees on the launching clock."
    }
    set tree $next_tree
    set latch ""
    incr length
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  lappend lengths $length
  set edges {}
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lappend edges [die_side [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]]
  }
  # Chains whose flops centre within 5% of the die's middle may use either edge.
  set centre [expr {$length ? $height_sum / $length : 0}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set nearest [expr {$centre > $middle ? "north" : "south"}]
  if {[lindex $edges 0] ne [lindex $edges 1]
      || ([lindex $edges 0] ne $nearest && abs($centre - $middle) > 0.05 * [$die dy])} {
    fail "Chain $chain has its ports on the [join $edges { and }] edges, not both on the $nearest edge nearest its flops."
  }
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  fail "$loose scan flops are in no chain."
}
puts "Chains: $lengths flops."

# Routing layers
if {$::env(MAX_ROUTING_LAYER) ne "met4"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not met4."
}
set top_level [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        fail "Port [$bterm getName] has a pin on [$layer getName]."
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3} && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      fail "Net [$net getName] is routed on [[$decoder getLayer] getName]."
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "Net [$net getName] has a special wire on [[$box getTechLayer] getName]."
      }
    }
  }
}

if {[llength $failures]} {
  utl::error FLW 960 "Floorplan check failed with [llength $failures] findings."
}
# A listed utilization miss leaves the check open, not passed.
if {[info exists ::utilization_open]} {
  puts "Floorplan check: no failures, utilization open (listed in signoff/pending)."
} else {
  puts "Floorplan check passed."
}
