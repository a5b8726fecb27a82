# ==============================================================================
# eco_repair.tcl : the block's routed ECO, by threshold swaps only
# ==============================================================================

# Sourced by flow/backend/eco.tcl in place of its buffer repair and routing.
# The block's detailed router takes about an hour for each pass over the
# whole block even when few nets changed: the routed ECO of run top-route-02
# (137 hold buffers, 336 nets to route again) stopped on DRT-1231 after
# 1 h 45 min in its third pass, at pins of cells it had not touched. Here
# hold is repaired by giving cells of the short paths the next slower
# threshold flavour of the same footprint, which keeps every pin and route,
# so the block is not routed again.
#
# A cell on the worst hold path of an endpoint below the margin takes the
# slower flavour when the swap gains hold there and every path through the
# cell keeps its setup slack above the floor. Cells that drive the clock
# network are skipped (clock_cell). A slower data cell only lengthens paths,
# so no other endpoint loses hold.
set eco_swap_setup_floor 10

proc slower_master {name} {
  foreach {fast slow} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$fast $name]} {
      return [string range $name 0 end-[string length $fast]]$slow
    }
  }
  return ""
}

# Worst setup slack of the paths through a cell: the least over its outputs
proc cell_setup_slack {cell} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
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

# A swap rebuilds the pins of the swapped cell, so an endpoint is kept as its
# instance and pin name, and a port as its pin.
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
  utl::error FLW 94 "pin $name of [get_full_name $cell] not found"
}

proc hold_slack {endpoint} {
  get_property [endpoint_pin $endpoint] slack_min
}

proc endpoint_name {endpoint} {
  get_full_name [endpoint_pin $endpoint]
}

proc repair_eco {} {
  set margin $::eco_hold_margin
  set floor  $::eco_swap_setup_floor
  set swaps 0
  # Register, SRAM and port endpoints alike, worst first
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [list [get_property $path_end slack] [endpoint_of [$path_end pin]]]
  }
  utl::info FLW 90 "[llength $endpoints] endpoints below the hold margin of $margin ps"
  foreach pair $endpoints {
    set endpoint [lindex $pair 1]
    set path_end [lindex [find_timing_paths -path_delay min -to [endpoint_pin $endpoint] -group_path_count 1] 0]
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
    foreach cell [lreverse $cells] {
      while {[hold_slack $endpoint] < $margin} {
        set master [get_property $cell ref_name]
        set slower [slower_master $master]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} break
        set hold [hold_slack $endpoint]
        replace_cell $cell $slower
        set setup [cell_setup_slack $cell]
        if {[hold_slack $endpoint] <= $hold || ($setup ne "" && $setup < $floor)} {
          replace_cell $cell $master
          break
        }
        incr swaps
        utl::info FLW 91 [format "%s: %s to %s, hold %.1f ps at %s, setup %s ps through the cell" \
          [get_full_name $cell] $master $slower [hold_slack $endpoint] [endpoint_name $endpoint] $setup]
      }
    }
  }
  set left 0
  foreach pair $endpoints {
    set slack [hold_slack [lindex $pair 1]]
    if {$slack < 0} {
      incr left
      utl::warn FLW 92 [format "%s: hold %.1f ps left after the swaps" [endpoint_name [lindex $pair 1]] $slack]
    }
  }
  utl::info FLW 93 "ECO: $swaps threshold swaps for hold, $left endpoints still below 0 ps"
}
