# A delay stage behind the clock leaf of a register that misses setup
# (timing ECO)
#
# After sizing, one path of the seventh pass still missed setup at ss: 28
# gates from the block buffer's quarter 1 to the sign-magnitude stage's
# exponent[3], whose gated branch came 0.25 ns before the launching one
# (-0.080 ns in the sign-off, run route_band, seventh pass). A register
# within a margin of missing setup gets its capture clock later: a clkbuf_16 goes between
# its leaf buffer and the leaf's registers, beside the leaf buffer, so that
# only the short leaf net is routed again. That is done where every
# register of the leaf keeps a setup margin on the paths that it launches
# and a hold margin on the paths that it captures, after the stage's delay
# at the slow and at the fast corner; hold repair follows.
namespace eval leaf_skew {
  proc worst {args} {
    set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e9 }
    return [get_property [lindex $ends 0] slack]
  }
  # The stages are named <prefix>_<n>, so that a later ECO round gives new
  # names.
  proc run {slack_max setup_margin hold_margin setup_delay hold_delay {prefix clock_smp_skew}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set added 0
    set done {}
    # The endpoints are read before any edit, which the timer's paths do
    # not survive.
    set misses {}
    foreach end [find_timing_paths -path_delay max -slack_max $slack_max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      lappend misses [list [get_full_name [get_cells -of_objects $pin]] \
        [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $end slack]]
    }
    foreach item $misses {
      lassign $item cell inst miss
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} { continue }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} { continue }
      set leaf_net [$clock_pin getNet]
      set leaf ""
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
      }
      if {$leaf eq "" || ![string match *clkbuf* [[$leaf getMaster] getName]] || [$leaf getName] in $done} { continue }
      lappend done [$leaf getName]
      set registers {}
      foreach iterm [$leaf_net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} { lappend registers [get_cells [[$iterm getInst] getName]] }
      }
      set launch [worst -from $registers -path_delay max]
      set capture [worst -to $registers -path_delay min]
      if {$launch - $setup_delay < $setup_margin || $capture - $hold_delay < $hold_margin} {
        utl::info FLW 985 [format "%s (%.3f ns): leaf %s kept, its registers launch with %.3f ns of setup and capture with %.3f ns of hold." $cell $miss [$leaf getName] $launch $capture]
        continue
      }
      set name ${prefix}_$added
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      lassign [$leaf getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$leaf findITerm X] disconnect
      [$leaf findITerm X] connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      incr added
      utl::info FLW 984 [format "%s (%.3f ns): a stage behind leaf %s, whose registers launch with %.3f ns of setup and capture with %.3f ns of hold." $cell $miss [$leaf getName] $launch $capture]
    }
    global_connect
    utl::info FLW 986 "Leaf skew: $added stages added."
  }
}
