# ==============================================================================
# report_placed.tcl : slow-corner timing and congestion after placement
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_internal.rpt
report_checks -path_delay min -group_path_count 10 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_min_period > $reports/clock_period.rpt

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set internal_wns 1e9
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
                -to [all_registers -data_pins]] {
  set internal_wns [expr {min($internal_wns, [get_property $path slack])}]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set logic_cells 0
set slvt_cells  0
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Every placed cell and macro must reach the grid. The check is made here,
# after placement, because unplaced cells have no rail to reach.
# A net that fails is noted here and stops the stage once the summary is
# written, so that the summary shows both nets.
set grid_faults {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    lappend grid_faults $net
    puts "grid check of $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# A few rip-up rounds are enough to show where the placement is congested.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $reports/congestion.rpt -verbose

# The router writes the report only when some edge overflows.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  foreach line [split [exec cat $reports/congestion.rpt] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps      %.1f" $setup_wns]
puts $summary [format "setup_tns_ps      %.1f" $setup_tns]
puts $summary [format "internal_wns_ps   %.1f" $internal_wns]
puts $summary [format "hold_wns_ps       %.1f" $hold_wns]
puts $summary [format "logic_cells       %d" $logic_cells]
puts $summary [format "slvt_cells        %d" $slvt_cells]
puts $summary [format "slvt_share_pct    %.1f" [expr {100.0 * $slvt_cells / $logic_cells}]]
puts $summary [format "cell_area_um2     %.1f" $cell_area]
puts $summary [format "macro_area_um2    %.1f" $macro_area]
puts $summary [format "core_area_um2     %.1f" $core_area]
puts $summary [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "congestion_marks  %d" $overflow]
puts $summary [format "grid_faults       %s" [expr {[llength $grid_faults] ? $grid_faults : "none"}]]
close $summary
puts [exec cat $reports/summary.txt]

if {[llength $grid_faults]} {
  utl::error FLW 141 "supply nets failing check_power_grid: $grid_faults (see $reports/grid_*.rpt)"
}
