# SRAM leaves on the built tree, then timing repair in both modes

set block [ord::get_db_block]

# Propagated clocks
# The SDC counts port delays from the mean clock arrival once the tree
# exists, so it is read again now. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins below a net, through the tree's buffers, inverters and
# gates
proc clock_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {clk(buf|inv)} $master]} {
        lappend pending [[$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match *sdlclkp* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM leaves
# Each bank's clk0 leaf is chosen so that the pin leads the registers that
# read it, without widening the tree's spread: of the clock buffers and
# clock delay buffers, the one whose clk0 arrival at ss is nearest the
# earliest register arrival of the whole tree, and not before it, stays
# (the earliest of them if all come before). A clkbuf_16 was 3 to 6 ps
# earlier than a clkbuf_8 and did not fit the leaf's place. The read data
# leaves on the falling edge at clk0 and has only the low phase to the
# block buffer, whose gated registers are among the latest, so every
# picosecond of lead is read time; the SRAM inputs gain the same on hold.
set_case_analysis 0 [get_ports test_mode]
set earliest ""
set slice 0
foreach nets $::clock_smp_slices {
  set times {}
  foreach name $nets {
    lappend times {*}[lmap iterm [clock_sinks [$block findNet $name]] {arrival $iterm}]
  }
  set first [tcl::mathfunc::min {*}$times]
  if {$earliest eq "" || $first < $earliest} {
    set earliest $first
  }
  utl::info FLW 948 [format "slice %d: %d clock pins, earliest %.3f ns, mean %.3f ns, latest %.3f ns at ss" \
    $slice [llength $times] $first [mean $times] [tcl::mathfunc::max {*}$times]]
  incr slice
}
foreach leaf $::clock_smp_sram_leaves {
  lassign $leaf bank_name driver_name slice
  set driver [$block findInst $driver_name]
  set clock_pin [[$block findInst $bank_name] findITerm clk0]
  set best ""
  set tried {}
  foreach size {clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
    set time [arrival $clock_pin]
    lappend tried [format "%s %.3f" $size $time]
    # a score that puts every arrival at or after the earliest register
    # ahead of every one before it
    set score [expr {$time >= $earliest ? $time - $earliest : 1000.0 + $earliest - $time}]
    if {$best eq "" || $score < $best_score} {
      set best $size
      set best_score $score
      set best_time $time
    }
  }
  $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
  utl::info FLW 949 [format "%s clk0: %s leaf, %.3f ns against the earliest register's %.3f ns at ss (slice %d; tried %s)" \
    $bank_name $best $best_time $earliest $slice [join $tried ", "]]
}
unset_case_analysis [get_ports test_mode]

# Single-load buffers
# The builder puts its root buffer next to the first buffer of the tree, and
# the short tree of scan_clk ends in a buffer for each mux. A tree buffer that
# drives nothing but one more buffer is one stage too many, so it goes.
set chained {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  if {[llength $loads] == 1 && [string match *clkbuf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend chained [string map {\\ {}} [$inst getName]]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
utl::info FLW 944 "Removed [llength $chained] clock buffers that drove a single buffer."

detailed_placement

estimate_parasitics -placement
report_clock_latency -clock clk_smp
report_clock_latency -clock clk_lnk

# Timing repair
# The gate copies put up to 139 more loads on each gate's enable and on
# scan_en, so those nets are buffered before the timing repair.
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
