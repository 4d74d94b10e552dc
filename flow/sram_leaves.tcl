# clk0 leaves sized again on the routed layout, the ECO's first step
#
# The post-tree script sizes each bank's clk0 leaf on the placement
# estimate, so that clk0 lands at the earliest register arrival of the
# clk_smp tree at ss and not before it. On the global route of run tap_leaf's
# first try the eight clk0 pins rose 0.22 to 0.40 ns after that estimate,
# against 0.15 ns for the earliest register, since a clock delay buffer's
# delay follows its input edge and load closely (on the global route of run
# tap_leaf itself, timed in a session of this step's code, the choice kept
# all eight leaves: clk0 at 3.054 to 3.165 ns against 3.042 ns). The same
# choice is therefore made again here, on the parasitics that the ECO
# reads, among the same cells. No clock stage is added or removed, and a
# resized leaf is legalized and its nets rerouted like every other resized
# cell.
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
    set tried {}
    set best ""
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
      set time [get_property [get_pins $clock_pin] arrival_max_rise]
      lappend tried [format "%s %.3f" $size $time]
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
