# ==============================================================================
# compare_views.tcl : port timing of the routed design
# ==============================================================================

proc fail {message} {
  puts stderr "compare_views.tcl: $message"
  exit 1
}

foreach variable {LIB_FILES INPUT_DB SPEF_FILE SDC_FILE OUTPUT_FILE} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
foreach path [concat $::env(LIB_FILES) $::env(INPUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
# One corner a session, as the views are written.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(INPUT_DB)

# The SDC's port delays are dropped while it is read, because
# write_timing_model also sets them aside and times every port from a zero
# delay. The installed OpenSTA can neither replace nor unset a delay given
# with -reference_pin, so they are never set here.
set ::clock_tree_built 1
set ::tile_views 1
rename ::set_input_delay  ::compare_views_set_input_delay
rename ::set_output_delay ::compare_views_set_output_delay
proc ::set_input_delay  {args} {}
proc ::set_output_delay {args} {}
set sdc_status [catch {read_sdc $::env(SDC_FILE)} sdc_message]
rename ::set_input_delay  {}
rename ::set_output_delay {}
rename ::compare_views_set_input_delay  ::set_input_delay
rename ::compare_views_set_output_delay ::set_output_delay
if {$sdc_status} {
  fail "read_sdc: $sdc_message"
}
if {![llength [all_clocks]]} {
  fail "the SDC defines no clock"
}

read_spef $::env(SPEF_FILE)
# Drivers left without parasitics are allowed only where nothing is connected
# (the clock tree's dummy loads and unused outputs).
set annotation_file $::env(OUTPUT_FILE).annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set annotation_text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
set loaded_unannotated 0
foreach line [split $annotation_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq ""} {
    fail "unannotated driver $driver not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] \
                    + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded_unannotated
  }
}
if {$loaded_unannotated > 0} {
  fail "$loaded_unannotated connected drivers have no parasitics from $::env(SPEF_FILE)"
}

set_propagated_clock [all_clocks]

# write_timing_model leaves the SDC's derates out of every arc (a view
# written with them and one written without are identical), so they are
# removed here too. The consumer of the view applies its own.
unset_timing_derate

set records [open $::env(OUTPUT_FILE) w]
proc record {args} {
  puts $::records [join $args "\t"]
}

# ------------------------------------------------------------------------------
# Conditions
# ------------------------------------------------------------------------------
# The views are written without a driver on any clock port. A clock port
# with a slew has one, and then nothing here would match the conditions the
# views are meant for.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $source $property]
        if {$value eq "" || abs($value) > 0.0} {
          fail "clock port [get_full_name $source] has $property $value: the SDC drives it"
        }
      }
      record clock_port [get_full_name $source] [get_name $clock]
    }
  }
}
set clock_ports [lsort -unique $clock_ports]

foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  record input_slew [get_full_name $port] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}
foreach port [all_outputs] {
  record output_load [get_full_name $port] \
    [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------
# Taken from report_clock_latency, which gives what write_timing_model puts
# on the clock pin as min and max clock tree paths.
set latency_file $::env(OUTPUT_FILE).latency
report_clock_latency -include_internal_latency -digits 3 > $latency_file
set latency [open $latency_file]
set clock_name ""
set edge ""
while {[gets $latency line] >= 0} {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> minimum maximum]} {
    foreach source [[get_clocks $clock_name] sources] {
      if {[$source is_top_level_port]} {
        record clock_tree min [get_full_name $source] $edge $minimum
        record clock_tree max [get_full_name $source] $edge $maximum
      }
    }
  }
}
close $latency

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------
# The maximum arrival at the port less the launching edge's time, with no
# output delay, as write_timing_model takes it. The view has no minimum.
set outputs [all_outputs]
set output_count [llength $outputs]
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  foreach launch {rise fall} edge_time [list [lindex $waveform 0] [lindex $waveform 1]] {
    foreach end {rise fall} {
      set path_ends [find_timing_paths -${launch}_from $clock -to $outputs \
        -path_delay max_$end -unconstrained \
        -group_path_count $output_count -endpoint_path_count 1]
      foreach path_end $path_ends {
        set pin [$path_end pin]
        if {![$pin is_top_level_port]} {
          continue
        }
        set value [expr {[sta::time_sta_ui [$path_end data_arrival_time]] \
                         - [sta::time_sta_ui $edge_time]}]
        foreach source [$clock sources] {
          if {[$source is_top_level_port]} {
            record clock_to_output [get_full_name $pin] $end [get_full_name $source] \
              $launch [format %.3f $value]
          }
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Input constraints and feedthroughs
# ------------------------------------------------------------------------------
# Every input is timed from a zero delay. Setup is the data arrival less the
# capturing clock's latency plus the check, hold is the latency less the
# arrival plus the check, each the largest over the port's endpoints, and
# clock uncertainty is left out. write_timing_model launches from no clock,
# but this OpenSTA leaves such paths unconstrained, so each clock launches in
# turn and its edge time is taken off again.
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}

foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $data_inputs
  set launch_time [sta::time_sta_ui [lindex [$clock waveform] 0]]

  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach input {rise fall} {
      foreach delay {max min} {
        set path_ends [find_timing_paths -${input}_from $port -path_delay $delay \
          -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
        set worst [dict create]
        set feedthrough 0
        foreach path_end $path_ends {
          if {[$path_end is_unconstrained]} {
            if {[[$path_end pin] is_top_level_port]} {
              set feedthrough 1
            }
            continue
          }
          set edge [$path_end target_clk_edge]
          set arrival [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch_time}]
          set latency [sta::time_sta_ui [$path_end target_clk_delay]]
          set check   [sta::time_sta_ui [$path_end margin]]
          if {$delay eq "max"} {
            set value [expr {$arrival - $latency + $check}]
          } else {
            set value [expr {$latency - $arrival + $check}]
          }
          set key [list [get_name [$edge clock]] [string map {^ rise v fall} [$edge transition]]]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        set type [expr {$delay eq "max" ? "setup" : "hold"}]
        dict for {key value} $worst {
          lassign $key clock_name clock_edge
          foreach source [[get_clocks $clock_name] sources] {
            if {[$source is_top_level_port]} {
              record $type $name $input [get_full_name $source] $clock_edge [format %.3f $value]
            }
          }
        }

        # Feedthrough arcs need the output edge, so they get their own search.
        if {$delay eq "max" && $feedthrough} {
          foreach end {rise fall} {
            foreach path_end [find_timing_paths -${input}_from $port -to $outputs \
                                -path_delay max_$end -unconstrained \
                                -group_path_count $output_count -endpoint_path_count 1] {
              if {[[$path_end pin] is_top_level_port]} {
                record combinational [get_full_name [$path_end pin]] $end $name $input \
                  [format %.3f [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch_time}]]
              }
            }
          }
        }
      }
    }
  }
}

close $records
