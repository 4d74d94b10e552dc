# SRAM clocks advanced where their read paths miss setup (timing ECO)
#
# The tree stage delays each SRAM branch with clkbuf_16 stages so that clk0
# lands 0.3 ns ahead of the latest tap (post_cts.tcl), on estimated wires.
# On the seventh pass's routed layout bank3's clk0 came 0.375 ns after the
# clock of the block buffer's quarter 3, and the reads of banks 0, 3 and 7
# into that quarter missed setup at ss by up to 0.081 ns (run route_band,
# seventh pass). A bank whose read paths miss setup loses one of those
# delay stages at a time, as long as its write paths keep a setup margin
# and its read paths a hold margin at least the stage's delay larger.
namespace eval sram_skew {
  proc worst {args} {
    set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e9 }
    return [get_property [lindex $ends 0] slack]
  }
  # The delay stages in front of a bank's clock branch, nearest the bank first
  proc stages {bank} {
    set block [ord::get_db_block]
    set found {}
    set net [[$bank findITerm clk0] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} { break }
      if {[regexp {^clock_smp_delay_\d+_buffer$} [$driver getName]]} {
        lappend found $driver
      } elseif {[llength $found]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    return $found
  }
  proc remove_stage {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  proc run {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set removed 0
    foreach bank [$block getInsts] {
      if {![[$bank getMaster] isBlock]} { continue }
      set name [$bank getName]
      while 1 {
        set read [worst -from [get_cells $name] -path_delay max]
        if {$read >= $setup_margin} { break }
        set stages [stages $bank]
        if {![llength $stages]} { break }
        set stage [lindex $stages 0]
        set stage_name [$stage getName]
        set delay [expr {[get_property [get_pins $stage_name/X] arrival_max_rise] - [get_property [get_pins $stage_name/A] arrival_max_rise]}]
        set write [worst -to [get_cells $name] -path_delay max]
        set hold [worst -from [get_cells $name] -path_delay min]
        if {$write - $delay < $setup_margin || $hold - $delay < $hold_margin} {
          utl::info FLW 982 [format "%s: reads %.3f ns, writes %.3f ns, read hold %.3f ns; stage %s (%.3f ns) kept." $name $read $write $hold $stage_name $delay]
          break
        }
        remove_stage $stage
        incr removed
        utl::info FLW 981 [format "%s: reads %.3f ns, writes %.3f ns, read hold %.3f ns; stage %s (%.3f ns) removed." $name $read $write $hold $stage_name $delay]
      }
    }
    utl::info FLW 983 "SRAM clocks: $removed delay stages removed."
  }
}
