# Slew and capacitance repair on the routed database that keeps each net's
# path (timing ECO)
#
# The sign-off of the seventh pass with the clock-edit ECO met timing but
# read 1,025 pins over the slew limit at ss and 31 over the capacitance
# limit (run route_band, seventh pass, clock-edit ECO). Of the 224 nets
# behind the slew pins, 169 had a driver one to three sizes too small for
# its wire (o21ai_0 over 50 um, buf_2 over 400 um), 19 were long buffered
# nets over the limit with the largest buffer, 16 were driven by clkbuf_16
# (ten of them gated branches' first-level nets) and 20 by a gate already
# at its largest size; 29 read-data pins of the banks drove 55 to 200 um of
# wire to their first buffer, which the legalizer had put beyond the pin's
# strip of buffer rows. repair_design puts its repeaters where a Steiner
# tree of the pins would run, not on the routed path, so these steps work
# from the routed wire: drivers are sized, the first buffer of a read-data
# net moves to its pin, a long net gets a repeater at the middle of its
# routed path, a gated branch's first-level net is split between two
# buffers at its leaves, and a gate that is already the largest of its kind
# gets a buffer beside it. The rerouted nets then take back the guides of
# the layout's global route (eco_guides.tcl).
#
# The first ECO round (eco.tcl) and the later ones (eco_round.tcl) call
# these steps; their variants on the seventh pass are recorded in
# runs/route_band.rst (slew ECO on the seventh pass, and ECO rounds on the
# fifth slew ECO variant).
namespace eval slew_repair {
  variable repeater_count 0
  # Names of the cells and nets that a round adds begin with the prefix, so
  # that a later round on the same database gives new names.
  variable prefix slew
  # Macro pins with a bus index (the banks' din0[13]) are found by their
  # name as the timer prints it. The first round looks them up with the
  # brackets escaped, as in cell names, and so leaves them out.
  variable bus_pins 0
  # Pins over a slew target, from the timer's check with the SDC limit
  # lowered to the target for the query
  proc over {target} {
    set_max_transition $target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    return [lsort -unique $pins]
  }

  # The net of a pin name, and its driver
  proc pin_net {pin} {
    set p [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$p eq "" && $::slew_repair::bus_pins} { set p [get_pins -quiet $pin] }
    if {$p eq ""} { return "" }
    return [sta::sta_to_db_net [get_nets -of_objects $p]]
  }
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }
  proc name {inst} {
    return [string map {\\ {}} [$inst getName]]
  }

  # The worst slew and the capacitance margin on a net's pins
  proc net_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { continue }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} { continue }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }

  # Sizes of a cell's kind that the flow may use, in increasing drive
  proc larger {master} {
    if {![regexp {^(sky130_fd_sc_hd__.*)_(\d+)$} $master -> base size]} { return {} }
    set result {}
    foreach step {1 2 3 4 6 8 12 16 20} {
      if {$step <= $size} { continue }
      set cell ${base}_$step
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell]} { set barred 1 }
      }
      if {$barred} { continue }
      if {[get_lib_cells -quiet */$cell] eq ""} { continue }
      lappend result $cell
    }
    return $result
  }

  # Clock tree cells, clock gates and macros keep their size here.
  proc sizable {inst} {
    set master [[$inst getMaster] getName]
    return [expr {![[$inst getMaster] isBlock] && ![string match *clkbuf* $master]
                  && ![string match *sdlclkp* $master] && ![string match *dlclkp* $master]
                  && ![string match clock_* [$inst getName]]}]
  }

  # Driver sizing: each driver of a net over the target takes the smallest
  # larger size that brings the net under it, or the largest size where
  # none does. Larger inputs load the nets before them, so it runs in
  # rounds.
  proc size {target rounds} {
    set sized 0
    set largest {}
    for {set round 0} {$round < $rounds} {incr round} {
      set nets {}
      foreach pin [over $target] {
        set net [pin_net $pin]
        if {$net ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
      set count 0
      dict for {name net} $nets {
        set iterm [driver $net]
        if {$iterm eq ""} { continue }
        set inst [$iterm getInst]
        if {![sizable $inst]} { continue }
        set master [[$inst getMaster] getName]
        set before [net_worst $net]
        set chosen ""
        foreach cell [larger $master] {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
          set chosen $cell
          if {[net_worst $net] <= $target} { break }
        }
        if {$chosen eq ""} {
          lappend largest $name
          continue
        }
        set after [net_worst $net]
        if {$after > $before * 0.95} {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
          lappend largest $name
          continue
        }
        incr count
        utl::info FLW 990 [format "Slew: %s %s to %s, %.3f to %.3f ns." [name $inst] $master $chosen $before $after]
      }
      incr sized $count
      if {$count == 0} { break }
    }
    utl::info FLW 991 "Slew: $sized drivers sized; [llength [lsort -unique $largest]] nets over [format %.2f $target] ns at their largest driver."
  }

  # Cells put on a pin, where the legalizer finds them the nearest free site
  proc to_pin {insts x y} {
    foreach inst $insts {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }

  # Read-data buffers: the first buffer of each bank's read-data net that
  # lies more than a distance (um) from the pin goes to the pin, where the
  # legalizer puts it in the nearest free site of the pin's buffer strip.
  # The net's diodes go with it, since they would hold the short reroute
  # on the old path.
  proc read_buffers {distance} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    foreach sram [$block getInsts] {
      if {![[$sram getMaster] isBlock]} { continue }
      foreach iterm [$sram getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set buffers {}
        set diodes {}
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$load eq $iterm} { continue }
          if {[string match *diode* [[$inst getMaster] getName]]} {
            lappend diodes $inst
          } else {
            lappend buffers $inst
          }
        }
        if {[llength $buffers] != 1} { continue }
        set buffer [lindex $buffers 0]
        if {![string match *buf* [[$buffer getMaster] getName]] || [[$buffer getMaster] isSequential]} { continue }
        lassign [$buffer getLocation] x y
        set far [expr {abs($x - $px) + abs($y - $py)}]
        if {$far <= $distance * $micron} { continue }
        to_pin [list $buffer {*}$diodes] $px $py
        incr moved
        utl::info FLW 992 [format "Read data: %s %.0f um from %s/%s, moved to the pin." [name $buffer] \
          [expr {$far / double($micron)}] [name $sram] [[$iterm getMTerm] getName]]
      }
    }
    utl::info FLW 993 "Read data: $moved buffers moved to their pins."
  }

  # Tie cells of the banks' unused pins: a conb_1 that lies more than a
  # distance (um) from the bank pin that it ties goes to the pin, with the
  # net's diodes. The banks' own Liberty limits their pins' slew to 0.04 ns
  # at ss, and the tie of bank0's addr1[3] stood 269 um from its pin
  # (0.0437 ns in the sign-off of the third ECO round). The timer of the
  # ECO rounds reads the banks' run-time view, which has no such limit, so
  # the distance is the test.
  proc tie_cells {distance} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    foreach sram [$block getInsts] {
      if {![[$sram getMaster] isBlock]} { continue }
      foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
        set tie ""
        set diodes {}
        set others 0
        foreach pin [$net getITerms] {
          if {$pin eq $iterm} { continue }
          set master [[$pin getInst] getMaster]
          if {[string match *conb* [$master getName]]} {
            set tie [$pin getInst]
          } elseif {[string match *diode* [$master getName]]} {
            lappend diodes [$pin getInst]
          } else {
            incr others
          }
        }
        if {$tie eq "" || $others} { continue }
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$tie getLocation] x y
        set far [expr {abs($x - $px) + abs($y - $py)}]
        if {$far <= $distance * $micron} { continue }
        # A tie that serves other pins as well stays.
        set shared 0
        foreach tie_pin [$tie getITerms] {
          if {[$tie_pin getNet] ne "NULL" && [$tie_pin getNet] ne $net && [[$tie_pin getNet] getSigType] ni {POWER GROUND}} {
            set shared 1
          }
        }
        if {$shared} { continue }
        to_pin [list $tie {*}$diodes] $px $py
        incr moved
        utl::info FLW 1004 [format "Tie: %s %.0f um from %s/%s, moved to the pin." [name $tie] \
          [expr {$far / double($micron)}] [name $sram] [[$iterm getMTerm] getName]]
      }
    }
    utl::info FLW 1005 "Tie: $moved tie cells moved to their bank pins."
  }

  # A driver that is the largest of its kind and still over the target gets
  # a buffer beside it, on nets whose pins' box is up to a half perimeter
  # (um), where the driver has a setup margin (ns). The old net keeps its
  # loads and its path and is driven by the buffer; the driver gets a short
  # net to it.
  proc buffer_drivers {target max_wire setup_margin cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    set nets {}
    foreach pin [over $target] {
      set net [pin_net $pin]
      if {$net ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
    dict for {name net} $nets {
      set iterm [driver $net]
      if {$iterm eq ""} { continue }
      set inst [$iterm getInst]
      if {![sizable $inst] || [llength [larger [[$inst getMaster] getName]]]} { continue }
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] > $max_wire * [$block getDbUnitsPerMicron]} { continue }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if {$slack < $setup_margin} {
        utl::info FLW 994 [format "Slew: %s kept, %.3f ns of setup at its driver %s." $name $slack [name $inst]]
        continue
      }
      set before [net_worst $net]
      set buffer [odb::dbInst_create $block $master ${::slew_repair::prefix}_buffer_$added]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set short [odb::dbNet_create $block ${::slew_repair::prefix}_net_$added]
      $iterm disconnect
      $iterm connect $short
      [$buffer findITerm A] connect $short
      [$buffer findITerm X] connect $net
      incr added
      utl::info FLW 995 [format "Slew: %s (%.3f ns at ss) driven by a %s beside %s." $name $before $cell [name $inst]]
    }
    global_connect
    utl::info FLW 996 "Slew: $added buffers beside drivers."
  }

  # Long nets: a repeater at the middle of the routed path
  #
  # Nets that stay over the target with the largest driver are long: 19 of
  # the seventh pass's ran 1.2 to 2.5 mm, most of them from the south banks'
  # read buffers down a channel, along the rows under the south banks and up
  # the next channel, since the band's own tracks were full. A repeater goes
  # where the routed path from the driver to the farthest load is halved,
  # moved along the path off any bank or hard keep-out, so that both halves
  # can be routed on the old path. With a pattern, the step takes the clock
  # nets whose names match it instead of the data nets: a clkbuf_16 on the
  # clk_smp root-to-gate, trunk and tap nets made the gated branches behind
  # them up to 0.5 ns later and broke setup and hold (run route_band,
  # seventh pass, slew ECO), so the flow calls it for data nets only.

  # The routed wire as segments {x1 y1 x2 y2}, layers and vias ignored
  proc wire_segments {net} {
    set wire [$net getWire]
    set segments {}
    if {$wire eq "NULL"} { return $segments }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} { break }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          lappend segments [list {*}$previous {*}$point]
        }
        set previous $point
      } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set previous ""
        if {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
          set previous ""
        }
      }
    }
    return $segments
  }

  # The wire as a graph: nodes at the ends of pieces, edges along them.
  # The router joins pieces through the pins that they reach, so every node
  # on a pin's box is joined to the pin's centre.
  proc wire_graph {segments pins} {
    set nodes {}
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      dict set nodes "$x1 $y1" 1
      dict set nodes "$x2 $y2" 1
    }
    # A node inside a segment splits it.
    set edges {}
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      set inside [list [list $x1 $y1] [list $x2 $y2]]
      foreach node [dict keys $nodes] {
        lassign $node x y
        if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
            || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
          lappend inside [list $x $y]
        }
      }
      if {$x1 == $x2} {
        set inside [lsort -integer -index 1 $inside]
      } else {
        set inside [lsort -integer -index 0 $inside]
      }
      for {set i 1} {$i < [llength $inside]} {incr i} {
        set a [lindex $inside [expr {$i - 1}]]
        set b [lindex $inside $i]
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        dict lappend edges $a [list $b $length]
        dict lappend edges $b [list $a $length]
      }
    }
    foreach pin $pins {
      lassign $pin x1 y1 x2 y2
      set hub [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      foreach node [dict keys $edges] {
        lassign $node x y
        if {$node ne $hub && $x >= $x1 - 500 && $x <= $x2 + 500 && $y >= $y1 - 500 && $y <= $y2 + 500} {
          set length [expr {abs($x - [lindex $hub 0]) + abs($y - [lindex $hub 1])}]
          dict lappend edges $hub [list $node $length]
          dict lappend edges $node [list $hub $length]
        }
      }
    }
    # Ends of pieces that a via or a patch joins lie apart by up to a few
    # tenths of a um: nodes within 1 um are joined.
    set keys [dict keys $edges]
    set count [llength $keys]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $keys $i] x1 y1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $keys $j] x2 y2
        set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        if {$length <= 1000} {
          dict lappend edges [lindex $keys $i] [list [lindex $keys $j] $length]
          dict lappend edges [lindex $keys $j] [list [lindex $keys $i] $length]
        }
      }
    }
    return $edges
  }

  proc nearest_node {edges x y} {
    set best ""
    foreach node [dict keys $edges] {
      set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set found $node
      }
    }
    return $found
  }

  proc shortest {edges source} {
    set distance [dict create $source 0]
    set previous [dict create]
    set open [dict create $source 0]
    while {[dict size $open]} {
      set node ""
      dict for {candidate d} $open {
        if {$node eq "" || $d < $best} {
          set node $candidate
          set best $d
        }
      }
      dict unset open $node
      foreach edge [dict get $edges $node] {
        lassign $edge next length
        set d [expr {$best + $length}]
        if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
          dict set distance $next $d
          dict set previous $next $node
          dict set open $next $d
        }
      }
    }
    return [list $distance $previous]
  }

  proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Areas where no cell may stand nearby: banks, less 5 um at their edges,
  # and hard keep-outs. A wire along a bank's edge or in its halo is a few
  # um from a row, and the legalizer moves the repeater there.
  proc barred_areas {} {
    set block [ord::get_db_block]
    set edge [expr {5 * [$block getDbUnitsPerMicron]}]
    set areas {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend areas [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
          [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $areas
  }

  proc barred {areas x y} {
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
    }
    return 0
  }

  # Points every step along a path of nodes, with their distance from its start
  proc path_points {path step} {
    set points {}
    set at 0
    for {set i 1} {$i < [llength $path]} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] x1 y1
      lassign [lindex $path $i] x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      for {set t 0} {$t < $length} {incr t $step} {
        set f [expr {double($t) / $length}]
        lappend points [list [expr {round($x1 + $f * ($x2 - $x1))}] [expr {round($y1 + $f * ($y2 - $y1))}] [expr {$at + $t}]]
      }
      incr at $length
    }
    lappend points [list {*}[lindex $path end] $at]
    return $points
  }

  # A net is taken where its pins span a half perimeter of min_span (um) or
  # more (measure span), or where its routed path from the driver to the
  # farthest load is that long (measure path): a net of the fifth slew ECO
  # variant had 2,026 um of wire for pins 563 um apart.
  proc repeaters {target min_span cell {pattern ""} {measure span}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set areas [barred_areas]
    set nets {}
    foreach pin [over $target] {
      set net [pin_net $pin]
      if {$net eq "" || $net eq "NULL"} { continue }
      if {$pattern eq "" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      } elseif {$pattern ne "" && [$net getSigType] eq "CLOCK" && [regexp $pattern [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
    set added 0
    dict for {name net} $nets {
      set iterm [driver $net]
      if {$iterm eq ""} { continue }
      set box [$net getTermBBox]
      if {$measure eq "span" && [$box dx] + [$box dy] < $min_span * $micron} { continue }
      set segments [wire_segments $net]
      if {![llength $segments]} { continue }
      set pins {}
      foreach pin_iterm [$net getITerms] {
        set pin_box [$pin_iterm getBBox]
        lappend pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      }
      set edges [wire_graph $segments $pins]
      set source [nearest_node $edges {*}[centre $iterm]]
      lassign [shortest $edges $source] distance previous
      # The farthest load along the wire
      set far ""
      set loads {}
      foreach load [$net getITerms] {
        if {$load eq $iterm} { continue }
        lappend loads $load
        if {[string match *diode* [[[$load getInst] getMaster] getName]]} { continue }
        set node [nearest_node $edges {*}[centre $load]]
        if {![dict exists $distance $node]} {
          utl::info FLW 1002 "Slew: $name left alone, its wire does not join [name [$load getInst]] to the driver."
          set far ""
          break
        }
        if {$far eq "" || [dict get $distance $node] > $far_distance} {
          set far $node
          set far_distance [dict get $distance $node]
        }
      }
      if {$far eq ""} { continue }
      if {$measure eq "path" && $far_distance < $min_span * $micron} { continue }
      # A wire whose pieces the graph does not join (a path shorter than the
      # straight distance to a load) is left alone.
      set reach 0
      foreach load $loads {
        lassign [centre $load] lx ly
        lassign [centre $iterm] dx dy
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
      }
      if {$far_distance < 0.9 * $reach} {
        utl::info FLW 1001 [format "Slew: %s left alone, its wire reads %.0f um to a load %.0f um away." \
          $name [expr {$far_distance / double($micron)}] [expr {$reach / double($micron)}]]
        continue
      }
      set path [list $far]
      while {[lindex $path 0] ne $source} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
      }
      # The free point nearest the middle of the path
      set half [expr {$far_distance / 2}]
      set best ""
      foreach point [path_points $path [expr {5 * $micron}]] {
        lassign $point x y at
        if {[barred $areas $x $y]} { continue }
        if {$best eq "" || abs($at - $half) < $best} {
          set best [expr {abs($at - $half)}]
          set spot [list $x $y]
          set spot_at $at
        }
      }
      # The first node of the path beyond the repeater: loads whose own
      # path passes it are downstream of the repeater.
      foreach node $path {
        if {[dict get $distance $node] > $spot_at} {
          set beyond $node
          break
        }
      }
      if {$best eq ""} { continue }
      lassign $spot x y
      set repeater [odb::dbInst_create $block $master ${::slew_repair::prefix}_repeater_[incr ::slew_repair::repeater_count]]
      $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $repeater setPlacementStatus PLACED
      set upstream [odb::dbNet_create $block ${::slew_repair::prefix}_repeater_net_$::slew_repair::repeater_count]
      $upstream setSigType [$net getSigType]
      $iterm disconnect
      $iterm connect $upstream
      [$repeater findITerm A] connect $upstream
      [$repeater findITerm X] connect $net
      # Loads whose path along the wire does not pass the repeater stay
      # with the driver.
      set kept 0
      foreach load $loads {
        set node [nearest_node $edges {*}[centre $load]]
        set downstream 0
        while {[dict exists $previous $node]} {
          if {$node eq $beyond} {
            set downstream 1
            break
          }
          set node [dict get $previous $node]
        }
        if {!$downstream} {
          $load disconnect
          $load connect $upstream
          incr kept
        }
      }
      # Wire capacitance of the halves for the timer until extraction,
      # at 0.2 fF/um along the path
      set_load [expr {0.0002 * ($far_distance - $half) / $micron}] [get_nets [$net getName]]
      set_load [expr {0.0002 * $half / $micron}] [get_nets [$upstream getName]]
      incr added
      utl::info FLW 997 [format "Slew: %s, %.0f um along its wire to the farthest load, repeated at (%.0f, %.0f) um, %.0f um from the middle; %d loads stay with the driver." \
        $name [expr {$far_distance / double($micron)}] [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
        [expr {$best / double($micron)}] $kept]
    }
    global_connect
    utl::info FLW 998 "Slew: $added repeaters on long nets."
  }
  # The source of a net behind its buffers: the first driver that is not a
  # buffer, or the port
  proc source {net} {
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
        return "net:[$net getName]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
        return "pin:[$inst getName]/[[$driver getMTerm] getName]"
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  # The net of the nearest gate-copy pin to (x, y) whose net has the given
  # source; the given copy's own net where none is nearer
  proc nearest_source_net {copy pin x y} {
    set block [ord::get_db_block]
    set best [[$copy findITerm $pin] getNet]
    set source [source $best]
    lassign [centre [$copy findITerm $pin]] bx by
    set reach [expr {abs($bx - $x) + abs($by - $y)}]
    foreach inst [$block getInsts] {
      if {![string match *sdlclkp* [[$inst getMaster] getName]]} { continue }
      if {[string match *_split_* [$inst getName]]} { continue }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      lassign [centre $iterm] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d >= $reach} { continue }
      if {[source $net] ne $source} { continue }
      set best $net
      set reach $d
    }
    return $best
  }
  # Gate copies over a long span: a clock-gate copy (sdlclkp) whose register
  # lies more than a distance (um) from it gets a new copy beside that
  # register, on the same clock net, and the registers and antenna diodes nearer the far register than the old copy
  # go to the new copy's output. The tree stage's sets stop halving below
  # four registers (cts.tcl, copy_span), so two registers of a copy can lie
  # far apart: on run tap_leaf the copy u_gate_copy_64 of the block buffer's
  # fourth quarter drove two registers 225 um apart, and its edge read
  # 166.94 ps at tt against the sign-off's 150 ps. A copy has the function
  # of its gate, so the registers keep their clock; the old and the new copy
  # hang on the same first-level net. The enable (GATE) and scan enable (SCE)
  # reach the copies through buffer trees, so the new copy takes each from
  # the nearest other copy whose net has the same source behind its buffers:
  # hung on the old copy's own nets, the new copies of run tap_leaf's first
  # try stretched two of them by up to 250 um, and a scan-enable net of 51
  # pins read 1.11 ns against 0.75 ns at ss. Returns the number of copies
  # added.
  proc split_gate_copies {distance} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {$distance * $micron}]
    set added 0
    foreach copy [$block getInsts] {
      if {![string match *sdlclkp* [[$copy getMaster] getName]]} { continue }
      set out [[$copy findITerm GCLK] getNet]
      if {$out eq "NULL"} { continue }
      lassign [centre [$copy findITerm GCLK]] cx cy
      set far ""
      set flops {}
      set diodes {}
      foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [centre $iterm] x y
        set reach [expr {abs($x - $cx) + abs($y - $cy)}]
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
          lappend diodes [list $iterm $x $y]
          continue
        }
        lappend flops [list $iterm $x $y]
        if {$reach > $limit && ($far eq "" || $reach > [lindex $far 3])} {
          set far [list $iterm $x $y $reach]
        }
      }
      if {$far eq ""} { continue }
      lassign $far far_iterm fx fy reach
      # Registers and diodes nearer the far register than the copy move.
      set moving {}
      foreach item [concat $flops $diodes] {
        lassign $item iterm x y
        if {abs($x - $fx) + abs($y - $fy) < abs($x - $cx) + abs($y - $cy)} {
          lappend moving $iterm
        }
      }
      set index 1
      while {[$block findInst "[$copy getName]_split_$index"] ne "NULL"} { incr index }
      set name "[$copy getName]_split_$index"
      set split [odb::dbInst_create $block [$copy getMaster] $name]
      [$split findITerm CLK] connect [[$copy findITerm CLK] getNet]
      foreach pin {GATE SCE} {
        set own [[$copy findITerm $pin] getNet]
        set chosen [nearest_source_net $copy $pin $fx $fy]
        [$split findITerm $pin] connect $chosen
        utl::info FLW 1024 [format "Gate copy: %s/%s on net %s (source %s)." \
          [string map {\\ {}} $name] $pin [$chosen getName] [source $own]]
      }
      set net [odb::dbNet_create $block "[$out getName]_split_$index"]
      $net setSigType CLOCK
      [$split findITerm GCLK] connect $net
      set far_inst [$far_iterm getInst]
      lassign [$far_inst getLocation] x y
      $split setLocation $x $y
      $split setPlacementStatus PLACED
      foreach iterm $moving {
        $iterm disconnect
        $iterm connect $net
      }
      incr added
      utl::info FLW 1022 [format "Gate copy: %s %.0f um from %s, %d of its pins moved to the new copy %s." \
        [name $copy] [expr {$reach / double($micron)}] [name $far_inst] [llength $moving] [string map {\\ {}} $name]]
    }
    global_connect
    utl::info FLW 1023 "Gate copy: $added copies added for registers over $distance um from their copy."
    return $added
  }
}
