# ==============================================================================
# clock_tree_report.tcl : clock insertion and skew across the hierarchy
# ==============================================================================

set check     clock_tree
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {$level eq "box_tile"} {
  set insertion_limit 350.0
  set skew_limit       80.0
} else {
  set insertion_limit 595.0
  set skew_limit      100.0
}

# Tighter limits for a trial run, never looser ones
if {[info exists ::env(CLOCK_LIMITS_PS)]} {
  lassign $::env(CLOCK_LIMITS_PS) insertion skew
  if {!([string is double -strict $insertion] && [string is double -strict $skew])
      || $insertion > $insertion_limit || $skew > $skew_limit} {
    fail "CLOCK_LIMITS_PS '$::env(CLOCK_LIMITS_PS)' is not tighter than $insertion_limit $skew_limit"
  }
  set insertion_limit $insertion
  set skew_limit      $skew
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Register clock pins of the top and of every tile copy, and the SRAM clock
# pins. Clock gates pass the clock on and are not sinks.
# The SRAMs' clock pins may be among the registers' already, so sinks are
# kept by name.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
foreach macro $macros {
  foreach pin [get_pins -quiet -of_objects $macro -filter "name == clk"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set sinks [dict values $sinks]
if {$level ne "box_tile" && [llength $macros] != 7} {
  fail "[llength $macros] SRAM macros found, 7 expected"
}

# Group of a sink: its tile copy, the SRAMs or the top's own registers
proc sink_group {pin} {
  set name [get_full_name $pin]
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    return sram
  }
  return registers
}

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------
# The latest arrival of the rising clock edge at each sink, from the clock
# port and through its driving cell, as the flow's clock reports give it.
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [sink_group $pin] [get_full_name $pin]]
  }
}
if {![dict size $arrivals]} {
  fail "no clocked sink in $level"
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# Register, macro and clock gate clock pins; the sign-off command judges
# the slew, so it is reported here and not judged.
set slew_pins $sinks
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lappend slew_pins {*}[get_pins -quiet -of_objects $gate -filter "name == CLK"]
}
set slews [lmap pin $slew_pins {get_property $pin slew_max_rise}]
set over 0
foreach slew $slews {
  if {$slew > 60.0} {
    incr over
  }
}
puts [format "clock slew at %s: %d clock pins, worst %.1f ps, %d over 60 ps" $corner [llength $slews] \
  [tcl::mathfunc::max {*}$slews] $over]

# ------------------------------------------------------------------------------
# Delay stages and hold buffers
# ------------------------------------------------------------------------------
# Counted in the level's own netlist only. Delay stages are the tree
# builder's latency buffers and the flow's own delay and trim stages.
set delay_stages 0
foreach pattern {delaybuf_* clkbranch_*delay* clkbranch_*trim*} {
  incr delay_stages [llength [get_cells -quiet $pattern]]
}
puts "delay stages in the clock tree of $level: $delay_stages"

# Each hold buffer is classed by what starts and ends the paths through it.
proc is_port {object} {
  string match *Port* $object
}

proc pin_kind {pin} {
  if {[is_port $pin]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return tile
    }
  }
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  switch [get_property $pin lib_pin_name] {
    SI      {return "scan input"}
    SE      {return "scan enable"}
    default {return register}
  }
}

proc clock_arrival {pin} {
  if {[is_port $pin]} {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet $cell/$name]
    if {[llength $clock_pin]} {
      return [get_property $clock_pin arrival_min_rise]
    }
  }
  return ""
}

set hold_cells [concat [get_cells -quiet -filter "ref_name =~ BUF*" hold*] \
                       [get_cells -quiet -filter "ref_name =~ BUF*" eco_hold_*]]
set classes {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set starts [get_fanin -to [get_pins $name/A] -startpoints_only -flat]
  set ends   [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  set start_kinds [lsort -unique [lmap pin $starts {pin_kind $pin}]]
  set end_kinds   [lsort -unique [lmap pin $ends {pin_kind $pin}]]
  set class "[join $start_kinds {, }] to [join $end_kinds {, }]"
  set launch [lsearch -all -inline -not -exact [lmap pin $starts {clock_arrival $pin}] ""]
  set capture [lsearch -all -inline -not -exact [lmap pin $ends {clock_arrival $pin}] ""]
  set lead ""
  if {[llength $launch] && [llength $capture]} {
    set lead [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch]}]
  }
  dict lappend classes $class $lead
}
puts "hold buffers in $level: [llength $hold_cells]"
foreach {class leads} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $classes] {
  set known [lsearch -all -inline -not -exact $leads ""]
  set mean [expr {[llength $known] ? [format "%.1f ps" [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]] : "-"}]
  puts [format "  %6d  %-44s capture clock after launch, mean %s" [llength $leads] $class $mean]
}

set report_file $::env(REPORT_DIR)/${level}_clock_$corner.txt
set report [open $report_file w]
puts $report "# Generated by scripts/clock_tree_report.tcl: rising-edge insertion (ps) at $corner"
set verdict PASS
set summary {}
dict for {clock rows} $arrivals {
  set rows [lsort -real -index 0 $rows]
  foreach row $rows {
    puts $report [format "%-8s %9.1f  %-10s %s" $clock {*}$row]
  }
  set times [lmap row $rows {lindex $row 0}]
  set earliest [lindex $times 0]
  set latest   [lindex $times end]
  set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew     [expr {$latest - $earliest}]

  set groups {}
  foreach row $rows {
    dict lappend groups [lindex $row 1] [lindex $row 0]
  }
  dict for {group times} $groups {
    puts [format "%-8s %-18s %6d sinks  min %6.1f  max %6.1f ps" $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
  }
  lappend summary [format "%s %d sinks insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $clock [llength $rows] $earliest $mean $latest $skew]
}
close $report
if {$unclocked} {
  puts "$unclocked sinks carry no clock"
  set verdict FAIL
}

puts [format "%s clock_tree %s %s: %s (limits %.0f ps insertion, %.0f ps skew)" $verdict $level $corner \
  [join $summary {; }] $insertion_limit $skew_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
