# ==============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ==============================================================================

# The clock port keeps no driving cell and the outputs no load, because
# write_timing_model counts the first into every arc and anchors its load
# tables at the pin, so that a parent's own load would count twice.
set ::clock_tree_built 1
set ::tile_views 1
if {[info exists ::env(FAST_LIB_FILES)] && [string trim $::env(FAST_LIB_FILES)] ne ""} {
  utl::error FLW 73 "views are written with one corner loaded, FAST_LIB_FILES is set"
}
source $::env(FLOW_DIR)/common/open.tcl
set_load 0 [all_outputs]
if {[sta::multi_scene]} {
  utl::error FLW 74 "more than one corner is loaded"
}

source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

# The early views of a global-routed database have no extraction yet, and
# time its wires by the placement estimate instead.
if {$::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
} else {
  estimate_parasitics -placement
}

# Undriven clock ports
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {![$source is_top_level_port]} continue
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $source $property]
      if {$value eq "" || abs($value) > 0.0} {
        utl::error FLW 75 "clock port [get_full_name $source] has $property $value, the SDC drives it"
      }
    }
  }
}

report_clock_arrivals views_$::env(CORNER_NAME)
report_stage views_$::env(CORNER_NAME)

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER_NAME) $::env(OUTPUT_LIB)

# ------------------------------------------------------------------------------
# Clock tree paths through hardened blocks
# ------------------------------------------------------------------------------
# write_timing_model gives a clock pin the network latency of its earliest
# and latest sinks and leaves out the internal latency of a hardened block
# (run top-signoff-01 at SS: 235.2 ps for the latest rise at a tile's clock
# pin, against 464.5 ps with the tile's own tree). On a level that holds
# such blocks, the paths are taken from report_clock_latency, which adds it,
# with the derates taken off as write_timing_model leaves them out.
proc clock_latencies {file} {
  unset_timing_derate
  report_clock_latency -include_internal_latency -digits 5 > $file
  set channel [open $file]
  set latencies {}
  set clock ""
  set edge ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> minimum maximum]} {
      dict set latencies $clock $edge [list $minimum $maximum]
    }
  }
  close $channel
  return $latencies
}

proc set_clock_tree_paths {library port latencies} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    utl::error FLW 97 "no pin $port in $library"
  }
  foreach kind {min max} index {0 1} {
    set rise [format %.5f [lindex [dict get $latencies rise] $index]]
    set fall [format %.5f [lindex [dict get $latencies fall] $index]]
    set pattern [format {(timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} $kind]
    if {![regsub -start $start $pattern $text "\\1$rise\\2$fall" text]} {
      utl::error FLW 98 "no $kind clock tree path on $port in $library"
    }
  }
  set channel [open $library w]
  puts -nonewline $channel $text
  close $channel
}

if {[info exists clock_block_masters]
    && [llength [get_cells -quiet -filter "ref_name == [lindex $clock_block_masters 0]"]]} {
  set latencies [clock_latencies [file rootname $::env(OUTPUT_LIB)].latency]
  foreach clock [all_clocks] {
    if {![dict exists $latencies [get_name $clock]]} {
      utl::error FLW 99 "report_clock_latency gives nothing for [get_name $clock]"
    }
    foreach source [$clock sources] {
      if {[$source is_top_level_port]} {
        set_clock_tree_paths $::env(OUTPUT_LIB) [get_full_name $source] [dict get $latencies [get_name $clock]]
        utl::info FLW 96 "clock tree paths of [get_full_name $source]: [dict get $latencies [get_name $clock]]"
      }
    }
  }
}

# The abstract does not depend on the corner.
if {$::env(CORNER_NAME) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
