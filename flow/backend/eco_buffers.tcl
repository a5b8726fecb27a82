# ==============================================================================
# eco_buffers.tcl : buffer repair and routing of a routed ECO
# ==============================================================================

# Sourced by flow/backend/eco.tcl at the top level of its session, for a
# level without an eco_repair.tcl of its own.

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every placed cell is held while the new buffers are legalized, so that only
# new and resized cells move and the routes of the others stay valid.
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin

# An endpoint that the repair leaves gets a buffer at its pin, where its
# setup slack covers the buffer's delay at the slow corner.
set hold_buffer      BUFx2_ASAP7_75t_SL
set hold_buffer_cost 15
set added 0
foreach pin [all_registers -data_pins] {
  set hold_slack [get_property $pin slack_min]
  if {$hold_slack >= 0} continue
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_buffer_cost} {
    utl::warn FLW 61 [format "%s: hold %.1f ps left, setup slack %.1f ps too small for a buffer" \
      [get_full_name $pin] $hold_slack $setup_slack]
    continue
  }
  set name [get_full_name $pin]
  set inst [$block findInst [file dirname $name]]
  insert_buffer -buffer_cell $hold_buffer -load_pins [list $name] \
    -location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}] \
    -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  incr added
  utl::info FLW 62 [format "%s: hold %.1f ps, setup slack %.1f ps, buffer added" $name $hold_slack $setup_slack]
}
estimate_parasitics -placement
detailed_placement
# The repair can remove buffers, so the held cells are found again by name.
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new or resized cells lose their wires and are routed again.
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 60 "ECO: $changed_cells new or resized cells, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/14_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The gaps take plain fill only. Decap placed among routed wires blocks the
# access to pins beside it, and the router then stops.
set fill_masters {}
foreach flavour $fill_flavours {
  foreach cell $fill_cells {
    if {[string match FILLER* $cell]} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# A pin left without an access point (DRT-1231) stops the router, on a net
# that need not be one of the changed ones. A level may route its ECO by a
# procedure of its own (route_eco in its eco_route.tcl). Otherwise every
# signal net then loses its wires, and the router runs again on the kept
# guides.
set eco_route $::env(FLOW_DIR)/$::env(LEVEL)/eco_route.tcl
if {[file exists $eco_route]} {
  source $eco_route
  route_eco
} elseif {[catch {
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $::env(REPORT_DIR)/14_eco_drc.rpt \
    -verbose 1
} message]} {
  utl::warn FLW 63 "router stopped ($message), every signal net routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $::env(REPORT_DIR)/14_eco_drc.rpt \
    -verbose 1
}
