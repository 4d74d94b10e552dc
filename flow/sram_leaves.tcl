# clk0 leaves sized again on the routed layout, the ECO's first step
#
# The post-tree script sizes each bank's clk0 leaf on the placement
# estimate, so that clk0 lands at the earliest register arrival of the
# clk_smp tree at ss and not before it. On the global route of run tap_leaf's
# first try the eight clk0 pins rose 0.22 to 0.40 ns after that estimate,
# against 0.15 ns for the earliest register, since a clock delay buffer's
# delay follows its input edge and load closely. The same choice is
# therefore made again here, on the parasitics that the ECO
# reads, among the same cells. No clock stage is added or removed, and a
# resized leaf is legalized and its nets rerouted like every other resized
# cell. Tried on run tap_leaf's global route, with the router's estimate
# written as SPEF and read back as the ECO reads its extraction, it changed
# all eight leaves (clk0 at 3.000 to 3.131 ns against 3.000 ns, from 3.140 to
# 3.282 ns), and the worst read path at ss went from -0.129 to +0.047 ns.
namespace eval sram_leaves {
  variable sizes {clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
}

# Earliest rise arrival at the clock pins of the registers of clk_smp, SRAMs
# left out, in the functional mode
proc sram_leaves::earliest_register {} {
  set earliest ""
  foreach pin [all_registers -clock [get_clocks clk_smp] -clock_pins] {
    if {[string match *sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      continue
    }
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

# Each leaf: the one whose clk0 arrival is nearest the earliest register
# arrival and not before it, or the earliest of them if all come before.
# Returns the number of leaves whose cell changed.
proc sram_leaves::size {} {
  variable sizes
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  set earliest [earliest_register]
  if {$earliest eq ""} {
    utl::error FLW 1016 "No clk_smp register arrival to size the clk0 leaves on."
  }
  set changed 0
  set leaves 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_smp_sram_*_driver $name] || [string match *_first_driver $name]} {
      continue
    }
    set clock_pin ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set clock_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
    if {$clock_pin eq ""} {
      utl::error FLW 1017 "Leaf $name drives no SRAM clock pin."
    }
    incr leaves
    set old [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set before [get_property [get_pins $clock_pin] arrival_max_rise]
    set tried {}
    set best ""
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
      set time [get_property [get_pins $clock_pin] arrival_max_rise]
      lappend tried [format "%s %.3f" $size $time]
      # The trials are judged on the parasitics that were read in only if a
      # swap leaves them in place: where the session estimates parasitics,
      # the swap has them estimated again for the leaf's nets (on the
      # global route of run tap_leaf, bank 0's clk0 read 3.180 ns before
      # the trials and 3.118 ns with the same cell after them).
      if {$size eq $old && abs($time - $before) > 0.001} {
        utl::error FLW 1020 [format "%s: clk0 read %.3f ns with its own cell before the trials and %.3f ns after them, so the trials were not timed on the same parasitics." \
          $clock_pin $before $time]
      }
      set score [expr {$time >= $earliest ? $time - $earliest : 1000.0 + $earliest - $time}]
      if {$best eq "" || $score < $best_score} {
        set best $size
        set best_score $score
        set best_time $time
      }
    }
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
    if {$best ne $old} {
      incr changed
      # the tree stage fixed its tree cells; this one may move in legalization
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 1015 [format "%s: %s leaf (was %s), %.3f ns against the earliest register's %.3f ns (tried %s)" \
      $clock_pin $best $old $best_time $earliest [join $tried ", "]]
  }
  unset_case_analysis [get_ports test_mode]
  if {$leaves != 8} {
    utl::error FLW 1018 "Found $leaves clk0 leaves, not 8."
  }
  return $changed
}
