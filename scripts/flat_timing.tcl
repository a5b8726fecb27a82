# ==============================================================================
# flat_timing.tcl : setup and hold across the tile hierarchy
# ==============================================================================

proc fail {message} {
  puts "FAIL $::check $message"
  exit 1
}

# Files named by an environment variable, every one readable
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

if {![info exists ::check]} {
  set check flat_timing
}
set level  $::env(LEVEL)
set corner $::env(CORNER)

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
foreach library [input_files LIB_FILES] {
  read_liberty $library
}
if {$level ne "box_tile"} {
  foreach library [input_files MACRO_LIBS] {
    read_liberty $library
  }
  read_verilog [input_files TILE_NETLIST]
}
read_verilog [input_files NETLIST]
if {[catch {link_design $level} message] || ![llength [get_cells -quiet *]]} {
  fail "$level does not link"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The tile's SPEF is read once for every copy, under that copy's path.
if {[catch {read_spef [input_files SPEF]} message]} {
  fail "cannot read $::env(SPEF): $message"
}
set tiles {}
if {$level ne "box_tile"} {
  set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == box_tile" *] {get_full_name $cell}]]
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
# Every driver of a net with loads must have parasitics: a driver only partly
# annotated, or not at all on a net with loads, means SPEF names that the
# netlist does not hold. Unconnected outputs and fill cells have no net.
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
puts "parasitics: $unannotated drivers unannotated, $partial partly, $loaded of them with loads"
if {$partial > 0 || $loaded > 0} {
  fail "$loaded drivers with loads lack parasitics ($partial partly annotated)"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The functional SDC places its port budgets at the mean clock arrival, which
# it measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc [input_files SDC_FILE]
set_propagated_clock [all_clocks]

if {[info exists ::load_only]} {
  return
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# A pin belongs to the tile copy whose path it starts with, else to the top.
# In the tile alone, a path is inside when it runs between registers.
proc owner {pin} {
  set name [get_full_name $pin]
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

proc path_class {path_end} {
  set from [owner [get_property $path_end startpoint]]
  set to   [owner [get_property $path_end endpoint]]
  if {$::level eq "box_tile"} {
    return [expr {$from eq "top" && $to eq "top" ? "inside" : "crossing"}]
  }
  if {$from eq $to && $from ni {top port}} {
    return inside
  }
  if {$from ni {top port} || $to ni {top port}} {
    return crossing
  }
  return top
}

proc describe {path_end} {
  format "%+.1f ps %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set search_depth 5000

# The top's own paths can fill the worst endpoints, so the worst register
# inputs of the tiles (of the tile alone, every register input) are also
# searched one at a time.
set tile_endpoints {}
foreach pin [all_registers -data_pins] {
  if {$level eq "box_tile" || [owner $pin] ni {top port}} {
    lappend tile_endpoints $pin
  }
}

# Path ends live only until the next search, so each batch is classified
# at once into the worst path of each class.
proc classify {path_ends} {
  foreach path_end $path_ends {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $::found $class] || $slack < [lindex [dict get $::found $class] 0]} {
      dict set ::found $class [list $slack [describe $path_end]]
    }
  }
}

proc search_endpoints {delay count} {
  set ranked {}
  foreach pin $::tile_endpoints {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack]} {
      lappend ranked [list $slack $pin]
    }
  }
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    classify [find_timing_paths -path_delay $delay -to [lindex $pair 1] \
                -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint]
  }
}

set verdict PASS
set summary {}

foreach delay {max min} check_name {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  if {$worst eq "" || abs($worst) > 1e20} {
    fail "$check_name: no constrained path"
  }
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${level}_${corner}_$check_name.rpt

  set found {}
  classify [find_timing_paths -path_delay $delay -sort_by_slack \
              -group_path_count $search_depth -endpoint_path_count 1]
  search_endpoints $delay 50
  set classes [expr {$level eq "box_tile" ? {inside crossing} : {inside crossing top}}]
  foreach class $classes {
    if {[dict exists $found $class]} {
      puts [format "%-5s %-8s %s" $check_name $class [lindex [dict get $found $class] 1]]
    } else {
      puts [format "%-5s %-8s none among the worst %d endpoints" $check_name $class $search_depth]
    }
  }

  if {$worst < 0} {
    set verdict FAIL
  }
  lappend summary [format "%s WNS %+.1f ps TNS %.1f ps" $check_name $worst $total]
}

puts "$verdict $check $level $corner: [join $summary {, }] (limit 0 ps)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
