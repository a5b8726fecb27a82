# ==============================================================================
# eco_drc.tcl : corner spacing that the router does not see in its own cells
# ==============================================================================

# The router ended the block's detailed route and its routed ECO with no
# marker, while the sign-off command's routing check found 73 to 75 corner
# spacing markers on M2 to M5 and its drc check the same class in the GDS
# (M2.S.6 and M3.S.6, runs top-signoff-05 and top-eco-07). The router's own
# checker finds none of them in the global-route cells of the database
# (0.57 um), and 75 to 86 in cells four to six times as wide (trial
# top-drc-01), so the router cannot repair what it does not see. Rerouting
# only the marked nets in wider cells, with every other net held as fixed
# shapes, cleared each marked pair and made as many new ones against held
# nets, since the router does not check corner spacing against fixed shapes
# (trial top-drc-01, two rounds).
#
# This stage therefore searches the routed block in wide cells, frees the
# nets of every marker together with every net that has a wire within
# drc_neighbour_um of it, and routes them in a child session whose cells
# are drc_route_factor times as wide, so that the router sees the markers
# and may move both sides of each pair. Every other net stays held as in
# the routed ECO (eco_route.tcl). Each free net keeps its wire, and the
# router rips up only what lies near its markers. The rounds repeat while
# markers remain, at most drc_rounds times. Every router run and every
# search runs in a session of its own, because the router reads the design
# only once a session (eco_route.tcl).

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl
source $::env(FLOW_DIR)/bullhead_rtu/eco_route.tcl
source $::env(FLOW_DIR)/bullhead_rtu/eco_drc_procs.tcl
source $::env(FLOW_DIR)/backend/flat_names.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Cell widths, as multiples of the database's global-route cells, at which
# the block is searched, and the one that the router works in
set ::drc_search_factors {4 5 6}
set ::drc_route_factor   5
# Nets with a wire this close to a marker are freed with its own
set ::drc_neighbour_um   1.0
# Rounds of search and routing at most
set ::drc_rounds         3
# Router passes a round
set ::drc_route_iterations 12
# Strips a full search is split into, and the margin by which a later
# round's search boxes reach past the free nets' markers
set ::drc_search_strips  4
set ::drc_search_margin_um 25.0

file mkdir $::env(REPORT_DIR)
read_spef_corners $::env(INPUT_SPEF)
anchor_port_budgets
report_stage 15_eco_drc_before


# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# The first search covers the die. A round frees the nets at its markers and
# routes them; the next search covers the boxes around those markers, where
# the router may have moved wires, and a last search covers the die again,
# so that the stage's count is that of the whole block.
set markers [search full [die_strips $::drc_search_strips]]
set found [llength $markers]
set routed_nets {}
for {set round 1} {$round <= $::drc_rounds && [llength $markers]} {incr round} {
  set free [nets_near $markers $::drc_neighbour_um]
  lappend routed_nets {*}$free
  utl::info FLW 138 "DRC round $round: [llength $markers] markers, [llength $free] nets freed"
  route_wide round$round $free $::drc_route_iterations
  if {$round < $::drc_rounds} {
    set markers [search round$round [search_boxes $markers $::drc_search_margin_um]]
  }
}
set routed_nets [lsort -unique $routed_nets]
if {[llength $routed_nets]} {
  set markers [search final [die_strips $::drc_search_strips]]
}
utl::info FLW 139 "DRC ECO: $found markers found, [llength $routed_nets] nets routed again, [llength $markers] markers left ([marker_counts $markers])"
set summary [open $::env(REPORT_DIR)/15_eco_drc_markers.txt w]
puts $summary "found $found routed_nets [llength $routed_nets] left [llength $markers]"
foreach marker $markers {
  puts $summary $marker
}
close $summary

save_stage

# Timing of the routes, after the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $view_rc_rules
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
read_spef_corners $spef
check_annotation
anchor_port_budgets
report_clock_arrivals 15_eco_drc
report_stage 15_eco_drc
