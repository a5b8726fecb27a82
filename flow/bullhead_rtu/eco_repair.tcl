# ==============================================================================
# eco_repair.tcl : the block's routed ECO in rounds on extracted wires
# ==============================================================================

# Sourced by flow/backend/eco.tcl once the routed SPEF is read. Slew,
# capacitance, fanout and hold are repaired with buffers and sizing by the
# shared flow/backend/eco_buffers.tcl, which routes the changed nets through
# this level's eco_route.tcl. The resizer judges every net that it creates
# on wire-load estimates, and in one pass its buffers missed on the wires
# they got (run top-eco-01: a BUFx2 left with 173 um of M2 and M3, and a
# slew buffer in front of a scan hop that made an SRAM input 19.1 ps short
# of hold at FF). The repair can therefore run in rounds (eco_rounds). Each
# round after the first reads the extraction of the previous round's routes,
# so that a buffer placed on an estimate is judged again on its real wire,
# and hold is repaired again behind every slew buffer. A second round in the
# same session stops on EST-0104 (run top-eco-02), so the block repairs once
# a session (eco_rounds 1) and runs this script again in a stage of its own,
# 15_eco_round2 in flow/backend.mk, on the extraction of the first round's
# routes.

source $::env(FLOW_DIR)/bullhead_rtu/eco_route.tcl

# ------------------------------------------------------------------------------
# Setup on the routed wires
# ------------------------------------------------------------------------------
# The shared buffer repair repairs slew, capacitance, fanout and hold only.
# On the revised block, detailed routing cost the SRAM write data about 54
# ps against its global routes: +4.0 ps at the route repair (run
# top-route-07), -50.2 ps at SS on the extracted wires at
# u_node_buffer/g_bank[0].u_macro_b wd_in[170], behind the select
# fill_waiting and its buffer tree of 24 to 54 loads a stage. Threshold
# swaps alone (vt_eco.tcl) cannot win that back, so the block's ECO also
# repairs setup, in the same incremental window and just before hold, so
# that hold is repaired behind every setup move. Its moves are sizing up
# and buffering only, which keep every other connection in place, so that
# the nets of new and resized cells are all that route again: a pin swap,
# a gate copy or a buffer removal changes the connections of cells whose
# masters stay the same, which the shared repair would not see as changed.
# The margin is the threshold ECO's (vt_eco.tcl), for the few picoseconds
# by which sign-off's extraction reads slower than the flow's.
set ::eco_setup_margin 8

# ------------------------------------------------------------------------------
# Port hold budgets
# ------------------------------------------------------------------------------
# The flat timing of the block with its tiles (scripts/flat_timing.tcl) reads
# the core_clk port budgets about 10 ps earlier at FF than sign-off, because
# its mean clock arrival also counts the tiles' own registers, which are
# clocked earlier than the top's (342.1 against 352.4 ps, run top-signoff-04).
# On the database of run top-eco-05 that left 13 ray-load capture and 2 result
# registers short of hold in the flat reading and none in sign-off's. The hold
# repair therefore times the -min budgets of the core_clk ports this much
# tighter, and the budgets go back to the SDC's once it is done. The scan
# ports take part, because their functional budget counts from the same
# mean (scan_in[4] to scan_in[6] at -5.0 to -0.5 ps in run top-eco-06).
set ::eco_port_hold_margin 12

proc eco_port_hold_budgets {margin} {
  set inputs [get_ports {node_fill_valid node_fill_slot[*] node_fill_last node_fill_data[*]
                         ray_load_valid ray_load_slot[*] ray_load_data[*]
                         result_ready request_valid request_ray[*] request_node[*]
                         scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set outputs [get_ports {node_fill_ready ray_load_ready result_valid result_data[*] request_ready
                          scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                          scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set mean [at_mean_arrival core_clk]
  set_input_delay  {*}$mean -min [expr {-$margin}] $inputs
  set_output_delay {*}$mean -min [expr {-$margin}] $outputs
  utl::info FLW 121 "ECO hold repair: core_clk port -min budgets $margin ps tighter at [llength $inputs] inputs and [llength $outputs] outputs"
}

# ------------------------------------------------------------------------------
# Tile crossing setup margin
# ------------------------------------------------------------------------------
# The tiles' views read their output arcs a few ps faster than the flat
# routed timing (worst arc 8.1 ps, run views-01), so a path from a tile
# output that the block meets by the setup margin missed by -1.1 ps in the
# flat check at SS (g_tile[3] hit_distance[23] to its sorter stage, run
# top-eco-06). The setup repair therefore counts this much more clock
# uncertainty at the registers that capture tile outputs within 50 ps of
# their setup.
set ::eco_crossing_setup_margin 8

proc eco_crossing_clock_pins {} {
  set tiles [get_cells -filter "ref_name == box_tile" *]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set paths [find_timing_paths -through $tile_outputs -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 50]
  set clock_pins {}
  foreach path $paths {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    if {[get_property $inst ref_name] eq "box_tile"} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return [lsort -unique $clock_pins]
}

proc eco_crossing_setup {margin} {
  if {![info exists ::eco_crossing_pins]} {
    set ::eco_crossing_pins [eco_crossing_clock_pins]
  }
  if {$margin > 0} {
    set_clock_uncertainty -setup [expr {28 + $margin}] $::eco_crossing_pins
  } else {
    unset_clock_uncertainty -setup $::eco_crossing_pins
  }
  utl::info FLW 122 "ECO setup repair: $margin ps more uncertainty at [llength $::eco_crossing_pins] registers that capture tile outputs"
}

proc eco_repair_timing {args} {
  set hold [expr {[lsearch -exact $args -hold] >= 0}]
  if {$hold} {
    utl::info FLW 119 [format "ECO setup repair: worst setup %.1f ps before" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    eco_crossing_setup $::eco_crossing_setup_margin
    ::eco_repair_timing_shared -setup -setup_margin $::eco_setup_margin \
      -sequence sizeup,buffer -skip_pin_swap -skip_buffer_removal -skip_last_gasp
    eco_crossing_setup 0
    utl::info FLW 119 [format "ECO setup repair: worst setup %.1f ps after" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    eco_port_hold_budgets $::eco_port_hold_margin
  }
  ::eco_repair_timing_shared {*}$args
  if {$hold} {
    eco_port_hold_budgets 0
  }

  # The shared repair holds every placed cell firm while it legalizes, and
  # a cell sized up in place then overlaps its neighbours (12 overlaps and
  # one cell past its row's end in the first try of run top-eco-04). A cell
  # whose master differs from the one that the shared repair noted at its
  # start (its global masters) is freed, so that legalizing moves it; its
  # nets are routed again in any case.
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $::masters $name]
        && [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  utl::info FLW 120 "ECO: $freed resized cells freed for legalizing"
}

# ------------------------------------------------------------------------------
# Misses on the present parasitics
# ------------------------------------------------------------------------------
proc eco_misses {} {
  return [list \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# ------------------------------------------------------------------------------
# Extraction of a round's routes
# ------------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so each
# round is extracted from a copy in a session of its own, and its SPEF is
# read back here.
proc extract_round {round} {
  set base [file rootname $::env(OUTPUT_DB)]_round$round
  write_db $base.odb

  set script [open $base.extract.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::view_rc_rules"
  puts $script "write_spef $base.spef"
  close $script
  exec openroad -threads [ord::thread_count] -no_init -no_splash -exit $base.extract.tcl \
    > $base.extract.log 2>@1
  file delete $base.odb $base.extract.tcl

  read_spef_corners $base.spef
  check_annotation

  # The buffer repair left the resizer on placement estimates, which would
  # replace the SPEF at the next repair. Routed parasitics are kept as read.
  est::set_parasitics_src detailed_routing
  anchor_port_budgets
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Cells with no input and no load
# ------------------------------------------------------------------------------
# The tree stage leaves four repair buffers (wire109 to wire112) with their
# input unconnected and nothing on their output, which sign-off reports as
# undriven pins (run top-signoff-05). The first round removes every such
# cell, and plain fill takes its place with the fill around the new cells.
proc remove_dangling_cells {} {
  set dangling {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    set inputs 0
    set connected 0
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net ne "NULL"} {
          incr connected
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$inputs > 0 && $connected == 0 && $loads == 0} {
      lappend dangling $inst
    }
  }

  set names {}
  foreach inst $dangling {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend names [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 123 "ECO: [llength $names] cells with no input and no load removed: $names"
}

proc repair_eco {} {
  anchor_port_budgets
  report_stage 14_eco_ports

  set block [ord::get_db_block]
  for {set round 1} {$round <= $::eco_rounds} {incr round} {
    lassign [eco_misses] slew capacitance fanout hold setup
    set markers [llength [marker_nets]]
    utl::info FLW 86 [format "ECO round %d: %d slew, %d capacitance, %d fanout misses, hold %.1f ps, setup %.1f ps, %d nets on markers" \
      $round $slew $capacitance $fanout $hold $setup $markers]
    if {$slew + $capacitance + $fanout == 0 && $hold >= 0 && $setup >= 0 && $markers == 0} {
      break
    }
    if {$round == 1} {
      remove_dangling_cells
    }

    # Fill as routed, for eco_route.tcl
    set ::eco_routed_fill {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller]} {
        lappend ::eco_routed_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }

    # The shared repair calls repair_timing for hold; the block's setup
    # repair goes in front of that call for the length of the source.
    rename ::repair_timing ::eco_repair_timing_shared
    rename ::eco_repair_timing ::repair_timing
    set failed [catch {uplevel #0 [list source $::env(FLOW_DIR)/backend/eco_buffers.tcl]} message options]
    rename ::repair_timing ::eco_repair_timing
    rename ::eco_repair_timing_shared ::repair_timing
    if {$failed} {
      return -options $options $message
    }

    # The stage itself extracts the last round
    if {$round < $::eco_rounds} {
      extract_round $round
      report_stage 14_eco_round$round
    }
  }
}
