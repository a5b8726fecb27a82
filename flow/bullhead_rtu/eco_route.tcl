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
# The router cannot move a held wire, so a marker against one stays to its
# last pass (13 M2 shorts in run top-eco-01). The held nets that a marker
# names are therefore released after the first run, and a short second run
# may rip them up with the changed nets.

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

proc route_eco {} {
  set block [ord::get_db_block]
  if {[info exists ::eco_routed_fill]} {
    restore_fill
  }

  # Nets to route and nets to hold
  set ::eco_held_guides [dict create]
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
    incr shapes [hold_net $net $wire]
    dict set held $net $wire
  }
  utl::info FLW 70 "ECO routing: $open nets to route, [dict size $held] nets held with $shapes shapes"

  # The router writes every pin's access points back at its end, and crashed
  # there (dbITerm::setAccessPoint) while the points of the block's first
  # routing were still stored. They are dropped, and the router computes
  # them again.
  clear_access_points

  # Markers that the database brings along stand between held nets, which
  # the first run cannot see, so their nets are noted before it.
  set earlier [marker_nets]

  # Markers against held shapes cannot be repaired by the router, which then
  # runs to its last pass. On the block 13 of them stood from the sixth pass
  # on (run top-eco-01), so the first run stops earlier than a full route.
  detailed_route \
    -droute_end_iter $::eco_route_end_iteration \
    -output_drc $::env(REPORT_DIR)/14_eco_drc.rpt \
    -verbose 1

  # Held nets on markers
  set released 0
  foreach name [lsort -unique [concat $earlier [marker_nets]]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $held $net]} continue
    release_net $net [dict get $held $net]
    dict unset held $net
    incr released
  }
  utl::info FLW 76 "ECO routing: $released held nets on markers released"

  # A pin without an access point (DRT-1231) can still stop the second run
  # on a released net. The first run's wires then stand, and so do its
  # markers.
  if {$released} {
    clear_access_points
    if {[catch {
      detailed_route \
        -droute_end_iter $::eco_release_iterations \
        -output_drc $::env(REPORT_DIR)/14_eco_release_drc.rpt \
        -verbose 1
    } message]} {
      utl::warn FLW 77 "ECO routing: second run stopped ($message), first run kept"
    }
  }
  utl::info FLW 78 "ECO routing: [llength [marker_nets]] nets on markers after routing"

  dict for {net wire} $held {
    release_net $net $wire
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 71 "ECO routing: [dict size $held] held nets restored, $unrouted nets without a wire"
  if {$unrouted} {
    utl::error FLW 72 "$unrouted nets left without a wire after the ECO's routing"
  }
}
