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

set swaps 0
foreach path_end [find_timing_paths -path_delay max -slack_max $vt_eco_setup_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [$path_end pin]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  foreach cell [lreverse $cells] {
    while {[get_property $endpoint slack_max] < $vt_eco_setup_margin} {
      set master [get_property $cell ref_name]
      set faster [faster_master $master]
      if {$faster eq "" || [get_lib_cells */$faster] eq ""} break
      set setup [get_property $endpoint slack_max]
      replace_cell $cell $faster
      if {[get_property $endpoint slack_max] <= $setup
          || [get_property $endpoint slack_min] < $vt_eco_hold_floor} {
        replace_cell $cell $master
        break
      }
      incr swaps
      utl::info FLW 64 [format "%s: %s to %s, setup %.1f ps at %s" [get_full_name $cell] \
        $master $faster [get_property $endpoint slack_max] [get_full_name $endpoint]]
    }
  }
}
utl::info FLW 65 "$swaps threshold swaps"

report_design_area
report_stage 15_vt_eco
save_stage
