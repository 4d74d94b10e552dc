# Clock-tree and hold targets of one database in one mode at one corner

set odb $::env(CLOCK_ODB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
set sdc [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]/$mode.sdc
set limit_insertion [dict create clk_smp $::env(LIMIT_INSERTION_SMP) clk_lnk $::env(LIMIT_INSERTION_LNK)]
set limit_skew $::env(LIMIT_SKEW)
set limit_hold_area $::env(LIMIT_HOLD_AREA_PCT)

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $odb $sdc $cell_lib $sram_lib] {
  if {![file readable $file]} {
    utl::error CHK 200 "$file is missing."
  }
}

# Summary rows
set rows {}
set failures 0
proc record {figure object value limit status {note ""}} {
  global rows failures mode corner
  if {$status eq "FAIL"} {
    incr failures
  }
  lappend rows [list $mode $corner $figure $object $value $limit $status $note]
}

proc judge {value limit} {
  return [expr {$value <= $limit ? "pass" : "FAIL"}]
}

proc judge_below {value limit} {
  return [expr {$value < $limit ? "pass" : "FAIL"}]
}

proc ns {value} {
  return [format %.3f $value]
}

# Views
# The SRAM has a typical view only, which is read at every corner.
read_liberty $cell_lib
read_liberty $sram_lib
read_db $odb
set block [ord::get_db_block]

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
proc load_parasitics {} {
  global routed rc_rules corner out_dir
  if {$routed} {
    set spef $out_dir/$corner.spef
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
      write_spef $spef
    }
    read_spef $spef
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {$::global_route} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
}
# A globally routed database, with CLOCK_GLOBAL_ROUTE=1, is timed on the
# router's guides.
set ::global_route [expr {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)}]
load_parasitics
set parasitics [expr {$routed ? "extracted, [dict get $rc_rules $corner] RC" : ($::global_route ? "estimated from global routing" : "estimated from placement")}]

# Constraints
# Clock-path slew limits are taken from the SDC as it is read.
set clock_slew_limits [dict create]
rename set_max_transition checks_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set value [lsearch -inline -not -glob [lrange $args 0 end-1] -*]
    foreach object [lindex $args end] {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        set name [get_name $object]
        if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
          dict set clock_slew_limits $name $value
        }
      }
    }
  }
  uplevel 1 [list checks_set_max_transition {*}$args]
}

# The SDC takes its port budgets from the built tree. Its set_load calls only
# count once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
load_parasitics

# Clock network
# A structural walk from a port through buffers, inverters, clock gates and
# root selects. It returns the network pins and the register clock pins.
proc cell_role {cell pin} {
  set name [get_property $cell ref_name]
  if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $name]} {
    return [list through X]
  }
  if {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $name]} {
    return [list through Y]
  }
  if {[regexp {__s?dlclkp_\d+$} $name]} {
    return [expr {$pin eq "CLK" ? [list through GCLK] : [list load]}]
  }
  if {[regexp {__mux2_\d+$} $name] && $pin in {A0 A1}} {
    return [list through X]
  }
  # The clk_smp clock select is a NAND pair: a clock passes each NAND on
  # either input.
  if {[regexp {__nand2_\d+$} $name] && $pin in {A B}} {
    return [list through Y]
  }
  if {$pin in {CLK CLK_N GATE_N GATE clk0}} {
    return [list sink]
  }
  return [list load]
}

proc connected_pins {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc clock_walk {port} {
  set network {}
  set sinks {}
  set pending [list [sta::get_port_pin [get_ports $port]]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach pin [connected_pins $driver] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend network $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      lassign [cell_role $cell [get_property $pin lib_pin_name]] role output
      switch $role {
        through {
          lappend pending {*}[get_pins -of_objects $cell -filter "lib_pin_name == $output"]
        }
        sink {
          lappend sinks $pin
        }
      }
    }
  }
  return [list $network $sinks]
}

# Domains are the functional trees, also in shift mode where scan_clk drives both.
set domain_sinks [dict create]
set domain_of [dict create]
foreach domain {clk_smp clk_lnk} {
  lassign [clock_walk $domain] network sinks
  if {![llength $sinks]} {
    utl::error CHK 201 "No register is reached from $domain."
  }
  dict set domain_sinks $domain $sinks
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $domain_of $name]} {
      utl::error CHK 202 "$name is reached from both clk_smp and clk_lnk."
    }
    dict set domain_of $name $domain
  }
}

# Latest rising arrival of the mode's clock at a sink
proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

puts "Pelite-BPC clock targets: [file tail $odb], mode $mode, corner $corner, parasitics $parasitics"
puts ""

# Insertion delay and skew
puts [format "%-8s %6s %10s %10s %10s %8s  %s" domain sinks earliest latest skew limit "latest sink"]
set domain_times [dict create]
set latency_of [dict create]
dict for {domain sinks} $domain_sinks {
  set times {}
  set missing {}
  foreach pin $sinks {
    set time [latency $pin]
    if {$time eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend times [list $time [get_full_name $pin]]
    dict set latency_of [get_full_name [get_cells -of_objects $pin]] $time
  }
  if {[llength $missing]} {
    utl::error CHK 203 "[llength $missing] sinks of $domain have no clock arrival in mode $mode, for example [lrange $missing 0 2]."
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set insertion_limit [dict get $limit_insertion $domain]
  puts [format "%-8s %6d %10s %10s %10s %8s  %s" $domain [llength $times] [ns $earliest] [ns $latest] [ns $skew] \
    "[ns $insertion_limit] / [ns $limit_skew]" $latest_pin]
  record insertion_ns $domain [ns $latest] $insertion_limit [judge $latest $insertion_limit] $latest_pin
  record skew_ns $domain [ns $skew] $limit_skew [judge $skew $limit_skew]
  dict set domain_times $domain $times
}
puts ""

# With CLOCK_SPREAD=1, the clk_smp sinks by arrival in 0.1 ns bins and the
# clock path of the latest, for reading a tree before it is routed
if {[info exists ::env(CLOCK_SPREAD)] && $::env(CLOCK_SPREAD)} {
  set bins [dict create]
  foreach entry [dict get $domain_times clk_smp] {
    dict incr bins [format %.1f [expr {floor([lindex $entry 0] * 10) / 10.0}]]
  }
  puts "clk_smp sinks by arrival (ns, count):"
  foreach bin [lsort -real [dict keys $bins]] {
    puts [format "  %s  %5d" $bin [dict get $bins $bin]]
  }
  set latest_pin [lindex [dict get $domain_times clk_smp] end 1]
  report_checks -from [get_pins $latest_pin] -path_delay max -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3
}

# Hold slack
set worst_hold [sta::worst_slack_cmd min]
set worst_hold [sta::time_sta_ui $worst_hold]
set worst_endpoint ""
set lowest ""
foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$lowest eq "" || $slack < $lowest} {
    set lowest $slack
    set worst_endpoint [get_full_name [get_property $path endpoint]]
  }
}
puts "Worst hold slack: [ns $worst_hold] ns at $worst_endpoint"
record hold_slack_ns design [ns $worst_hold] "" report $worst_endpoint

# Hold between the two trees
# In shift mode one clock drives both trees, so the functional paths between
# them are hold-checked against the difference of the trees' insertion
# delays. They are reported on their own, in each direction.
if {$mode eq "shift"} {
  foreach {from to} {clk_smp clk_lnk clk_lnk clk_smp} {
    set launch [get_cells -of_objects [dict get $domain_sinks $from]]
    set capture [get_cells -of_objects [dict get $domain_sinks $to]]
    set lowest ""
    foreach path [find_timing_paths -path_delay min -from $launch -to $capture -group_path_count 1] {
      set slack [get_property $path slack]
      if {$lowest eq "" || $slack < $lowest} {
        set lowest $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$lowest eq ""} {
      puts "Hold from the $from tree to the $to tree: no path."
      record tree_hold_slack_ns "$from to $to" "" 0 report "no path"
      continue
    }
    puts "Hold from the $from tree to the $to tree: [ns $lowest] ns at $endpoint"
    record tree_hold_slack_ns "$from to $to" [ns $lowest] 0 [expr {$lowest >= 0 ? "pass" : "FAIL"}] $endpoint
  }
}

# SRAM input pins
# Their hold figures rest on the typical view at every corner, so they are
# estimates at ss and ff.
set sram_status [expr {[string match tt_* $corner] ? "report" : "estimate"}]
puts ""
puts [format "%-40s %12s  %s" "SRAM" "hold slack" "worst pin"]
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {csb0 web0 wmask0 addr0 din0} &&
        ![regexp {^(wmask0|addr0|din0)\[} [get_property $pin lib_pin_name]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  if {$worst eq ""} {
    utl::error CHK 204 "No hold check reaches the inputs of [get_full_name $cell]."
  }
  set label [expr {$sram_status eq "estimate" ? "[ns $worst] (est.)" : [ns $worst]}]
  puts [format "%-40s %12s  %s" [get_full_name $cell] $label $worst_pin]
  record sram_hold_slack_ns [get_full_name $cell] [ns $worst] "" $sram_status $worst_pin
}
puts ""

# SRAM read path
# From clk0 through dout0 and the read rotator to the block buffer, in the
# low phase of clk_smp. The access rests on the typical view, taken at ss at
# the constraints' SRAM derate, so the figure is an estimate at every
# corner. Setup is a target at ss alone.
set dout_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] \
               -filter "direction == output"] {
  if {[string match {dout0\[*} [get_property $pin lib_pin_name]]} {
    lappend dout_pins $pin
  }
}
if {[llength $dout_pins] != 256} {
  utl::error CHK 215 "Found [llength $dout_pins] SRAM dout0 pins, not 256."
}
set read_paths [find_timing_paths -through $dout_pins -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $read_paths]} {
  utl::error CHK 216 "No setup check runs through the SRAM dout0 pins."
}
set read_path [lindex $read_paths 0]
set read_slack [get_property $read_path slack]
set read_end [get_full_name [get_property $read_path endpoint]]
set read_start [get_full_name [get_property $read_path startpoint]]
if {[string match ss_* $corner]} {
  set read_status [expr {$read_slack >= 0 ? "pass" : "FAIL"}]
} else {
  set read_status estimate
}
puts [format "SRAM read path, setup: %s ns (est.) from %s to %s" [ns $read_slack] $read_start $read_end]
record sram_read_setup_slack_ns $read_start [ns $read_slack] 0 $read_status "estimate; to $read_end"
puts ""

# Port registers
set port_groups {s_axis_tvalid s_axis_tdata s_axis_tuser s_axis_tready m_axis_tvalid m_axis_tdata m_axis_tlast m_axis_tready}
if {$mode eq "shift"} {
  lappend port_groups scan_in scan_out
}
puts [format "%-14s %9s %10s %10s" port registers "min (ns)" "max (ns)"]
foreach group $port_groups {
  set ports [get_ports -quiet $group]
  if {![llength $ports]} {
    utl::error CHK 205 "Port $group is missing."
  }
  set registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[sta::object_type $pin] ne "Pin"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $latency_of $name]} {
        dict set registers $name [dict get $latency_of $name]
      }
    }
  }
  if {![dict size $registers]} {
    utl::error CHK 206 "No register found on the paths of port $group."
  }
  set times [dict values $registers]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-14s %9d %10s %10s" $group [dict size $registers] [ns $low] [ns $high]]
  record port_latency_min_ns $group [ns $low] "" report "[dict size $registers] registers"
  record port_latency_max_ns $group [ns $high] "" report "[dict size $registers] registers"
}
puts ""

# Clock-path slew
if {![dict size $clock_slew_limits]} {
  puts "Clock-path slew: $sdc sets no set_max_transition -clock_path, so nothing is measured."
  record clock_slew_ns all "" "" n/a "no clock-path limit in the SDC"
} else {
  dict for {clock limit} $clock_slew_limits {
    set over 0
    set worst 0.0
    set worst_pin ""
    set checked 0
    foreach source [get_property [get_clocks $clock] sources] {
      lassign [clock_walk [get_full_name $source]] network sinks
      foreach pin $network {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          utl::error CHK 207 "No slew at [get_full_name $pin]."
        }
        incr checked
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          incr over
          if {$over <= 10} {
            puts "  [get_full_name $pin]: [ns $slew] ns over [ns $limit]"
          }
        }
      }
    }
    puts "Clock-path slew of $clock: $checked pins, worst [ns $worst] ns at $worst_pin, $over over [ns $limit] ns"
    record clock_slew_ns $clock [ns $worst] $limit [expr {$over ? "FAIL" : "pass"}] "$checked pins, $over over"
  }
}

# Clock slew at the sinks
# Reported in every mode and corner by the kind of cell that drives the
# sink, since the sign-off holds register clock pins to 150 ps at tt.
dict for {domain sinks} $domain_sinks {
  set worst [dict create]
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error CHK 208 "No slew at [get_full_name $pin]."
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set kind other
    if {[llength $driver]} {
      set ref [get_property [get_cells -of_objects [lindex $driver 0]] ref_name]
      regexp {__([a-z0-9]+)_\d+$} $ref -> kind
    }
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
  }
  dict for {kind entry} $worst {
    lassign $entry slew pin
    puts [format "Clock slew at %s sinks behind %s: worst %s ns at %s" $domain $kind [ns $slew] $pin]
    record sink_slew_ns "$domain $kind" [ns $slew] "" report $pin
  }
}

# Hold buffers
# The resizer names every buffer that hold repair inserts holdN, and no
# other step uses that prefix.
if {[info exists ::env(CLOCK_HOLD_AREA)] && $::env(CLOCK_HOLD_AREA)} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set percent [expr {100.0 * $hold_area / $cell_area}]
  puts ""
  puts [format "Hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %s%%)" \
    $hold_count $hold_area $cell_area $percent $limit_hold_area]
  record hold_buffer_area_pct design [format %.2f $percent] $limit_hold_area [judge_below $percent $limit_hold_area] \
    "$hold_count cells, [format %.1f $hold_area] um2"
}

# Summary
set file [open $out_dir/${mode}_$corner.csv w]
foreach row $rows {
  set fields [lmap field [linsert $row 0 [file tail $odb]] {
    expr {[string first , $field] >= 0 ? "\"$field\"" : $field}
  }]
  puts $file [join $fields ,]
}
close $file
puts ""
if {$failures} {
  utl::error CHK 210 "$failures clock targets missed in mode $mode at $corner."
}
puts "All clock targets met in mode $mode at $corner."
