# Route guides of the ECO's rerouted nets, taken from the global route of
# the layout instead of the incremental global route
#
# The incremental global route reroutes every net whose pins changed
# against the full global route of the band, and in the band's middle it
# finds no track left: a slew ECO that sized 426 drivers and rerouted 1,878
# nets got 75 of them back over 200 um longer than before, 41 over 500 um
# (net17962: 577 um of wire for a box of 484 um became 4,178 um), and the
# closing extraction read -3.10 ns of setup and a 7.79 ns edge (run
# route_band, seventh pass, slew ECO). The detailed router sees the tracks
# that the old wires leave. So each rerouted net gets back the guides that
# the layout's global route gave it, together with those of every net of
# any of its cells that was added, moved, resized or connected anew, which
# covers a moved buffer's way from its old place to its new one and a
# repeater's place on the old path. A pin that those guides miss gets a
# patch of guides to the nearest of them, up to a distance; a net with no
# old guides, or with a pin beyond that distance, keeps the incremental
# global route's guides.
#
# Every ECO round (eco.tcl, eco_round.tcl) calls these steps.
namespace eval eco_guides {
  variable guides
  variable inst_nets
  variable places
  variable pins

  proc inst_key {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }

  # Guides, cell places and connections before any edit
  proc snapshot {} {
    variable guides
    variable inst_nets
    variable places
    variable pins
    set guides [dict create]
    set inst_nets [dict create]
    set places [dict create]
    set pins [dict create]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { continue }
      set name [$net getName]
      set list {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isConnectedToTerm]]
      }
      dict set guides $name $list
      dict set pins $name [net_pins $net]
      foreach iterm [$net getITerms] {
        dict lappend inst_nets [[$iterm getInst] getName] $name
      }
    }
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [inst_key $inst]
    }
    utl::info FLW 1010 "ECO guides: [dict size $guides] nets kept with their global route."
  }

  # Restore guides on the nets whose pins changed or moved since the snapshot
  proc restore {patch_limit fanout_limit} {
    variable guides
    variable inst_nets
    variable places
    variable pins
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set gcell [expr {round(6.9 * $micron)}]
    set limit [expr {$patch_limit * $micron}]
    # Cells added, moved or resized
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name] || [dict get $places $name] ne [inst_key $inst]} {
        dict set changed $name 1
      }
    }
    set restored 0
    set patched 0
    set kept 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { continue }
      set name [$net getName]
      set now [net_pins $net]
      set moved 0
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} { set moved 1 }
      }
      if {!$moved && [dict exists $pins $name] && [dict get $pins $name] eq $now} { continue }
      # Old guides: the net's own, and those of every old net of a cell on
      # it that changed or whose connections changed
      set boxes {}
      if {[dict exists $guides $name]} {
        lappend boxes {*}[dict get $guides $name]
      }
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $inst_nets $inst_name]} { continue }
        set own [expr {[dict exists $pins $name] && [lsearch -exact [dict get $pins $name] \
          [list $inst_name [[$iterm getMTerm] getName]]] >= 0}]
        if {$own && ![dict exists $changed $inst_name]} { continue }
        foreach old [lsort -unique [dict get $inst_nets $inst_name]] {
          if {$old eq $name || [llength [dict get $pins $old]] > $fanout_limit} { continue }
          lappend boxes {*}[dict get $guides $old]
        }
      }
      if {![llength $boxes]} {
        incr kept
        continue
      }
      # Patches for pins that the old guides miss
      set patches {}
      set far 0
      foreach iterm [$net getITerms] {
        set pin_box [$iterm getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set nearest ""
        foreach box $boxes {
          lassign $box layer via x1 y1 x2 y2
          set dx [expr {$px < $x1 ? $x1 - $px : ($px > $x2 ? $px - $x2 : 0)}]
          set dy [expr {$py < $y1 ? $y1 - $py : ($py > $y2 ? $py - $y2 : 0)}]
          if {$nearest eq "" || $dx + $dy < $nearest} {
            set nearest [expr {$dx + $dy}]
            set qx [expr {min(max($px, $x1), $x2)}]
            set qy [expr {min(max($py, $y1), $y2)}]
          }
        }
        if {$nearest == 0} { continue }
        if {$nearest > $limit} {
          set far 1
          break
        }
        # The gcells from the pin to the nearest old guide, on every layer
        set x1 [expr {int(min($px, $qx) / $gcell) * $gcell}]
        set y1 [expr {int(min($py, $qy) / $gcell) * $gcell}]
        set x2 [expr {(int(max($px, $qx) / $gcell) + 1) * $gcell}]
        set y2 [expr {(int(max($py, $qy) / $gcell) + 1) * $gcell}]
        foreach layer_name {li1 met1 met2 met3 met4} {
          set layer [$tech findLayer $layer_name]
          lappend patches [list $layer $layer $x1 $y1 $x2 $y2 1]
        }
      }
      if {$far} {
        incr kept
        continue
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach box [lsort -unique [concat $boxes $patches]] {
        lassign $box layer via x1 y1 x2 y2 term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        $guide setIsConnectedToTerm $term
      }
      incr restored
      if {[llength $patches]} { incr patched }
    }
    utl::info FLW 1011 "ECO guides: $restored rerouted nets take their old guides ($patched with patches to their pins), $kept keep the incremental global route's."
  }
}
