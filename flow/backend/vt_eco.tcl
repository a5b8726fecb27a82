# ==============================================================================
# vt_eco.tcl : threshold swaps on the routed database for setup
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

read_spef_corners $::env(INPUT_SPEF)
report_stage 15_vt_eco_before

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# A cell on a path short of the setup margin takes the next faster flavour
# of the same footprint, which keeps every pin and route in place. A swap is
# kept only if it gains setup and leaves the endpoint's hold above its floor.
# The margin covers the few picoseconds by which sign-off's extraction reads
# slower than the flow's.
set vt_eco_setup_margin 8
set vt_eco_hold_floor   5

proc faster_master {name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $name]} {
      return [string range $name 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

# A path's pins begin at the clock source. A cell that drives the clock
# network (a tree buffer, a clock gate, a tile's tap) is never swapped: it
# would move every sink behind it.
proc clock_cell {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# A swap rebuilds the pins of the swapped cell, and a timing update ends the
# life of every path found before it. Endpoints are therefore kept as their
# instance and pin name (a port as its pin), and each one's worst path is
# found again before its swaps.
proc endpoint_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list $pin]
  }
  list [get_cells -of_objects $pin] [get_property $pin lib_pin_name]
}

proc endpoint_pin {endpoint} {
  if {[llength $endpoint] == 1} {
    return [lindex $endpoint 0]
  }
  lassign $endpoint cell name
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  utl::error FLW 69 "pin $name of [get_full_name $cell] not found"
}

# Least slack of the paths through a cell, over its outputs
proc cell_slack {cell property} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set endpoints {}
foreach path_end [find_timing_paths -path_delay max -slack_max $vt_eco_setup_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
  lappend endpoints [endpoint_of [$path_end pin]]
}

set swaps 0
foreach endpoint $endpoints {
  set path_end [lindex [find_timing_paths -path_delay max -to [endpoint_pin $endpoint] -group_path_count 1] 0]
  if {$path_end eq ""} continue
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[clock_cell $cell]} continue
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  # A faster cell shortens every path through it, so its hold is checked
  # over the cell's outputs as well as at the endpoint.
  foreach cell [lreverse $cells] {
    while {[get_property [endpoint_pin $endpoint] slack_max] < $vt_eco_setup_margin} {
      set master [get_property $cell ref_name]
      set faster [faster_master $master]
      if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} break
      set setup [get_property [endpoint_pin $endpoint] slack_max]
      replace_cell $cell $faster
      set cell_hold [cell_slack $cell slack_min]
      if {[get_property [endpoint_pin $endpoint] slack_max] <= $setup
          || [get_property [endpoint_pin $endpoint] slack_min] < $vt_eco_hold_floor
          || ($cell_hold ne "" && $cell_hold < $vt_eco_hold_floor)} {
        replace_cell $cell $master
        break
      }
      incr swaps
      utl::info FLW 64 [format "%s: %s to %s, setup %.1f ps at %s" [get_full_name $cell] \
        $master $faster [get_property [endpoint_pin $endpoint] slack_max] \
        [get_full_name [endpoint_pin $endpoint]]]
    }
  }
}
utl::info FLW 65 "$swaps threshold swaps"

# A swap and its revert leave the timer's worst slack stale (-1,557 ps
# against -18.3 ps on the worst path of the block), so the parasitics are
# read again for the closing figures.
read_spef_corners $::env(INPUT_SPEF)
report_design_area
report_stage 15_vt_eco
save_stage
