# Clock roots and the clk_smp tree, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set micron [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/tie_padding.tcl

# The cell on a net whose master matches a pattern
proc net_cell {net pattern} {
  foreach iterm [$net getITerms] {
    if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 940 "No $pattern cell on net [$net getName]."
}

proc port_cell {port pattern} {
  return [net_cell [[[ord::get_db_block] findBTerm $port] getNet] $pattern]
}

# The point just inside the core next to a port's pin
proc inside_pin {port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

proc place_at {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [[$inst getMaster] getWidth]
  set x [expr {int(min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width))}]
  set y [expr {int(min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Band geometry
# The band is the free height between the banks at a given x. At its ends
# the turned banks cover its middle line, so each point takes the middle of
# the tallest gap between macros at its own x.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}

# The band proper lies between the upright rows, and a point in a channel
# stays within that height.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set ::band_bottom [$core yMin]
set ::band_top [$core yMax]
foreach box $::macro_boxes {
  if {[$box yMax] < $middle} {
    set ::band_bottom [expr {max($::band_bottom, [$box yMax])}]
  } elseif {[$box yMin] > $middle} {
    set ::band_top [expr {min($::band_top, [$box yMin])}]
  }
}

proc band_middle {x} {
  set core [[ord::get_db_block] getCoreArea]
  set covers [list [list [$core yMin] $::band_bottom] [list $::band_top [$core yMax]]]
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      lappend covers [list [$box yMin] [$box yMax]]
    }
  }
  set bottom [$core yMin]
  set best_height -1
  foreach cover [concat [lsort -integer -index 0 $covers] [list [list [$core yMax] [$core yMax]]]] {
    lassign $cover low high
    if {$low - $bottom > $best_height} {
      set best_height [expr {$low - $bottom}]
      set best [expr {($low + $bottom) / 2}]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  return $best
}

# The band's northeast corner, under the north row's last bank
set corner_bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [$core yMax] - 30 * $micron
      && ($corner_bank eq "" || [[$inst getBBox] xMax] > [[$corner_bank getBBox] xMax])} {
    set corner_bank $inst
  }
}
# Below the bank's pin buffer rows and keep-out, in open rows
set band_corner [list [expr {[$core xMax] - 40 * $micron}] [expr {[[$corner_bank getBBox] yMin] - 40 * $micron}]]

# scan_clk port buffer
# Each functional clock port drives only its root select, which serves as
# its port buffer. scan_clk drives both roots, so it gets a buffer of its own
# at the band's corner, beside the clk_smp root, from where it reaches the
# clk_lnk mux.
set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clock_port_scan_clk]
set port_net [[$block findBTerm scan_clk] getNet]
set buffered [odb::dbNet_create $block scan_clk_buffered]
$buffered setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered
lassign $band_corner x y
place_at $buffer [expr {$x - 10 * $micron}] [expr {$y + $row_height}]

# Root cells
# The clk_smp select is a NAND pair from the RTL, placed with its select
# inverter and its scan NAND at the band's corner. The clk_lnk mux sits at
# its pin, sized up to drive the builder's first buffer with a sharp edge.
# The reset synchronizer of each domain goes beside its root.
set clock_nand [port_cell clk_smp *nand2*]
set select_nand [net_cell [[$clock_nand findITerm Y] getNet] *nand2_8]
set scan_nand [net_cell [[$select_nand findITerm B] getNet] *nand2*]
set select_inverter [net_cell [[$clock_nand findITerm B] getNet] *inv*]
set root_net [[$select_nand findITerm Y] getNet]
lassign $band_corner x y
set offset 0
foreach inst [list $clock_nand $select_nand $scan_nand $select_inverter] {
  place_at $inst [expr {$x - $offset * 4 * $micron}] $y
  incr offset
}

set lnk_mux [port_cell clk_lnk *mux2*]
$lnk_mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
place_at $lnk_mux {*}[inside_pin clk_lnk]

foreach {domain root} [list smp $clock_nand lnk $lnk_mux] {
  lassign [$root getLocation] x y
  set step [expr {$domain eq "smp" ? -$row_height : $row_height}]
  set offset 1
  foreach inst [$block getInsts] {
    if {[string match "u_reset_sync_$domain.*" [$inst getName]]} {
      set target [expr {$y + $offset * $step}]
      $inst setLocation [expr {$domain eq "smp" ? $x : $x - 3 * [[$root getMaster] getWidth]}] \
        [expr {min(max($target, [$core yMin]), [$core yMax] - $row_height)}]
      incr offset
    }
  }
}

# Clock gates
# The wrapper's gate is the kit's _1 size, whose edge on eight registers is
# over 1 ns at ss, so every gate and copy is the _4 size.
set strong_gate [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $strong_gate
  }
}

# SRAM clock pins
# The tree builder would give macro clock pins a tree of their own, so they
# come off the net here and each gets a leaf in its slice below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
    [$inst findITerm clk0] disconnect
  }
}

# Sink sets
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {max(1, [llength $sinks] * $first_parts / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $first_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Sets of at most a given size, each within a span (um) where the count
# allows: a set that is still longer is halved while each half keeps at
# least a given number of sinks.
proc cluster {sinks size span least} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set pending [split_sinks $sinks [expr {int(ceil([llength $sinks] / double($size)))}]]
  set result {}
  while {[llength $pending]} {
    set pending [lassign $pending part]
    if {[llength $part] >= 2 * $least && [sink_span $part] > $span * $micron} {
      lappend pending {*}[split_sinks $part 2]
    } else {
      lappend result $part
    }
  }
  return $result
}

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  return [list $x $y]
}

# The sink nearest a point, whose row is a legal spot for a cell beside it
proc nearest_sink {sinks x y} {
  set best ""
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spot [lrange $sink 1 2]
    }
  }
  return $spot
}

# A tree cell at a point, fed from a net, driving a new clock net
proc tree_cell {name master x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  set inst [odb::dbInst_create $block $master ${name}_driver]
  place_at $inst $x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm [expr {[string match *clkinv* [$master getName]] ? "Y" : "X"}]] connect $net
  return $net
}

proc connect_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# clk_smp sinks
# Free registers hang on the root net and gated ones behind the wrapper
# gates. Each register and each bank's clk0 is a clock pin of the tree.
set free {}
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free [list $iterm {*}[$inst getLocation]]
  }
}
set gated {}
foreach gate $gates {
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  dict set gated $gate $flops
}

# Slices
# The band is cut into eight slices along x, one for each tap. A slice's
# share is half its share of the leaves and half its share of the band's
# length: by leaves alone the sparse slice east of the middle was 660 um
# wide, its tap drove 0.53 pF and its registers came 0.2 ns after the rest.
# A buffer leaf serves up to 16 registers and a gate copy up to 8, so a
# gated register counts twice.
set leaf_size 16
set copy_size 8
set tap_count 8
set weighted {}
foreach sink $free {
  lappend weighted [list [lindex $sink 1] 1 free $sink]
}
dict for {gate flops} $gated {
  foreach sink $flops {
    lappend weighted [list [lindex $sink 1] 2 $gate $sink]
  }
}
set weighted [lsort -integer -index 0 $weighted]
set total [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
set west [lindex $weighted 0 0]
set length [expr {[lindex $weighted end 0] - $west}]
set slices {}
set running 0
foreach item $weighted {
  set share [expr {($running / double($total) + ([lindex $item 0] - $west) / double($length)) / 2}]
  set slice [expr {min($tap_count - 1, int($share * $tap_count))}]
  dict lappend slices $slice $item
  incr running [lindex $item 1]
}

# Leaves
# A buffer leaf (clkbuf_16) serves up to 16 registers within about 100 um.
# A clock gate stands at the leaf level: the gate is copied once for each
# set of up to 8 of its registers in a slice, because an sdlclkp_4 with 16
# pins and 0.27 mm of wire gives a 0.22 ns edge at tt against the sign-off's
# 150 ps at the registers. The wrapper's own gate serves its first set.
set leaf_span 100
# A copy's registers lie within 50 um: with 100 um a copy of an output FIFO
# entry, whose registers are spread among the other entries', drove 0.07 pF
# in 0.64 ns at ss, against 0.38 ns for a 16-pin buffer leaf, and with
# 60 um one gave a 0.154 ns edge at tt after global routing.
set copy_span 50
set slice_leaves {}
set gate_used {}
set copy_count 0
set leaf_count 0
for {set slice 0} {$slice < $tap_count} {incr slice} {
  set by_gate {}
  foreach item [dict get $slices $slice] {
    dict lappend by_gate [lindex $item 2] [lindex $item 3]
  }
  set leaves {}
  dict for {owner sinks} $by_gate {
    if {$owner eq "free"} {
      set index 0
      foreach part [cluster $sinks $leaf_size $leaf_span 4] {
        lappend leaves [list buffer clock_smp_leaf_${slice}_$index $part {*}[centre $part]]
        incr index
        incr leaf_count
      }
      continue
    }
    foreach part [cluster $sinks $copy_size $copy_span 2] {
      lappend leaves [list gate $owner $part {*}[centre $part]]
    }
  }
  dict set slice_leaves $slice $leaves
}

# Gate copies
set gate_leaves {}
for {set slice 0} {$slice < $tap_count} {incr slice} {
  set leaves {}
  foreach leaf [dict get $slice_leaves $slice] {
    lassign $leaf kind owner part x y
    if {$kind eq "gate"} {
      set gate $owner
      if {![dict exists $gate_used $gate]} {
        dict set gate_used $gate 0
        set copy $gate
        set net [[$gate findITerm GCLK] getNet]
      } else {
        dict incr gate_used $gate
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_[dict get $gate_used $gate]"]
        foreach pin {GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy_[dict get $gate_used $gate]"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        incr copy_count
      }
      place_at $copy {*}[nearest_sink $part $x $y]
      connect_sinks $part $net
      set leaf [list gate $copy $part $x $y]
    }
    lappend leaves $leaf
  }
  dict set slice_leaves $slice $leaves
}

# Tap tree
# From the root a clkinv_16 drives the long haul west along the band to its
# centre, and a binary tree of clkinv_16 arms runs from there to the eight
# taps, so that every tap is the same four inverters from the root. Each
# driver's load is its wire and the next two drivers, at most about 0.3 pF.
# The tap, a clkinv_16, drives twelve first-level clkinv_8 drivers, each at
# the centre of its share of the slice's leaves, which makes six inversions
# to every leaf. Every tap has the same number of first-level drivers, so
# that the taps' loads differ only by their wire. With ten, one first-level
# driver of 21 leaves took 0.54 ns at ss.
set first_count_per_tap 12
set first_nets {}
set tap_nets {}
set taps {}
set first_count 0
for {set slice 0} {$slice < $tap_count} {incr slice} {
  set points [lmap leaf [dict get $slice_leaves $slice] {list $leaf {*}[lrange $leaf 3 4]}]
  set groups [split_sinks $points $first_count_per_tap]
  set centres [lmap group $groups {centre $group}]
  lassign [centre [lmap point $centres {list {} {*}$point}]] x y
  lappend taps [list $x [band_middle $x] $groups]
}

proc midpoint {first second} {
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  return [list $x [band_middle $x]]
}

set branch_points [lmap {first second} $taps {midpoint $first $second}]
set arm_points [lmap {first second} $branch_points {midpoint $first $second}]
set centre_point [midpoint {*}$arm_points]
lassign [$select_nand getLocation] root_x root_y
set haul_x [expr {int($root_x - 0.15 * ($root_x - [lindex $centre_point 0]))}]
set haul_net [tree_cell clock_smp_haul clkinv_16 $haul_x [band_middle $haul_x] $root_net]

set driver_count 1
set leaf_nets {}
foreach side {0 1} {
  set arm_net [tree_cell clock_smp_arm_$side clkinv_16 {*}$centre_point $haul_net]
  set side_net [tree_cell clock_smp_side_$side clkinv_16 {*}[lindex $arm_points $side] $arm_net]
  incr driver_count 2
  foreach branch [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set branch_net [tree_cell clock_smp_branch_$branch clkinv_16 {*}[lindex $branch_points $branch] $side_net]
    incr driver_count
    foreach slice [list [expr {2 * $branch}] [expr {2 * $branch + 1}]] {
      lassign [lindex $taps $slice] x y groups
      set tap_net [tree_cell clock_smp_tap_$slice clkinv_16 $x $y $branch_net]
      dict set tap_nets $slice [list $tap_net $x $y]
      incr driver_count
      set index 0
      foreach group $groups {
        set sinks [concat {*}[lmap point $group {lindex [lindex $point 0] 2}]]
        set first_net [tree_cell clock_smp_first_${slice}_$index clkinv_8 {*}[nearest_sink $sinks {*}[centre $group]] $tap_net]
        dict lappend first_nets $slice [list $first_net {*}[centre $group]]
        incr first_count
        foreach point $group {
          lassign [lindex $point 0] kind owner part x y
          if {$kind eq "gate"} {
            [$owner findITerm CLK] disconnect
            [$owner findITerm CLK] connect $first_net
          } else {
            connect_sinks $part [tree_cell $owner clkbuf_16 {*}[nearest_sink $part $x $y] $first_net]
          }
        }
        incr index
      }
    }
  }
}

# SRAM leaves
# Each bank's clk0 gets a leaf of its own, placed by the register nearest
# the pin because the pins face keep-outs, behind a first-level clkinv_8 of
# its own on the tap nearest the pin, placed by the tap. On a shared
# first-level driver the leaf took that driver's arrival: bank 3's hung on
# one of 23 loads in the latest slice (0.55 ns, slew 0.45 ns at ss), was
# later than the earliest register with every size tried, and on the global
# route came 0.21 ns later still than its placement estimate (runs record
# reset_edge). A driver with one load is early and its delay hardly moves
# with the wire model, so the post-tree script can size the leaf to land at
# the earliest register. The tap gains one input and a short wire.
set all_sinks [concat $free {*}[dict values $gated]]
set ::clock_smp_sram_leaves {}
foreach bank $banks {
  set pin [[$bank findITerm clk0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  dict for {slice tap} $tap_nets {
    lassign $tap net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tap
      set nearest_distance $distance
      set nearest_slice $slice
    }
  }
  set slice $nearest_slice
  set name clock_smp_sram_[string map {u_bank_array. {} .u_sram {}} [$bank getName]]
  set first_net [tree_cell ${name}_first clkinv_8 {*}[lrange $nearest 1 2] [lindex $nearest 0]]
  incr first_count
  set net [tree_cell $name clkbuf_8 {*}[nearest_sink $all_sinks $pin_x $pin_y] $first_net]
  [$bank findITerm clk0] connect $net
  lappend ::clock_smp_sram_leaves [list [$bank getName] ${name}_driver $slice]
}
set ::clock_smp_slices {}
for {set slice 0} {$slice < $tap_count} {incr slice} {
  lappend ::clock_smp_slices [lmap first [dict get $first_nets $slice] {[lindex $first 0] getName}]
}

utl::info FLW 945 "clk_smp tree: [llength $free] free and [tcl::mathop::+ {*}[lmap flops [dict values $gated] {llength $flops}]] gated registers, $tap_count taps, $driver_count trunk and tap drivers, $first_count first-level drivers, $leaf_count buffer leaves, [llength $gates] gates with $copy_count copies, [llength $banks] SRAM leaves."
foreach tap $taps slice [lsort -integer [dict keys $slices]] {
  utl::info FLW 947 [format "tap %d at %.0f %.0f um: %d first-level drivers, %d leaves" $slice \
    [expr {[lindex $tap 0] / double($micron)}] [expr {[lindex $tap 1] / double($micron)}] \
    [llength [lindex $tap 2]] [llength [dict get $slice_leaves $slice]]]
}

global_connect

# The root cells and the tree have to be legal before the tree builder
# places the clk_lnk tree, and stay where they are after.
detailed_placement
foreach inst [list $clock_nand $select_nand $scan_nand $select_inverter $lnk_mux] {
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[string match clock_smp_* [$inst getName]] || [string match clock_port_* [$inst getName]]
      || [string match *sdlclkp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Tree builder nets
# The builder makes only the clk_lnk tree.
set lnk_net [[$lnk_mux findITerm X] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [$lnk_net getName]]]

# Clock wires
# The clock is routed on met3 and met4, whose resistance is a sixth of met1's.
set_wire_rc -clock -layers {met3 met4}

# The flow clones each clock-tree inverter next to its register loads after
# this hook, so that the builder does not buffer inverted clocks. The clk_smp
# tree is built here with its inverters in pairs and the builder makes only
# the clk_lnk tree, which has none, so the step is left out.
proc repair_clock_inverters {args} {
  utl::info FLW 946 "Clock inverters kept where the clk_smp tree put them."
}
