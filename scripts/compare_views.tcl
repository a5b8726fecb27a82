# ==============================================================================
# compare_views.tcl : flat routed port timing of one level
# ==============================================================================

proc fail {message} {
  puts stderr "compare_views.tcl: $message"
  exit 1
}

proc input_files {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      fail "$variable: no file $path"
    }
  }
  return $::env($variable)
}

set start_time [clock seconds]
proc progress {message} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::start_time}] $message]
  flush stdout
}

if {![info exists ::env(OUTPUT_FILE)] || $::env(OUTPUT_FILE) eq ""} {
  fail "OUTPUT_FILE is not set"
}
set level $::env(LEVEL)

# ------------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------------------------
# The level is read from its netlist with every hardened tile as its own
# netlist and SPEF, never as a Liberty view, so that no figure here comes
# from a timing model.
foreach library [input_files LIB_FILES] {
  read_liberty $library
}
if {$level ne "box_tile"} {
  read_verilog [input_files TILE_NETLIST]
}
read_verilog [input_files NETLIST]
if {[catch {link_design $level} message] || ![llength [get_cells -quiet *]]} {
  fail "$level does not link: $message"
}

read_spef [input_files SPEF]
set tiles {}
if {$level ne "box_tile"} {
  foreach cell [get_cells -quiet -filter "ref_name == box_tile" *] {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is a Liberty cell, not the tile's netlist"
    }
    lappend tiles [get_full_name $cell]
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] box_tile instances in $level, 8 expected"
  }
  set tile_spef [input_files TILE_SPEF]
  foreach tile $tiles {
    if {[catch {read_spef -path $tile $tile_spef} message]} {
      fail "cannot read $tile_spef for $tile: $message"
    }
  }
}

progress "design and parasitics read"

# Every driver of a net with loads needs parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation report not understood"
}
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
if {$partial > 0 || $loaded > 0} {
  fail "$loaded drivers with loads lack parasitics ($partial partly annotated)"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC's port delays are dropped while it is read, because
# write_timing_model also sets them aside and times every port from a zero
# delay. With them gone the mean clock arrival that they are placed at is
# not needed, so the tree is taken as unbuilt while the SDC is read, which
# saves two full timing updates of the flat block.
set ::clock_tree_built 0
set ::tile_views 1
rename ::set_input_delay  ::compare_views_set_input_delay
rename ::set_output_delay ::compare_views_set_output_delay
proc ::set_input_delay  {args} {}
proc ::set_output_delay {args} {}
set sdc_status [catch {read_sdc [input_files SDC_FILE]} sdc_message]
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
set_propagated_clock [all_clocks]

# write_timing_model leaves the SDC's derates out of every arc, so they are
# removed here too. The consumer of the view applies its own.
unset_timing_derate

set records [open $::env(OUTPUT_FILE) w]
proc record {args} {
  puts $::records [join $args "\t"]
}

# ------------------------------------------------------------------------------
# Conditions
# ------------------------------------------------------------------------------
# The views are written without a driver on any clock port, and a clock port
# with a slew has one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {![$source is_top_level_port]} continue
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
# The earliest and latest arrival over every clock sink of the flat design
# (register clock pins across the hierarchy and the SRAM clock pins), for
# each edge at the clock port. Each sink's paths carry the port edge that
# they started from, so an inverting branch is counted with its own edge.
# Clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "name == clk"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
if {![dict size $sinks]} {
  fail "no clock sink in $level"
}

sta::worst_slack_cmd max
set insertion {}
set unclocked 0
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach sink_edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $sink_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock_name mark]} continue
        set port_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[sta::time_sta_ui [$path arrival]] \
                        - [sta::time_sta_ui [[sta::find_clock $clock_name] time $port_edge]]}]
        set key [list $clock_name $port_edge $side]
        if {![dict exists $insertion $key]
            || ($side eq "min" && $time < [dict get $insertion $key])
            || ($side eq "max" && $time > [dict get $insertion $key])} {
          dict set insertion $key $time
        }
        set found 1
      }
      $paths finish
    }
  }
  if {!$found} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked of [dict size $sinks] clock sinks carry no propagated clock"
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [$clock sources] {
    if {![$source is_top_level_port]} continue
    foreach port_edge {rise fall} {
      foreach side {min max} {
        if {![dict exists $insertion [list $clock_name $port_edge $side]]} {
          fail "no $side $port_edge insertion found for $clock_name"
        }
        record clock_tree $side [get_full_name $source] $port_edge \
          [format %.3f [dict get $insertion [list $clock_name $port_edge $side]]]
      }
    }
  }
}
progress "clock insertion over [dict size $sinks] sinks"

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
# turn, only its own endpoints are kept, and its edge time is taken off.
progress "clock to output"

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# A search from many inputs at once gives each endpoint the worst path of
# all of them, which is the path of one port only where no other input of
# the search reaches that endpoint. The inputs are therefore split into
# groups in which no two share an endpoint (the fill port's valid, last and
# data bits meet at its staging register), and each group is searched
# together. A search per input took about half a second on the flat block.
set endpoint_ports {}
foreach port $data_inputs {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict lappend endpoint_ports [get_full_name $pin] [get_full_name $port]
  }
}
set neighbours {}
dict for {endpoint names} $endpoint_ports {
  set names [lsort -unique $names]
  foreach first $names {
    foreach second $names {
      if {$first ne $second} {
        dict set neighbours $first $second 1
      }
    }
  }
}

# Greedy colouring, most constrained input first
set order {}
foreach port $data_inputs {
  set name [get_full_name $port]
  set degree [expr {[dict exists $neighbours $name] ? [dict size [dict get $neighbours $name]] : 0}]
  lappend order [list $degree $name]
}
set group_of {}
foreach pair [lsort -integer -decreasing -index 0 $order] {
  set name [lindex $pair 1]
  set taken {}
  if {[dict exists $neighbours $name]} {
    foreach other [dict keys [dict get $neighbours $name]] {
      if {[dict exists $group_of $other]} {
        dict set taken [dict get $group_of $other] 1
      }
    }
  }
  set group 0
  while {[dict exists $taken $group]} {
    incr group
  }
  dict set group_of $name $group
}
set groups {}
foreach port $data_inputs {
  dict lappend groups [dict get $group_of [get_full_name $port]] $port
}
progress "[llength $data_inputs] inputs in [dict size $groups] groups without a shared endpoint"

# Worst value by port, input edge, check and capturing clock edge, and the
# inputs with a path to an output
set worst [dict create]
set feedthroughs {}

proc take_path_ends {path_ends input delay clock_name launch_time} {
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[$path_end is_unconstrained]} {
      if {[[$path_end pin] is_top_level_port]} {
        dict set ::feedthroughs $start 1
      }
      continue
    }
    set edge [$path_end target_clk_edge]
    if {[get_name [$edge clock]] ne $clock_name} continue
    set arrival [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch_time}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set check   [sta::time_sta_ui [$path_end margin]]
    if {$delay eq "max"} {
      set value [expr {$arrival - $latency + $check}]
    } else {
      set value [expr {$latency - $arrival + $check}]
    }
    set key [list $start $input $delay $clock_name [string map {^ rise v fall} [$edge transition]]]
    if {![dict exists $::worst $key] || $value > [dict get $::worst $key]} {
      dict set ::worst $key $value
    }
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set launch_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set_input_delay 0 -clock $clock $data_inputs
  foreach input {rise fall} {
    foreach delay {max min} {
      dict for {group ports} $groups {
        take_path_ends [find_timing_paths -${input}_from $ports -path_delay $delay \
          -unconstrained -group_path_count 100000000 -endpoint_path_count 1] \
          $input $delay $clock_name $launch_time
      }
      progress "$clock_name $input $delay"
    }
  }
  unset_input_delay -clock $clock $data_inputs
}

dict for {key value} $worst {
  lassign $key port input delay clock_name clock_edge
  set type [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach source [[get_clocks $clock_name] sources] {
    if {[$source is_top_level_port]} {
      record $type $port $input [get_full_name $source] $clock_edge [format %.3f $value]
    }
  }
}

# Feedthrough arcs need the output edge, so they get their own search.
set first_clock [lindex [all_clocks] 0]
set launch_time [sta::time_sta_ui [lindex [$first_clock waveform] 0]]
foreach name [dict keys $feedthroughs] {
  set_input_delay 0 -clock $first_clock [get_ports $name]
  foreach input {rise fall} {
    foreach end {rise fall} {
      foreach path_end [find_timing_paths -${input}_from [get_ports $name] -to $outputs \
                          -path_delay max_$end -unconstrained \
                          -group_path_count $output_count -endpoint_path_count 1] {
        if {[[$path_end pin] is_top_level_port]} {
          record combinational [get_full_name [$path_end pin]] $end $name $input \
            [format %.3f [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch_time}]]
        }
      }
    }
  }
  unset_input_delay -clock $first_clock [get_ports $name]
}

progress "feedthroughs of [dict size $feedthroughs] inputs"

# A measurement that stops early has no end record.
record end
close $records
