# ==============================================================================
# eco_route.tcl : detailed routing of the changed nets only
# ==============================================================================

# Sourced by flow/backend/eco_buffers.tcl, which has taken the wires off the
# nets of new and resized cells and routed them globally. The detailed router
# has no net list of its own: it works on every net with a wire, and from its
# second pass on it rips up and routes again any net near a marker. On the
# tile and on the block that reached nets the ECO had not touched, and the
# router stopped on DRT-1231 at one of their pins (run top-eco-01). Every
# other net is therefore held as fixed shapes while the router runs. Its
# wire is detached from the net, its shapes are copied onto special wires of
# the net, and the net is marked special, which the router takes as fixed.
# Its guides are kept aside, because the router stops on the guides of a
# special net (DRT-0218). Afterwards the special wires are dropped and every
# wire and guide is attached again.
#
# The router cannot move a held wire, so a short against one stays to its
# last pass (13 M2 shorts in run top-eco-01). The held nets that a marker
# names are therefore routed again with the changed nets in a release round.
# The router reads the design from the database only at its first run in a
# session and keeps it for every later run, so a net released in the same
# session is still a fixed special net to it, and its guides cannot reach
# its pins (DRT-0215, DRT-0218 in run top-eco-02). Each release round
# therefore routes in a session of its own, and its wires are copied back.

# Release rounds at most; a round runs only while a marker names a held net
# that no round has released yet.
set ::eco_release_rounds 3

# Every router run goes in a session of its own, the first one too. The
# router keeps its design in memory to the end of its session: with the
# first run in the stage's session at 12 threads, the stage held 34.9 GB
# while its first release round ran beside it, and the machine's 47 GB ran
# out (run top-eco-04, first try). The runs use a fixed thread count of
# their own, so that they repeat exactly at any thread count of the stage.
set ::eco_route_threads 8

proc hold_net {net wire} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  dict set ::eco_held_guides $net $guides

  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  $wire detach
  $net setSpecial
  return $count
}

proc release_net {net wire} {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach guide [dict get $::eco_held_guides $net] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# The shared buffer repair takes out every fill and decap cell and fills the
# gaps with plain fill, which put 793,932 filler cells in place of the
# block's 140,511 fill and decap cells (run top-eco-01). Each fill cell of
# the routed block whose place is still covered by plain fill alone takes
# that place again, so that plain fill is left only beside the new and moved
# cells. filler_placement itself fills over any fill cell already placed,
# so the plain fill goes in first.
proc restore_fill {} {
  set block [ord::get_db_block]

  # Plain fill by row and position
  set plain [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} continue
    lassign [$inst getLocation] x y
    dict set plain $y $x [list $inst [expr {$x + [$master getWidth]}]]
  }

  set restored 0
  set left 0
  foreach fill $::eco_routed_fill {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covering {}
    set position $x
    while {$position < $right && [dict exists $plain $y $position]} {
      lassign [dict get $plain $y $position] inst end
      lappend covering $inst
      set position $end
    }
    if {$position != $right} {
      incr left
      continue
    }
    foreach inst $covering {
      odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      utl::error FLW 74 "fill cell $name cannot be put back: the name is taken"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  utl::info FLW 73 "ECO fill: $restored fill and decap cells of the routed block put back, $left beside changed cells left to plain fill"

  global_connect
  check_placement -verbose
}

# Nets named by the router's markers in the database. A marker's name holds
# its layer and then its nets, for example "Layer: M2 read_ray\[72\], net16543".
proc marker_nets {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return {}
  }
  set names {}
  foreach group [$category getMarkerCategories] {
    foreach marker [$group getMarkers] {
      if {[regexp {^Layer: \S+ (.*)$} [$marker getName] -> sources]} {
        lappend names {*}[split [string map {", " ,} $sources] ,]
      }
    }
  }
  return [lsort -unique $names]
}

proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Every net with a wire is held, except the nets named in free.
proc hold_nets {free} {
  set block [ord::get_db_block]
  set ::eco_held_guides [dict create]
  set free [lsort $free]
  set held [dict create]
  set shapes 0
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
      }
      continue
    }
    if {[lsearch -sorted $free [$net getName]] >= 0} continue
    incr shapes [hold_net $net $wire]
    dict set held $net $wire
  }
  utl::info FLW 70 "ECO routing: $open nets to route, [llength $free] routed nets free, [dict size $held] nets held with $shapes shapes"
  return $held
}

proc release_nets {held} {
  dict for {net wire} $held {
    release_net $net $wire
  }
}

# ------------------------------------------------------------------------------
# Release round in a session of its own
# ------------------------------------------------------------------------------
# Run by the child session of route_session: every net outside free is
# held, and the router may rip up any net in free; a net without a wire is
# routed.
proc route_free {free report iterations} {
  set held [hold_nets $free]
  clear_access_points
  detailed_route \
    -droute_end_iter $iterations \
    -output_drc $report \
    -verbose 1
  release_nets $held
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Wires of the named nets are taken from the database file, whose objects
# must carry the same ids as this session's. A net whose pins differ there,
# or a copy that differs from its source in any entry of the encoding, stops
# the stage.
proc copy_wires {file names} {
  set block [ord::get_db_block]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $file
  set source_block [[$source_db getChip] getBlock]
  foreach name $names {
    set net [$block findNet $name]
    set source_net [$source_block findNet $name]
    if {$net eq "NULL" || $source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      utl::error FLW 116 "ECO routing: net $name has no wire in $file"
    }
    if {[net_pins $net] ne [net_pins $source_net]} {
      utl::error FLW 117 "ECO routing: net $name connects other pins in $file"
    }
    set source [$source_net getWire]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append $source
    set entries [$source length]
    if {[$wire length] != $entries} {
      utl::error FLW 117 "ECO routing: wire of $name copied with [$wire length] of $entries entries"
    }
    for {set entry 0} {$entry < $entries} {incr entry} {
      if {[$wire getOpcode $entry] != [$source getOpcode $entry] || [$wire getData $entry] != [$source getData $entry]} {
        utl::error FLW 117 "ECO routing: wire of $name differs from its source at entry $entry"
      }
    }
  }
  odb::dbDatabase_destroy $source_db
}

# The router's markers of the round replace those in the database.
proc read_markers {report} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set category [odb::dbMarkerCategory_createOrReplace $block DRC]
  set count 0
  set marker_file [open $report]
  while {[gets $marker_file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> names]} {
      set sources {}
      foreach source [split [string trim $names] " "] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL"} {
            lappend sources $net
          }
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set group [odb::dbMarkerCategory_createOrGet $category $type]
      set marker [odb::dbMarker_create $group]
      $marker setTechLayer [[ord::get_db_tech] findLayer $layer]
      # A marker keeps the centre of its box, because the rectangle overload
      # of addShape is not reachable from Tcl.
      set dbu [$block getDbUnitsPerMicron]
      $marker addShape [odb::new_Point [expr {round(($x1 + $x2) * $dbu / 2)}] [expr {round(($y1 + $y2) * $dbu / 2)}]]
      foreach net $sources {
        $marker addSource $net
      }
      incr count
    }
  }
  close $marker_file
  return $count
}

# One router run in a session of its own on a copy of the database. The nets
# in free may be ripped up, every other net with a wire is held, and the
# wires of the nets in copy are taken back from the routed copy. Returns 0
# if the session stopped without a routed database or a marker report.
proc route_session {name free copy iterations report} {
  set base [file rootname $::env(OUTPUT_DB)]_$name
  file delete $report
  write_db $base.odb

  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script [list set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers]
  puts $script [list source $::env(FLOW_DIR)/bullhead_rtu/eco_route.tcl]
  puts $script [list route_free $free $report $iterations]
  puts $script "write_db $base.routed.odb"
  close $script
  if {[catch {
    exec openroad -threads $::eco_route_threads -no_init -no_splash -exit $base.tcl \
      > $base.log 2>@1
  } message] || ![file exists $base.routed.odb] || ![file exists $report]} {
    utl::warn FLW 77 "ECO routing: session $name stopped, see $base.log"
    file delete $base.odb
    return 0
  }

  copy_wires $base.routed.odb $copy
  set markers [read_markers $report]
  file delete $base.odb $base.routed.odb $base.tcl
  utl::info FLW 118 "ECO routing: session $name routed [llength $copy] nets, $markers markers"
  return 1
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
proc route_eco {} {
  set block [ord::get_db_block]
  if {[info exists ::eco_routed_fill]} {
    restore_fill
  }

  # Nets without a wire are routed, every other net is held. The router
  # writes every pin's access points back at its end, and crashed there
  # (dbITerm::setAccessPoint) while the points of the block's first routing
  # were stored, so route_free drops them and the router computes them
  # again.
  set changed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend changed [$net getName]
    }
  }
  utl::info FLW 70 "ECO routing: [llength $changed] nets to route"

  # Markers that the database brings along stand between held nets, which
  # the first run cannot see, so their nets are noted before it.
  set earlier [marker_nets]

  # Markers against held shapes cannot be repaired by the router, which then
  # runs to its last pass. On the block 13 of them stood from the sixth pass
  # on (run top-eco-01), so the first run stops earlier than a full route.
  if {![route_session route {} $changed $::eco_route_end_iteration $::env(REPORT_DIR)/14_eco_drc.rpt]} {
    utl::error FLW 72 "ECO routing: the first router run stopped"
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 71 "ECO routing: $unrouted nets without a wire after the first run"
  if {$unrouted} {
    utl::error FLW 72 "$unrouted nets left without a wire after the ECO's routing"
  }

  # Release rounds
  # The first round also runs on markers between free nets alone, because
  # the first run stops after a few passes. A later round without a newly
  # released net would only repeat the one before.
  set free {}
  foreach name [concat $changed $earlier] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend free $name
    }
  }
  set free [lsort -unique $free]
  for {set round 1} {$round <= $::eco_release_rounds} {incr round} {
    set marked [marker_nets]
    if {![llength $marked] && !($round == 1 && [llength $earlier])} {
      break
    }
    set released 0
    foreach name $marked {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [lsearch -sorted $free $name] >= 0} continue
      lappend free $name
      incr released
    }
    set free [lsort -unique $free]
    utl::info FLW 76 "ECO routing: [llength $marked] nets on markers, $released held nets released"
    if {$round > 1 && !$released} {
      break
    }
    if {![route_session release$round $free $free $::eco_release_iterations \
            $::env(REPORT_DIR)/14_eco_release${round}_drc.rpt]} {
      break
    }
  }
  utl::info FLW 78 "ECO routing: [llength [marker_nets]] nets on markers after routing"
}
