# Legalization and reroute of an ECO round's edits

source $::env(FLOW_DIR)/pin_escape.tcl

namespace eval eco_reroute {
  variable before
  variable places

  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  proc inst_key {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Connections and places before the edits
  proc snapshot {} {
    variable before
    variable places
    set block [ord::get_db_block]
    set before [dict create]
    foreach net [$block getNets] {
      dict set before [$net getName] [net_pins $net]
    }
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [inst_key $inst]
    }
  }

  # Cells that stand within a tie cell's padding (tie_padding.tcl). The
  # antenna rounds after detailed routing place their diodes without it: on
  # run tap_leaf a diode abutted a conb_1, and the ECO's placement check
  # stopped on it (DPL-0011). Returns their names.
  proc padding_neighbours {} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set pad [$site getWidth]
    set rows [dict create]
    set ties {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend ties $inst
      }
    }
    set names {}
    foreach tie $ties {
      set box [$tie getBBox]
      set left [expr {[$box xMin] - $pad}]
      set right [expr {[$box xMax] + $pad}]
      foreach cell [dict get $rows [$box yMin]] {
        lassign $cell x0 x1 inst
        if {$inst ne $tie && $x1 > $left && $x0 < $right} {
          lappend names [$inst getName]
        }
      }
    }
    return $names
  }

  # Only new and resized cells move in legalization, and cells within a tie
  # cell's padding: the others are locked around it, so that their nets
  # keep their wires.
  proc legalize {} {
    variable places
    set block [ord::get_db_block]
    set free [padding_neighbours]
    foreach name $free {
      utl::info FLW 1021 "ECO: $name stands within a tie cell's padding and may move."
    }
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$name in $free} {
        continue
      }
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] && [dict get $places $name] eq [inst_key $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {500 700}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # Nets whose pins changed or moved lose their wires, and the router
  # connects them again. Returns their count.
  proc destroy_touched {} {
    variable before
    variable places
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name] || [dict get $places $name] ne [inst_key $inst]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
          }
        }
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        dict set touched $name 1
      }
    }
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    return [dict size $touched]
  }

  # Reroute, antenna rounds and the turned banks' escapes
  #
  # Rerouted nets go back to the global route's guides, with patches up to
  # 150 um to pins that those miss; nets of over 50 pins lend no guides to
  # the nets of their cells. The routing layers are the database's (set at
  # the floorplan), since this version of the router refuses its own layer
  # options (DRT-0509). The antenna repair routes its diodes' nets
  # globally, and without -allow_congestion it marks every guide congested
  # where the band's south data edges keep their overflow, so that the
  # router refuses them all (DRT-0352, fourth pass).
  proc route {drc_report antenna_report} {
    global_route -end_incremental -allow_congestion
    eco_guides::restore 150 50
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas -allow_congestion
      eco_guides::restore 150 50
      detailed_route -output_drc $drc_report -verbose 1
    }
    pin_escape::add_wires
    check_antennas -report_file $antenna_report
  }
}
