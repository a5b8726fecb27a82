# ==============================================================================
# eco_route.tcl : detailed routing of the block's routed ECO
# ==============================================================================

# Sourced by flow/backend/eco.tcl. On the tile, a pin left without an access
# point (DRT-1231) stopped the ECO's router on a net that the ECO had not
# touched, and routing every signal net again then took 73 minutes (run
# tile-route-09); the block has about three times the nets. Here the router
# runs with its log captured, and on DRT-1231 only the wires of the named
# pin's instance lose their routes before it runs again. After
# eco_access_retries such rounds every signal net is routed again.
set eco_access_retries 5

proc route_eco_once {} {
  detailed_route \
    -droute_end_iter $::route_end_iteration \
    -output_drc $::env(REPORT_DIR)/14_eco_drc.rpt \
    -verbose 1
}

proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_eco {} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::eco_access_retries} {incr round} {
    if {![catch {tee -variable log route_eco_once} message]} {
      return
    }
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "ECO router stopped: $message"
    }
    # The router prints the name as the database holds it, with escaped
    # brackets; the instance is the part before the last slash.
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO router stopped at pin $pin, whose instance is not in the block"
    }
    utl::warn FLW 66 "router stopped at $pin without an access point; the nets of [$inst getName] are routed again"
    foreach iterm [$inst getITerms] {
      destroy_wire [$iterm getNet]
    }
  }
  utl::warn FLW 67 "router stopped $::eco_access_retries times; every signal net routed again"
  foreach net [$block getNets] {
    destroy_wire $net
  }
  route_eco_once
}
